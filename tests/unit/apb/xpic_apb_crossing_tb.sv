// -----------------------------------------------------------------------------
// xpic_apb_crossing_tb.sv : APB request crossing under minimum-length resets
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xpic_apb_crossing_tb;

  localparam realtime CORE_PERIOD = 9.4118;
  localparam realtime APB_PERIOD  = 20.0;
  localparam realtime RESET_TIME  = 320.0;
  localparam realtime CORE_WAIT   = 100.0;

  // A field bit reaches the clk_core registers up to 10 ns after it leaves
  // its pclk register, which is the 9.4 ns bound of the crossing's data path
  // and the 0.6 ns skew allowed between clk_core registers. The request
  // toggle goes through at once, the worst case for the fields.
  localparam realtime FIELD_DELAY = 10.0;

  localparam logic [31:0] ID_VALUE   = 32'h5850_4943;
  localparam logic [11:0] ADDR_ID    = 12'h000;
  localparam logic [11:0] ADDR_FRAME = 12'h010;
  localparam logic [11:0] ADDR_NOISE = 12'h014;
  localparam logic [3:0]  WORD_FRAME = 4'h4;
  localparam logic [3:0]  WORD_NOISE = 4'h5;

  // first clk_core rising edge after the pclk edge that opens the request (ns)
  localparam int      PHASE_COUNT = 12;
  localparam realtime PHASES [PHASE_COUNT] = '{0.1, 0.3, 0.5, 1.3, 2.1, 2.9, 3.7, 4.5, 5.4, 6.6, 7.8, 9.0};

  typedef enum int {NONE, APB, CORE, BOTH}         reset_t;
  typedef enum int {SERVED, ERROR, ABORTED, HUNG}  outcome_t;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic    pclk            = 1'b0;
  logic    clk_core        = 1'b0;
  logic    rst_apb_port_n  = 1'b0;
  logic    rst_core_port_n = 1'b0;
  logic    rst_apb_n;
  logic    rst_core_n;
  realtime core_rise_at    = 0.0;

  always #(APB_PERIOD / 2) pclk = ~pclk;

  // clk_core stays low until core_rise_at when a trial sets its phase
  initial begin
    forever begin
      if (core_rise_at > $realtime) #(core_rise_at - $realtime);
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  xpic_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (rst_apb_port_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_apb_n)
  );

  xpic_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_port_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  // ---------------------------------------------------------------------------
  // Both sides of the unit, with the field buses between them
  // ---------------------------------------------------------------------------

  logic [11:0] apb_addr   = '0;
  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [31:0] apb_wdata  = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        request_toggle;
  logic [9:0]  request_word_pclk;
  logic        request_write_pclk;
  logic [31:0] request_wdata_pclk;
  logic [9:0]  request_word_core;
  logic        request_write_core;
  logic [31:0] request_wdata_core;
  logic        ack_toggle;
  logic [31:0] response_data_core;
  logic [31:0] response_data_pclk;

  logic        cfg_enable;
  logic [23:0] cfg_frame_len;
  logic [23:0] cfg_noise;
  logic        clear_req;
  logic        ls_req;
  logic        ls_write;
  logic [8:0]  ls_word;
  logic [31:0] ls_wdata_apb;
  logic        swap_req;

  xpic_apb_bus u_bus (
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .rst_core_n     (rst_core_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request_toggle (request_toggle),
    .request_word   (request_word_pclk),
    .request_write  (request_write_pclk),
    .request_wdata  (request_wdata_pclk),
    .ack_toggle     (ack_toggle),
    .response_data  (response_data_pclk)
  );

  xpic_field_delay #(
    .WIDTH     (43),
    .MAX_DELAY (FIELD_DELAY)
  ) u_request_fields (
    .launch ({request_word_pclk, request_write_pclk, request_wdata_pclk}),
    .arrive ({request_word_core, request_write_core, request_wdata_core})
  );

  xpic_field_delay #(
    .WIDTH     (32),
    .MAX_DELAY (FIELD_DELAY)
  ) u_response_fields (
    .launch (response_data_core),
    .arrive (response_data_pclk)
  );

  xpic_apb_regs u_regs (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .rst_apb_n          (rst_apb_n),
    .request_toggle     (request_toggle),
    .request_word       (request_word_core),
    .request_write      (request_write_core),
    .request_wdata      (request_wdata_core),
    .ack_toggle         (ack_toggle),
    .response_data      (response_data_core),
    .cfg_enable         (cfg_enable),
    .cfg_frame_len      (cfg_frame_len),
    .cfg_noise          (cfg_noise),
    .clear_req          (clear_req),
    .ls_req             (ls_req),
    .ls_write           (ls_write),
    .ls_word            (ls_word),
    .ls_wdata_apb       (ls_wdata_apb),
    .ls_done            (1'b0),
    .ls_rdata_apb       (32'h0),
    .swap_req           (swap_req),
    .swap_ack           (1'b0),
    .table_valid        (1'b0),
    .active_table       (1'b0),
    .time_valid         (1'b0),
    .time_lost          (1'b0),
    .region_on          (4'h0),
    .sts_smp_in_reset   (1'b0),
    .cnt_pairs          (16'h0),
    .cnt_alone          (16'h0),
    .cnt_late           (16'h0),
    .cnt_overrun_queued (16'h0),
    .cnt_overrun_solve  (16'h0),
    .cnt_overrun        (16'h0),
    .cnt_notime         (16'h0),
    .cnt_badframe       (16'h0),
    .cnt_notable        (16'h0),
    .cnt_flush          (16'h0),
    .cnt_fifo_overflow  (16'h0)
  );

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------

  int    errors = 0;
  string trial_name = "power-on";

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) $display("BENCH FAIL at %0t: %s: %s", $realtime, trial_name, what);
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // register writes carried out, counted on the clk_core side
  int frame_writes = 0;
  int noise_writes = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && u_regs.register_write && u_regs.word_q[3:0] == WORD_FRAME) frame_writes++;
    if (rst_core_n && u_regs.register_write && u_regs.word_q[3:0] == WORD_NOISE) noise_writes++;
  end

  // A register only ever holds a whole value that the trial wrote, or 0.
  logic [23:0] frame_allowed [2] = '{24'h0, 24'h0};
  logic [15:0] noise_allowed [3] = '{16'h0, 16'h0, 16'h0};
  logic [23:0] frame_seen        = '0;
  logic [23:0] noise_seen        = '0;

  always @(posedge clk_core) begin
    if (cfg_frame_len != frame_seen && cfg_frame_len != 24'h0 &&
        cfg_frame_len != frame_allowed[0] && cfg_frame_len != frame_allowed[1])
      fail($sformatf("FRAME_LEN took 0x%06h, written were 0x%06h and 0x%06h",
                     cfg_frame_len, frame_allowed[0], frame_allowed[1]));
    if (cfg_noise != noise_seen && cfg_noise != 24'h0 && cfg_noise != noise_allowed[0] &&
        cfg_noise != noise_allowed[1] && cfg_noise != noise_allowed[2])
      fail($sformatf("NOISE took 0x%06h, not a value written", cfg_noise));
    frame_seen = cfg_frame_len;
    noise_seen = cfg_noise;
  end

  // no answer while the pclk side is in reset
  always @(posedge pclk) begin
    if (!rst_apb_n && (apb_ready !== 1'b0 || apb_slverr !== 1'b0)) fail("apb_ready or apb_slverr high in APB reset");
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // Drives just after a rising edge of pclk and samples at the falling edge.
  // The master shares rst_apb_n, so it abandons its access when that reset is
  // asserted before the rising edge that would end it.
  outcome_t    outcome;
  logic [31:0] read_data;
  realtime     end_time;
  int          writes_at_end;

  task automatic access(input logic [11:0] addr, input logic write, input logic [31:0] wdata);
    int cycles;

    apb_addr   = addr;
    apb_write  = write;
    apb_wdata  = wdata;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    read_data  = '0;
    outcome    = HUNG;
    cycles     = 1;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    forever begin
      cycles++;
      @(negedge pclk);
      if (!rst_apb_port_n) begin
        outcome = ABORTED;
        break;
      end
      if (apb_ready === 1'b1) begin
        read_data = apb_rdata;
        outcome   = apb_slverr === 1'b1 ? ERROR : SERVED;
        @(posedge pclk);
        if (!rst_apb_port_n) outcome = ABORTED;
        #1;
        break;
      end
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0) fail("apb_ready or apb_slverr unknown");
      if (cycles > 200) begin
        fail($sformatf("access to 0x%03h hangs", addr));
        break;
      end
    end
    end_time      = $realtime;
    writes_at_end = frame_writes;
    apb_sel       = 1'b0;
    apb_enable    = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    access(addr, 1'b1, wdata);
    if (outcome != SERVED) fail($sformatf("%s: write of 0x%03h ended as %s", what, addr, outcome.name()));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    access(addr, 1'b0, '0);
    if (outcome != SERVED) fail($sformatf("%s: read of 0x%03h ended as %s", what, addr, outcome.name()));
    else if (read_data !== expected)
      fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, addr, read_data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // One trial
  // ---------------------------------------------------------------------------

  // outcome counts by reset, for the report and the sweep check
  int landed    [4] = '{default: 0};
  int not_landed[4] = '{default: 0};
  int read_ok   [4] = '{default: 0};
  int read_error[4] = '{default: 0};
  int abandoned [4] = '{default: 0};
  int probe_ok  [4] = '{default: 0};
  int probe_err [4] = '{default: 0};
  int trials         = 0;

  realtime ack_after;

  // The trial access is a write or a read of FRAME_LEN. The access before it
  // uses NOISE the other way round, so that fields taken early decode as a
  // different access, and every field bit of FRAME_LEN's new value differs.
  task automatic trial(input bit write_kind, input bit toggle_before, input int phase_index, input reset_t which,
                       input realtime offset);
    logic [23:0] frame_old;
    logic [23:0] frame_new;
    logic [15:0] noise_old;
    logic [15:0] noise_before;
    logic [15:0] noise_probe;
    logic [15:0] noise_expected;
    logic [23:0] frame_expected;
    realtime     toggle_time;
    realtime     release_time;
    outcome_t    trial_outcome;
    logic [31:0] trial_data;
    int          frame_before;
    int          noise_before_count;
    int          trial_writes;
    int          writes_at_release;
    int          edges;

    trials++;
    trial_name = $sformatf("%s of FRAME_LEN, toggle %0d to %0d, clk_core %.1f ns after pclk, %s reset at +%.2f ns",
                           write_kind ? "write" : "read", toggle_before, !toggle_before, PHASES[phase_index],
                           which.name(), offset);

    // known state
    frame_old    = 24'($urandom_range(1, 24'h7f_ffff));
    frame_new    = ~frame_old;
    noise_old    = 16'($urandom);
    noise_before = ~noise_old;
    noise_probe  = 16'($urandom) | 16'h1;
    frame_allowed[0] = frame_old;
    frame_allowed[1] = frame_new;
    noise_allowed[0] = noise_old;
    noise_allowed[1] = noise_before;
    noise_allowed[2] = noise_probe;
    write_ok(ADDR_FRAME, {8'h0, frame_old}, "set FRAME_LEN");
    write_ok(ADDR_NOISE, {16'h0, noise_old}, "set NOISE");

    // The access before the trial flips the toggle to toggle_before.
    if (u_bus.request_toggle == toggle_before) read_expect(ADDR_ID, ID_VALUE, "toggle direction");
    if (write_kind) begin
      read_expect(ADDR_NOISE, {16'h0, noise_old}, "read before the trial");
      noise_expected = noise_old;
    end else begin
      write_ok(ADDR_NOISE, {16'h0, noise_before}, "write before the trial");
      noise_expected = noise_before;
    end

    // clk_core rises PHASES[phase_index] after the pclk edge that opens the request
    @(posedge pclk);
    toggle_time  = $realtime + APB_PERIOD;
    core_rise_at = toggle_time + PHASES[phase_index];
    #1;
    frame_before       = frame_writes;
    noise_before_count = noise_writes;
    release_time       = 0.0;
    writes_at_release  = 0;
    fork
      access(ADDR_FRAME, write_kind, write_kind ? {8'h0, frame_new} : 32'h0);
      begin
        #(toggle_time + 0.05 - $realtime);
        if (request_toggle !== !toggle_before) fail("the request did not open at the expected pclk edge");
      end
      if (which != NONE) begin
        #(toggle_time + offset - $realtime);
        if (which != CORE) rst_apb_port_n = 1'b0;
        if (which != APB) rst_core_port_n = 1'b0;
        #(RESET_TIME);
        rst_apb_port_n    = 1'b1;
        rst_core_port_n   = 1'b1;
        release_time      = $realtime;
        writes_at_release = frame_writes;
      end
    join
    trial_outcome = outcome;
    trial_data    = read_data;
    trial_writes  = writes_at_end - frame_before;
    if (which != NONE && end_time > release_time) fail("the trial access ended after the reset was released");
    if (noise_writes != noise_before_count) fail("the trial access wrote NOISE");
    if (trial_outcome == HUNG) return;

    // outcome of the access in flight
    case (trial_outcome)
      SERVED: begin
        if (write_kind && trial_writes != 1) fail($sformatf("write acknowledged, carried out %0d times", trial_writes));
        if (!write_kind && trial_writes != 0) fail("read carried out as a write");
        if (!write_kind && trial_data !== {8'h0, frame_old})
          fail($sformatf("read gave 0x%08h, FRAME_LEN held 0x%06h", trial_data, frame_old));
        if (write_kind) landed[which]++;
        else read_ok[which]++;
      end
      ERROR: begin
        if (which != CORE) fail("apb_slverr without a core reset");
        if (trial_data !== 32'h0) fail("apb_slverr with read data");
        if (write_kind) not_landed[which]++;
        else read_error[which]++;
      end
      default: begin
        if (which != APB && which != BOTH) fail("access abandoned without an APB reset");
        abandoned[which]++;
      end
    endcase

    if (which == NONE) begin
      ack_after = end_time - 1.0 - toggle_time;
      if (write_kind && cfg_frame_len !== frame_new) fail("write acknowledged but FRAME_LEN unchanged");
      return;
    end

    // first access, started in the first pclk cycle after the release
    @(posedge pclk);
    #1;
    edges = 1;
    fork
      if (which == APB) access(ADDR_FRAME, 1'b0, 32'h0);
      else access(ADDR_NOISE, 1'b1, {16'h0, noise_probe});
      begin
        logic toggle_start;
        toggle_start = request_toggle;
        while (edges < 12) begin
          @(posedge pclk);
          #0.5;
          edges++;
          if (request_toggle !== toggle_start) break;
        end
      end
    join

    if (which == APB) begin
      frame_expected = frame_writes - frame_before == 1 ? frame_new : frame_old;
      if (frame_writes - frame_before > 1) fail($sformatf("write carried out %0d times", frame_writes - frame_before));
      if (!write_kind && frame_writes != frame_before) fail("read carried out as a write");
      if (outcome != SERVED) fail($sformatf("first access after the APB reset ended as %s", outcome.name()));
      else if (read_data !== {8'h0, frame_expected})
        fail($sformatf("first access after the APB reset read 0x%08h, expected 0x%06h", read_data, frame_expected));
      else probe_ok[which]++;
      if (edges < 3 || edges > 4) fail($sformatf("first access after the APB reset opened at pclk edge %0d", edges));
      if (write_kind && trial_outcome == ABORTED) begin
        if (frame_writes - frame_before == 1) landed[which]++;
        else not_landed[which]++;
      end
      read_expect(ADDR_NOISE, {16'h0, noise_expected}, "NOISE after the APB reset");
      return;
    end

    // core reset, alone or with the APB reset
    if (outcome == SERVED) begin
      probe_ok[which]++;
      noise_expected = noise_probe;
    end else if (outcome == ERROR) begin
      probe_err[which]++;
      noise_expected = 16'h0;
    end else begin
      fail($sformatf("first access after the reset ended as %s", outcome.name()));
    end
    if (which == BOTH && (edges < 3 || edges > 4))
      fail($sformatf("first access after both resets opened at pclk edge %0d", edges));
    if (write_kind && trial_outcome == ABORTED) begin
      if (writes_at_release - frame_before == 1) landed[which]++;
      else not_landed[which]++;
    end
    if (writes_at_release - frame_before > 1) fail("write carried out twice before the reset");

    // from 100 ns after the release every access completes normally
    if (release_time + CORE_WAIT > $realtime) #(release_time + CORE_WAIT - $realtime);
    @(posedge pclk);
    #1;
    read_expect(ADDR_FRAME, 32'h0, "FRAME_LEN 100 ns after the core reset");
    read_expect(ADDR_NOISE, {16'h0, noise_expected}, "NOISE 100 ns after the core reset");
    if (frame_writes != writes_at_release) fail("FRAME_LEN written after the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------

  initial begin
    reset_t  which;
    realtime offset;
    int      sweep [4];

    #(RESET_TIME);
    rst_apb_port_n  = 1'b1;
    rst_core_port_n = 1'b1;
    #(CORE_WAIT);
    @(posedge pclk);
    #1;
    read_expect(ADDR_ID, ID_VALUE, "first access after power-on");

    sweep = '{default: 0};
    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int direction = 0; direction < 2; direction++) begin
          trial(kind == 1, direction == 1, phase, NONE, 0.0);
          for (int r = 1; r < 4; r++) begin
            which = reset_t'(r);
            for (offset = 0.25; offset <= ack_after + CORE_PERIOD / 2; offset += CORE_PERIOD / 2) begin
              trial(kind == 1, direction == 1, phase, which, offset);
              sweep[r]++;
            end
          end
        end
      end
    end

    trial_name = "sweep";
    for (int r = 1; r < 4; r++) begin
      which = reset_t'(r);
      $display("%s reset of %0.0f ns, %0d trials: writes landed %0d, not landed %0d; reads served %0d, slverr %0d; abandoned %0d; first access served %0d, slverr %0d",
               which.name(), RESET_TIME, sweep[r], landed[r], not_landed[r], read_ok[r], read_error[r], abandoned[r],
               probe_ok[r], probe_err[r]);
    end
    if (landed[APB] == 0 || not_landed[APB] == 0) fail("APB reset sweep missed a write outcome");
    if (read_ok[CORE] == 0 || read_error[CORE] == 0) fail("core reset sweep missed a read outcome");
    if (abandoned[BOTH] == 0 || read_ok[BOTH] == 0) fail("sweep of both resets missed an outcome");
    $display("crossing: %0d trials, %0d errors", trials, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
