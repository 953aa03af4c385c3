// -----------------------------------------------------------------------------
// tb_aligner.sv : unit bench of the pair aligner
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_aligner;
  import xpic_pkg::*;

  // ---------------------------------------------------------------------------
  // Case: {payload[63:0], index[31:0], kind[31:0]} a line
  // ---------------------------------------------------------------------------

  localparam int KIND_DESC_H = 1;
  localparam int KIND_DESC_V = 2;
  localparam int KIND_TIME   = 3;
  localparam int KIND_LOST   = 4;
  localparam int KIND_HOLD   = 5;
  localparam int KIND_CLEAR  = 6;
  localparam int KIND_END    = 7;
  localparam int KIND_RESET  = 8;

  logic [127:0] events [0:4095];
  string        case_name;
  int           rate;
  int           frame_len;

  logic [63:0] desc_list [2][0:1023];
  int          desc_at   [2][0:1023];
  int          desc_count [2];
  int          desc_next  [2];
  logic [127:0] control  [0:1023];
  int          control_count;
  int          control_next;
  int          end_index;
  logic [31:0] wr_base = '0;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("F no case given");
      $finish;
    end
    if (!$value$plusargs("rate=%d", rate)) rate = 30;
    if (!$value$plusargs("frame_len=%d", frame_len)) frame_len = 0;
    if (!$value$plusargs("wr_base=%h", wr_base)) wr_base = '0;
    for (int i = 0; i < 4096; i++) events[i] = '0;
    $readmemh(case_name, events);
    desc_count    = '{0, 0};
    desc_next     = '{0, 0};
    control_count = 0;
    control_next  = 0;
    end_index     = -1;
    for (int i = 0; i < 4096; i++) begin
      int kind;
      kind = int'(events[i][31:0]);
      if (kind == KIND_DESC_H || kind == KIND_DESC_V) begin
        desc_list[kind - 1][desc_count[kind - 1]] = events[i][127:64];
        desc_at[kind - 1][desc_count[kind - 1]]   = int'(events[i][63:32]);
        desc_count[kind - 1]++;
      end else if (kind == KIND_END) begin
        end_index = int'(events[i][63:32]);
      end else if (kind != 0) begin
        control[control_count] = events[i];
        control_count++;
      end
    end
    if (end_index < 0) begin
      $display("F case has no end");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock, reset and sample time
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] wr_index_h;
  int          local_index = 0;
  logic [31:0] wr_index_v = '0;
  int          rate_accumulator = 0;
  logic        time_valid = 1'b0;
  logic        time_lost = 1'b0;
  logic [1:0]  frame_count = '0;
  logic [31:0] frame_base = '0;
  logic        clear_req = 1'b0;
  int          clear_count = 0;
  int          hold_until = -1;
  logic        pair_ready;
  logic        region_on = 1'b0;

  always #4706 clk = ~clk;

  // sample time runs from wr_base, so that a run can cross the 32-bit wrap
  assign wr_index_h = wr_base + 32'(local_index);

  int reset_count = 5;

  // the reset falls after time 0, so that every flop sees its edge
  initial begin
    #1;
    rst_n = 1'b0;
  end

  always @(posedge clk) begin
    if (reset_count > 0) begin
      reset_count <= reset_count - 1;
      rst_n       <= reset_count == 1;
    end
  end

  always @(posedge clk) begin
    region_on <= rst_n;
    begin
      rate_accumulator <= (rate_accumulator + rate) % 100;
      if (rate_accumulator + rate >= 100) begin
        local_index <= local_index + 1;
        wr_index_v <= wr_index_v + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unit
  // ---------------------------------------------------------------------------

  logic [63:0] desc_h_data;
  logic        desc_h_valid = 1'b0;
  logic        desc_h_ready;
  logic [63:0] desc_v_data;
  logic        desc_v_valid = 1'b0;
  logic        desc_v_ready;
  logic        pair_valid;
  pair_t       pair_data;
  logic        aligner_busy;
  logic [15:0] cnt_late;
  logic [15:0] cnt_notime;
  logic [15:0] cnt_flush;
  logic [15:0] cnt_overrun_queued;
  logic [15:0] cnt_badframe;

  xpic_aligner dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .region_on          (region_on),
    .desc_h_data        (desc_h_data),
    .desc_h_valid       (desc_h_valid),
    .desc_h_ready       (desc_h_ready),
    .desc_v_data        (desc_v_data),
    .desc_v_valid       (desc_v_valid),
    .desc_v_ready       (desc_v_ready),
    .time_valid         (time_valid),
    .time_lost          (time_lost),
    .wr_index_h         (wr_index_h),
    .wr_index_v         (wr_index_v),
    .frame_count        (frame_count),
    .frame_base         (frame_base),
    .cfg_frame_len      (24'(frame_len)),
    .clear_req          (clear_req),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_ready         (pair_ready),
    .aligner_busy       (aligner_busy),
    .cnt_late           (cnt_late),
    .cnt_notime         (cnt_notime),
    .cnt_flush          (cnt_flush),
    .cnt_overrun_queued (cnt_overrun_queued),
    .cnt_badframe       (cnt_badframe)
  );

  assign pair_ready = rst_n && local_index >= hold_until;

  // ---------------------------------------------------------------------------
  // Drivers: descriptors wait for their index and stay until accepted
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      time_lost <= 1'b0;
      if (clear_count > 0) begin
        clear_count <= clear_count - 1;
      end else begin
        clear_req <= 1'b0;
      end
      if (control_next < control_count && local_index >= int'(control[control_next][63:32])) begin
        case (int'(control[control_next][31:0]))
          KIND_TIME: begin
            time_valid  <= control[control_next][64];
            frame_count <= control[control_next][67:66];
            frame_base  <= wr_base + control[control_next][127:96];
          end
          KIND_LOST: begin
            time_lost  <= 1'b1;
            time_valid <= 1'b0;
          end
          KIND_HOLD: begin
            hold_until <= int'(control[control_next][95:64]);
          end
          KIND_RESET: begin
            rst_n       <= 1'b0;
            reset_count <= int'(control[control_next][95:64]);
            $display("R %0d", wr_index_h);
          end
          default: begin
            clear_req   <= 1'b1;
            clear_count <= 7;
          end
        endcase
        control_next <= control_next + 1;
      end

      if (desc_h_valid && desc_h_ready) begin
        desc_next[0] = desc_next[0] + 1;
      end
      if (desc_v_valid && desc_v_ready) begin
        desc_next[1] = desc_next[1] + 1;
      end
      desc_h_valid <= desc_next[0] < desc_count[0] && local_index >= desc_at[0][desc_next[0]];
      desc_h_data  <= desc_list[0][desc_next[0]];
      desc_v_valid <= desc_next[1] < desc_count[1] && local_index >= desc_at[1][desc_next[1]];
      desc_v_data  <= desc_list[1][desc_next[1]];
    end
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int    errors = 0;
  pair_t held;
  logic  holding = 1'b0;
  int    cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n && (desc_h_ready || desc_v_ready || pair_valid)) begin
      $display("F ready or valid during reset");
      errors++;
    end
    if (!rst_n) begin
      holding = 1'b0;
    end
    if (rst_n && $isunknown({desc_h_ready, desc_v_ready, pair_valid, aligner_busy, cnt_late, cnt_notime,
                             cnt_flush, cnt_overrun_queued, cnt_badframe})) begin
      $display("F control output unknown after reset");
      errors++;
    end
    if (rst_n) begin
      if (desc_h_valid && desc_h_ready) begin
        $display("A 0 %016x %0d %0d %0d %0d", desc_h_data, wr_index_h, time_valid, frame_count, frame_base);
      end
      if (desc_v_valid && desc_v_ready) begin
        $display("A 1 %016x %0d %0d %0d %0d", desc_v_data, wr_index_h, time_valid, frame_count, frame_base);
      end
      if (pair_valid && pair_ready) begin
        $display("T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", wr_index_h, pair_data.h_valid,
                 pair_data.v_valid, pair_data.h_start, pair_data.v_start, pair_data.h_length,
                 pair_data.v_length, pair_data.h_id, pair_data.v_id, pair_data.h_uw, pair_data.v_uw, cycle);
      end
      if (time_lost) begin
        $display("L %0d", wr_index_h);
      end
      if (clear_req) begin
        $display("C %0d", wr_index_h);
      end
      if (holding && (!pair_valid || pair_data != held)) begin
        $display("F pair withdrawn or changed before it was taken");
        errors++;
      end
      holding = pair_valid && !pair_ready && !time_lost;
      held    = pair_data;
      if (local_index >= end_index) begin
        $display("E %0d %0d %0d %0d %0d %0d %0d", wr_index_h, cnt_late, cnt_notime, cnt_badframe, cnt_flush,
                 cnt_overrun_queued, aligner_busy);
        $display("done errors=%0d", errors);
        $finish;
      end
    end
  end

  initial begin
    #(64'd4000000000);
    $display("F watchdog");
    $finish;
  end

endmodule
