// -----------------------------------------------------------------------------
// xpic_filter.sv : canceller filter, 2x2 twelve-tap complex filter
// -----------------------------------------------------------------------------

module xpic_filter
  import xpic_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        region_on,
  input  logic                        clear_req,

  // taps from the solve
  input  logic                        tap_valid,
  input  logic [5:0]                  tap_index,
  input  logic [31:0]                 tap_data,
  output logic                        tap_ready,
  input  logic                        commit_valid,
  input  pair_t                       commit_pair,
  output logic                        commit_ready,

  // bank reads for the solve
  input  logic                        bank_rd_req,
  input  logic                        bank_rd_pol,
  input  logic [RING_W-1:0]           bank_rd_index,
  output logic                        bank_rd_ready,
  output logic                        bank_rd_valid,
  output logic [3:0][2*SAMPLE_W-1:0]  bank_rd_data,

  // capture banks, port 1
  output logic [3:0]                  flt_h_en,
  output logic [3:0][8:0]             flt_h_addr,
  input  logic [3:0][31:0]            flt_h_rdata,
  output logic [3:0]                  flt_v_en,
  output logic [3:0][8:0]             flt_v_addr,
  input  logic [3:0][31:0]            flt_v_rdata,

  // capture state
  input  logic                        time_lost,
  input  logic [TIME_W-1:0]           wr_index_h,
  input  logic [TIME_W-1:0]           wr_index_v,

  // symbols to the output unit
  output logic                        flt_valid,
  input  logic                        flt_ready,
  output logic                        flt_h_valid,
  output logic [2*SYMBOL_W-1:0]       flt_h_data,
  output logic                        flt_h_last,
  output logic [15:0]                 flt_h_tag,
  output logic                        flt_v_valid,
  output logic [2*SYMBOL_W-1:0]       flt_v_data,
  output logic                        flt_v_last,
  output logic [15:0]                 flt_v_tag,

  output logic                        filter_busy,
  output logic [15:0]                 cnt_overrun
);

  localparam int CYCLES    = TAPS / LANES;
  localparam int PRODUCT_W = SAMPLE_W + TAP_W + 1;

  // An alone burst reads one sample a cycle at eight lanes, so its window
  // keeps two reads in flight behind the twelve samples in use. A cross
  // window serves only pairs and keeps one read in flight beside the fourteen
  // samples that a step boundary needs, since at six and eight lanes a step
  // of one output is shorter than the six cycles of a read. At four lanes no
  // step is shorter than a read, and sixteen samples suffice. Twelve lanes
  // need one more read in flight in each.
  localparam int DIRECT_DEPTH = LANES > 8 ? 24 : 20;
  localparam int CROSS_DEPTH  = LANES > 8 ? 20 : LANES > 4 ? 18 : 16;

  logic                                           credit;
  logic [LANES-1:0]                               lane_issue;
  logic                                           swap;
  logic [TAPS-1:0][2*TAP_W-1:0]                   taps;
  logic                                           running;
  logic                                           pending;
  logic                                           pipeline_busy;
  logic [1:0]                                     reader_busy;
  logic [1:0]                                     solve_request;
  logic                                           starved;
  logic [1:0]                                     solve_valid;
  logic [1:0][3:0][2*SAMPLE_W-1:0]                read_data;
  logic [1:0][TIME_W-1:0]                         wr_index;

  logic                                           window_start;
  logic [3:0][TIME_W-1:0]                         window_start_index;
  logic [3:0][8:0]                                window_start_reads;
  logic [3:0]                                     window_enable;
  logic [3:0]                                     window_shift;
  logic [3:0]                                     window_grant;
  logic [3:0]                                     window_land;
  logic [3:0]                                     window_request;
  logic [3:0][RING_W-1:0]                         window_index;
  logic [3:0]                                     window_overrun;
  logic [3:0]                                     window_holds;
  logic [3:0]                                     window_holds_more;
  logic [3:0]                                     window_idle;
  logic [3:0][PATH_TAPS-1:0][2*SAMPLE_W-1:0]      window;

  logic                                           issue;
  logic [CYCLES-1:0]                              select;
  logic [LANES-1:0]                               lane_enable;
  logic [LANES-1:0][CYCLES-1:0][2*SAMPLE_W-1:0]   lane_samples;
  logic [LANES-1:0][CYCLES-1:0][2*TAP_W-1:0]      lane_taps;
  logic [LANES-1:0][PRODUCT_W-1:0]                product_re;
  logic [LANES-1:0][PRODUCT_W-1:0]                product_im;

  logic                                           path;
  logic                                           path_start;
  logic                                           path_end;
  logic                                           step_end;
  logic                                           h_valid;
  logic                                           h_last;
  logic                                           h_drop;
  logic                                           h_computed;
  logic                                           v_valid;
  logic                                           v_last;
  logic                                           v_drop;
  logic                                           v_computed;
  logic                                           alone;
  logic [13:0]                                    h_id;
  logic [13:0]                                    v_id;

  // ---------------------------------------------------------------------------
  // Taps
  // ---------------------------------------------------------------------------

  xpic_filter_taps u_taps (
    .clk   (clk),
    .write (tap_valid && tap_ready),
    .index (tap_index),
    .data  (tap_data),
    .swap  (swap),
    .taps  (taps)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  xpic_filter_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .region_on          (region_on),
    .clear_req          (clear_req),
    .time_lost          (time_lost),
    .commit_valid       (commit_valid),
    .commit_pair        (commit_pair),
    .commit_ready       (commit_ready),
    .tap_ready          (tap_ready),
    .swap               (swap),
    .window_start       (window_start),
    .window_start_index (window_start_index),
    .window_start_reads (window_start_reads),
    .window_enable      (window_enable),
    .window_shift       (window_shift),
    .window_holds       (window_holds),
    .window_holds_more  (window_holds_more),
    .window_overrun     (window_overrun),
    .window_idle        (window_idle),
    .credit             (credit),
    .issue              (issue),
    .select             (select),
    .lane_enable        (lane_enable),
    .path               (path),
    .path_start         (path_start),
    .path_end           (path_end),
    .step_end           (step_end),
    .h_valid            (h_valid),
    .h_last             (h_last),
    .h_drop             (h_drop),
    .h_computed         (h_computed),
    .v_valid            (v_valid),
    .v_last             (v_last),
    .v_drop             (v_drop),
    .v_computed         (v_computed),
    .alone              (alone),
    .h_id               (h_id),
    .v_id               (v_id),
    .running            (running),
    .pending            (pending),
    .cnt_overrun        (cnt_overrun)
  );

  // ---------------------------------------------------------------------------
  // Bank readers, one a polarization
  // ---------------------------------------------------------------------------

  // The solve's reads come first, but a window that lost its read to one is
  // served in the next cycle: the solve reads one polarization for 128 cycles
  // in a row, longer than a window's samples last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starved <= 1'b0;
    end else begin
      starved <= (solve_request[0] && (window_request[0] || window_request[2]))
              || (solve_request[1] && (window_request[1] || window_request[3]));
    end
  end

  assign bank_rd_ready    = region_on && !starved;
  assign solve_request[0] = bank_rd_req && bank_rd_ready && !bank_rd_pol;
  assign solve_request[1] = bank_rd_req && bank_rd_ready && bank_rd_pol;
  assign wr_index[0]      = wr_index_h;
  assign wr_index[1]      = wr_index_v;

  xpic_filter_reader u_reader_h (
    .clk            (clk),
    .rst_n          (rst_n),
    .solve_request  (solve_request[0]),
    .solve_index    (bank_rd_index),
    .window_request ({window_request[2], window_request[0]}),
    .window_index   ({window_index[2], window_index[0]}),
    .window_grant   ({window_grant[2], window_grant[0]}),
    .bank_en        (flt_h_en),
    .bank_addr      (flt_h_addr),
    .bank_rdata     (flt_h_rdata),
    .read_data      (read_data[0]),
    .window_land    ({window_land[2], window_land[0]}),
    .solve_valid    (solve_valid[0]),
    .busy           (reader_busy[0])
  );

  xpic_filter_reader u_reader_v (
    .clk            (clk),
    .rst_n          (rst_n),
    .solve_request  (solve_request[1]),
    .solve_index    (bank_rd_index),
    .window_request ({window_request[3], window_request[1]}),
    .window_index   ({window_index[3], window_index[1]}),
    .window_grant   ({window_grant[3], window_grant[1]}),
    .bank_en        (flt_v_en),
    .bank_addr      (flt_v_addr),
    .bank_rdata     (flt_v_rdata),
    .read_data      (read_data[1]),
    .window_land    ({window_land[3], window_land[1]}),
    .solve_valid    (solve_valid[1]),
    .busy           (reader_busy[1])
  );

  assign bank_rd_valid = solve_valid != 2'b00;
  assign bank_rd_data  = solve_valid[1] ? read_data[1] : read_data[0];

  // ---------------------------------------------------------------------------
  // Sample windows, index out_pol*2 + in_pol
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < 4; w++) begin : g_window
    xpic_filter_window #(
      .DEPTH (w % 3 == 0 ? DIRECT_DEPTH : CROSS_DEPTH)
    ) u_window (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (window_start),
      .start_index (window_start_index[w]),
      .start_reads (window_start_reads[w]),
      .enable      (window_enable[w]),
      .shift       (window_shift[w]),
      .grant       (window_grant[w]),
      .land        (window_land[w]),
      .land_data   (read_data[w % 2]),
      .wr_index    (wr_index[w % 2]),
      .request     (window_request[w]),
      .read_index  (window_index[w]),
      .overrun     (window_overrun[w]),
      .holds       (window_holds[w]),
      .holds_more  (window_holds_more[w]),
      .idle        (window_idle[w]),
      .window      (window[w])
    );
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lane j in cycle c takes tap m = c*LANES + j and the sample at position
  // m mod 12 of window m / 12, so every lane input is a fixed choice of CYCLES.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar c = 0; c < CYCLES; c++) begin : g_cycle
      assign lane_samples[lane][c] = window[(c * LANES + lane) / PATH_TAPS][(c * LANES + lane) % PATH_TAPS];
      assign lane_taps[lane][c]    = taps[c * LANES + lane];
    end

    assign lane_issue[lane] = issue && lane_enable[lane];

    xpic_filter_lane #(
      .SELECTS (CYCLES)
    ) u_lane (
      .clk        (clk),
      .select     (select),
      .enable     (lane_issue[lane]),
      .samples    (lane_samples[lane]),
      .taps       (lane_taps[lane]),
      .product_re (product_re[lane]),
      .product_im (product_im[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Accumulator and beat register
  // ---------------------------------------------------------------------------

  xpic_filter_accumulator u_accumulator (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue       (issue),
    .path        (path),
    .path_start  (path_start),
    .path_end    (path_end),
    .step_end    (step_end),
    .h_valid     (h_valid),
    .h_last      (h_last),
    .h_drop      (h_drop),
    .h_computed  (h_computed),
    .v_valid     (v_valid),
    .v_last      (v_last),
    .v_drop      (v_drop),
    .v_computed  (v_computed),
    .alone       (alone),
    .h_id        (h_id),
    .v_id        (v_id),
    .product_re  (product_re),
    .product_im  (product_im),
    .credit      (credit),
    .flt_valid   (flt_valid),
    .flt_ready   (flt_ready),
    .flt_h_valid (flt_h_valid),
    .flt_h_data  (flt_h_data),
    .flt_h_last  (flt_h_last),
    .flt_h_tag   (flt_h_tag),
    .flt_v_valid (flt_v_valid),
    .flt_v_data  (flt_v_data),
    .flt_v_last  (flt_v_last),
    .flt_v_tag   (flt_v_tag),
    .busy        (pipeline_busy)
  );

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------

  assign filter_busy = running || pending || flt_valid || pipeline_busy || reader_busy != 2'b00;

endmodule
