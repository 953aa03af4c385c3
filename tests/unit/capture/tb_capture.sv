// -----------------------------------------------------------------------------
// tb_capture.sv : unit bench of the capture unit
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_capture;

  // ---------------------------------------------------------------------------
  // Case and clocks
  // ---------------------------------------------------------------------------

  logic [7:0]  stimulus [0:131071];
  logic [31:0] header   [0:1];
  string       case_name;
  int          core_half_ps;
  int          smp_half_ps;
  int          cycles;

  logic clk_core = 1'b0;
  logic clk_smp  = 1'b0;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("F no case given");
      $finish;
    end
    if (!$value$plusargs("core_half_ps=%d", core_half_ps)) core_half_ps = 4706;
    if (!$value$plusargs("smp_half_ps=%d", smp_half_ps))   smp_half_ps  = 6510;
    $readmemh({case_name, ".head"}, header);
    $readmemh({case_name, ".hex"}, stimulus);
    cycles = header[1];
  end

  always #(core_half_ps) clk_core = ~clk_core;
  always #(smp_half_ps)  clk_smp  = ~clk_smp;

  // ---------------------------------------------------------------------------
  // Resets, region gate and stimulus
  // ---------------------------------------------------------------------------

  logic        rst_smp_raw_n  = 1'b1;
  logic        rst_core_raw_n = 1'b1;
  logic        rst_smp_n;
  logic        rst_core_n;
  logic        enable_request = 1'b0;
  logic        cfg_enable     = 1'b0;
  logic        clear_request  = 1'b0;
  logic        clear_req      = 1'b0;
  logic [3:0]  clear_count    = '0;
  logic        region_on;
  logic        gate_open;
  logic        clk;
  logic        capture_busy;
  logic [23:0] smp_h_data     = '0;
  logic [23:0] smp_v_data     = '0;
  logic        smp_h_valid    = 1'b0;
  logic        smp_v_valid    = 1'b0;
  logic        smp_frame      = 1'b0;
  int          smp_cycle      = 0;

  // Both resets fall at 1 ps and reach the unit through a falling edge, so
  // that every flop with an asynchronous reset starts from its reset value
  // whatever the random start state of the synchronizers.
  logic power_on_level = 1'b1;
  logic power_on_done  = 1'b0;
  logic rst_smp_sync_n;
  logic rst_core_sync_n;

  initial begin
    #1;
    rst_smp_raw_n  = 1'b0;
    rst_core_raw_n = 1'b0;
    power_on_level = 1'b0;
    #1;
    power_on_done  = 1'b1;
  end

  assign rst_smp_n  = power_on_done ? rst_smp_sync_n  : power_on_level;
  assign rst_core_n = power_on_done ? rst_core_sync_n : power_on_level;

  xpic_reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_smp_sync_n)
  );

  xpic_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_core_sync_n)
  );

  // The enable register opens the region during the core reset, as the
  // block's own does, and closes it at the first edge after the release
  // unless a wake term holds it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      region_on <= 1'b1;
    end else begin
      region_on <= cfg_enable | capture_busy | clear_req;
    end
  end

  always_latch begin
    if (!clk_core) begin
      gate_open = region_on;
    end
  end

  assign clk = clk_core & gate_open;

  always @(posedge clk_core) begin
    cfg_enable <= enable_request;
    if (clear_request) begin
      clear_count <= 4'd8;
    end else if (clear_count != 0) begin
      clear_count <= clear_count - 1'b1;
    end
    clear_req <= clear_request | (clear_count > 1);
  end

  always @(posedge clk_smp) begin
    logic [7:0] flags;
    if (smp_cycle < cycles) begin
      flags          = stimulus[smp_cycle];
      smp_h_valid    <= flags[0];
      smp_v_valid    <= flags[1];
      smp_frame      <= flags[2];
      smp_h_data     <= 24'(smp_cycle * 7919 + 13);
      smp_v_data     <= 24'(smp_cycle * 7919 + 370085);
      enable_request <= flags[3];
      rst_smp_raw_n  <= ~flags[4];
      rst_core_raw_n <= ~flags[5];
      clear_request  <= flags[6];
      smp_cycle      <= smp_cycle + 1;
    end else begin
      smp_h_valid   <= 1'b0;
      smp_v_valid   <= 1'b0;
      smp_frame     <= 1'b0;
      clear_request <= 1'b0;
      smp_cycle     <= smp_cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit
  // ---------------------------------------------------------------------------

  logic [3:0]  cap_h_en;
  logic [8:0]  cap_h_addr;
  logic [31:0] cap_h_wdata;
  logic [3:0]  cap_v_en;
  logic [8:0]  cap_v_addr;
  logic [31:0] cap_v_wdata;
  logic        time_valid;
  logic        time_lost;
  logic [31:0] wr_index_h;
  logic [31:0] wr_index_v;
  logic [1:0]  frame_count;
  logic [31:0] frame_base;
  logic [15:0] cnt_fifo_overflow;
  logic        sts_smp_in_reset;

  xpic_capture dut (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .clk               (clk),
    .rst_n             (rst_core_n),
    .region_on         (region_on),
    .smp_h_data        (smp_h_data),
    .smp_h_valid       (smp_h_valid),
    .smp_v_data        (smp_v_data),
    .smp_v_valid       (smp_v_valid),
    .smp_frame         (smp_frame),
    .cfg_enable        (cfg_enable),
    .cfg_frame_len     (header[0][23:0]),
    .clear_req         (clear_req),
    .cap_h_en          (cap_h_en),
    .cap_h_addr        (cap_h_addr),
    .cap_h_wdata       (cap_h_wdata),
    .cap_v_en          (cap_v_en),
    .cap_v_addr        (cap_v_addr),
    .cap_v_wdata       (cap_v_wdata),
    .time_valid        (time_valid),
    .time_lost         (time_lost),
    .wr_index_h        (wr_index_h),
    .wr_index_v        (wr_index_v),
    .frame_count       (frame_count),
    .frame_base        (frame_base),
    .capture_busy      (capture_busy),
    .cnt_fifo_overflow (cnt_fifo_overflow),
    .sts_smp_in_reset  (sts_smp_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  logic was_running    = 1'b0;
  int   read_cycle     = 0;
  int   smp_reset_age  = 0;
  int   core_reset_age = 0;
  int   errors         = 0;

  function automatic int bank_of(logic [3:0] en);
    for (int b = 0; b < 4; b++) if (en[b]) return b;
    return -1;
  endfunction

  logic was_enabled = 1'b0;

  always @(negedge clk_smp) begin
    if (dut.u_fifo_h.push) $display("P 0 %07x", {dut.u_fifo_h.gap_q, dut.u_fifo_h.write_entry});
    if (dut.u_fifo_v.push) $display("P 1 %07x", {dut.u_fifo_v.gap_q, dut.u_fifo_v.write_entry});
    if (dut.u_fifo_h.drop) $display("D 0");
    if (dut.u_fifo_v.drop) $display("D 1");
    if (was_enabled && !dut.u_fifo_h.write_enable) $display("Z");
    if (!was_enabled && dut.u_fifo_h.write_enable) $display("O %0d", smp_cycle - 1);
    was_enabled = dut.u_fifo_h.write_enable;
  end

  // Events print at the gated edge that acts on them, so that an edge lost to
  // a reset or a closed gate prints nothing.
  always @(negedge rst_core_n) begin
    $display("R");
    was_running = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_core_n) begin
      if (clear_req) $display("C");
      read_cycle++;
      if (dut.running) begin
        if (dut.a_h_valid_q) $display("A 0 %07x %0d", dut.a_h_entry_q, read_cycle);
        if (dut.a_v_valid_q) $display("A 1 %07x %0d", dut.a_v_entry_q, read_cycle);
      end else if (was_running) begin
        $display("X");
      end
      was_running = dut.running;
      if (cap_h_en != 0) $display("W 0 %0d %0d %08x", bank_of(cap_h_en), cap_h_addr, cap_h_wdata);
      if (cap_v_en != 0) $display("W 1 %0d %0d %08x", bank_of(cap_v_en), cap_v_addr, cap_v_wdata);
      if (time_lost) $display("L");
    end
  end

  always @(negedge clk_core) begin
    smp_reset_age  = rst_smp_raw_n  ? 0 : smp_reset_age + 1;
    core_reset_age = rst_core_raw_n ? 0 : core_reset_age + 1;
    if ((cap_h_en != 0 || cap_v_en != 0) && (smp_reset_age > 6 || core_reset_age > 0)) begin
      $display("F bank write while a domain is in reset");
      errors++;
    end
    if (rst_core_n && rst_smp_n && $isunknown({cap_h_en, cap_v_en, time_valid, time_lost, capture_busy,
                                              cnt_fifo_overflow, wr_index_h, wr_index_v, frame_count,
                                              frame_base, sts_smp_in_reset})) begin
      $display("F control output unknown after reset");
      errors++;
    end
    if ((cap_h_en & (cap_h_en - 1'b1)) != 0 || (cap_v_en & (cap_v_en - 1'b1)) != 0) begin
      $display("F more than one bank enabled");
      errors++;
    end
  end

  initial begin
    wait (cycles != 0);
    wait (smp_cycle >= cycles + 200);
    $display("E %0d %0d %0d %0d %0d %0d %0d %0d", cnt_fifo_overflow, time_valid, wr_index_h, wr_index_v,
             frame_count, frame_base, sts_smp_in_reset, capture_busy);
    $display("done errors=%0d", errors);
    $finish;
  end

endmodule
