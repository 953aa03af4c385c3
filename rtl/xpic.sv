// -----------------------------------------------------------------------------
// xpic.sv : cross-polar interference canceller, top level
// -----------------------------------------------------------------------------

module xpic
  import xpic_pkg::*;
(
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        pclk,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        rst_apb_n,

  // channelizer samples
  input  logic [23:0] smp_h_data,
  input  logic        smp_h_valid,
  input  logic [23:0] smp_v_data,
  input  logic        smp_v_valid,
  input  logic        smp_frame,

  // burst descriptors
  input  logic [63:0] desc_h_data,
  input  logic        desc_h_valid,
  output logic        desc_h_ready,
  input  logic [63:0] desc_v_data,
  input  logic        desc_v_valid,
  output logic        desc_v_ready,

  // symbols to tracking
  output logic [31:0] sym_h_data,
  output logic        sym_h_valid,
  output logic        sym_h_last,
  output logic [15:0] sym_h_tag,
  output logic [31:0] sym_v_data,
  output logic        sym_v_valid,
  output logic        sym_v_last,
  output logic [15:0] sym_v_tag,
  input  logic        sym_ready,

  // registers
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // scan
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  // ---------------------------------------------------------------------------
  // Clocks, resets and regions
  // ---------------------------------------------------------------------------

  logic [REGIONS-1:0] region_wake;
  logic [REGIONS-1:0] region_on;
  logic               clk_capture;
  logic               clk_solve;
  logic               clk_filter;
  logic               clk_output;
  logic               rst_core_sync_n;
  logic               rst_smp_sync_n;
  logic               rst_apb_sync_n;
  logic               sts_smp_in_reset;

  xpic_clocks u_clocks (
    .clk_core        (clk_core),
    .clk_smp         (clk_smp),
    .pclk            (pclk),
    .rst_core_n      (rst_core_n),
    .rst_smp_n       (rst_smp_n),
    .rst_apb_n       (rst_apb_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .region_wake     (region_wake),
    .region_on       (region_on),
    .clk_capture     (clk_capture),
    .clk_solve       (clk_solve),
    .clk_filter      (clk_filter),
    .clk_output      (clk_output),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_smp_sync_n  (rst_smp_sync_n),
    .rst_apb_sync_n  (rst_apb_sync_n),
    .smp_in_reset    (sts_smp_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Unit interconnect
  // ---------------------------------------------------------------------------

  // configuration and status
  logic        cfg_enable;
  logic [23:0] cfg_frame_len;
  logic [23:0] cfg_noise;
  logic        clear_req;

  // time base
  logic              time_valid;
  logic              time_lost;
  logic [TIME_W-1:0] wr_index_h;
  logic [TIME_W-1:0] wr_index_v;
  logic [1:0]        frame_count;
  logic [TIME_W-1:0] frame_base;

  // capture bank writes
  logic [3:0]  cap_h_en;
  logic [8:0]  cap_h_addr;
  logic [31:0] cap_h_wdata;
  logic [3:0]  cap_v_en;
  logic [8:0]  cap_v_addr;
  logic [31:0] cap_v_wdata;

  // pair queue
  logic  pair_valid;
  pair_t pair_data;
  logic  pair_ready;

  // sample reads for the solve
  logic              bank_rd_req;
  logic              bank_rd_pol;
  logic [RING_W-1:0] bank_rd_index;
  logic              bank_rd_ready;
  logic              bank_rd_valid;
  logic [3:0][23:0]  bank_rd_data;

  // correction tables
  logic [1:0]        ls_en;
  logic [1:0]        ls_we;
  logic [3:0]        ls_wmask;
  logic [1:0][8:0]   ls_addr;
  logic [31:0]       ls_wdata;
  logic [1:0][31:0]  ls_rdata;
  logic              ls_req;
  logic              ls_write;
  logic [8:0]        ls_word;
  logic [31:0]       ls_wdata_apb;
  logic              ls_done;
  logic [31:0]       ls_rdata_apb;
  logic              swap_req;
  logic              swap_ack;
  logic              table_valid;
  logic              active_table;

  // Cholesky banks
  logic [1:0]        chol_en0;
  logic [1:0]        chol_we0;
  logic [1:0][3:0]   chol_wmask0;
  logic [1:0][8:0]   chol_addr0;
  logic [1:0][31:0]  chol_wdata0;
  logic [1:0][31:0]  chol_rdata0;
  logic [1:0]        chol_en1;
  logic [1:0][8:0]   chol_addr1;
  logic [1:0][31:0]  chol_rdata1;

  // taps
  logic        tap_valid;
  logic [5:0]  tap_index;
  logic [31:0] tap_data;
  logic        tap_ready;
  logic        commit_valid;
  pair_t       commit_pair;
  logic        commit_ready;

  // filter bank reads
  logic [3:0]       flt_h_en;
  logic [3:0][8:0]  flt_h_addr;
  logic [3:0][31:0] flt_h_rdata;
  logic [3:0]       flt_v_en;
  logic [3:0][8:0]  flt_v_addr;
  logic [3:0][31:0] flt_v_rdata;

  // filtered symbols
  logic        flt_valid;
  logic        flt_ready;
  logic        flt_h_valid;
  logic [31:0] flt_h_data;
  logic        flt_h_last;
  logic [15:0] flt_h_tag;
  logic        flt_v_valid;
  logic [31:0] flt_v_data;
  logic        flt_v_last;
  logic [15:0] flt_v_tag;

  // busy flags
  logic capture_busy;
  logic aligner_busy;
  logic solve_busy;
  logic filter_busy;
  logic output_busy;

  // counters
  logic [15:0] cnt_fifo_overflow;
  logic [15:0] cnt_late;
  logic [15:0] cnt_notime;
  logic [15:0] cnt_flush;
  logic [15:0] cnt_overrun_queued;
  logic [15:0] cnt_badframe;
  logic [15:0] cnt_pairs;
  logic [15:0] cnt_alone;
  logic [15:0] cnt_notable;
  logic [15:0] cnt_overrun_solve;
  logic [15:0] cnt_overrun;

  // ---------------------------------------------------------------------------
  // Port handshakes in reset
  // ---------------------------------------------------------------------------

  // The regions take their reset on a clock edge after the core reset opens
  // their gates, so the synchronized reset holds the port handshakes low until
  // then. No port accepts or offers a transfer while the core is in reset.
  // The reset clears ports_open_q at once and the register opens the ports
  // one clk_core edge after release. Taken from the reset net itself, the
  // gating ran through the whole reset tree to the ports and was the block's
  // latest path.
  logic aligner_desc_h_ready;
  logic aligner_desc_v_ready;
  logic output_sym_h_valid;
  logic output_sym_v_valid;
  logic ports_open_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ports_open_q <= 1'b0;
    end else begin
      ports_open_q <= 1'b1;
    end
  end

  assign desc_h_ready = aligner_desc_h_ready & ports_open_q;
  assign desc_v_ready = aligner_desc_v_ready & ports_open_q;
  assign sym_h_valid  = output_sym_h_valid & ports_open_q;
  assign sym_v_valid  = output_sym_v_valid & ports_open_q;

  // ---------------------------------------------------------------------------
  // Region wakes
  // ---------------------------------------------------------------------------

  assign region_wake[REGION_CAPTURE] = clear_req | cfg_enable | desc_h_valid | desc_v_valid | capture_busy | aligner_busy;
  assign region_wake[REGION_SOLVE]   = clear_req | pair_valid | ls_req | swap_req | solve_busy;
  assign region_wake[REGION_FILTER]  = clear_req | tap_valid | commit_valid | bank_rd_req | filter_busy;
  assign region_wake[REGION_OUTPUT]  = clear_req | flt_valid | output_busy;

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------

  xpic_capture u_capture (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_sync_n),
    .clk               (clk_capture),
    .rst_n             (rst_core_sync_n),
    .region_on         (region_on[REGION_CAPTURE]),
    .smp_h_data        (smp_h_data),
    .smp_h_valid       (smp_h_valid),
    .smp_v_data        (smp_v_data),
    .smp_v_valid       (smp_v_valid),
    .smp_frame         (smp_frame),
    .cfg_enable        (cfg_enable),
    .cfg_frame_len     (cfg_frame_len),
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
    .sts_smp_in_reset  ()
  );

  // ---------------------------------------------------------------------------
  // Pair aligner
  // ---------------------------------------------------------------------------

  xpic_aligner u_aligner (
    .clk                (clk_capture),
    .rst_n              (rst_core_sync_n),
    .region_on          (region_on[REGION_CAPTURE]),
    .desc_h_data        (desc_h_data),
    .desc_h_valid       (desc_h_valid),
    .desc_h_ready       (aligner_desc_h_ready),
    .desc_v_data        (desc_v_data),
    .desc_v_valid       (desc_v_valid),
    .desc_v_ready       (aligner_desc_v_ready),
    .time_valid         (time_valid),
    .time_lost          (time_lost),
    .wr_index_h         (wr_index_h),
    .wr_index_v         (wr_index_v),
    .frame_count        (frame_count),
    .frame_base         (frame_base),
    .cfg_frame_len      (cfg_frame_len),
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

  // ---------------------------------------------------------------------------
  // Tap-solve array
  // ---------------------------------------------------------------------------

  xpic_solve u_solve (
    .clk               (clk_solve),
    .rst_n             (rst_core_sync_n),
    .region_on         (region_on[REGION_SOLVE]),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data),
    .pair_ready        (pair_ready),
    .bank_rd_req       (bank_rd_req),
    .bank_rd_pol       (bank_rd_pol),
    .bank_rd_index     (bank_rd_index),
    .bank_rd_ready     (bank_rd_ready),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_data      (bank_rd_data),
    .ls_en             (ls_en),
    .ls_we             (ls_we),
    .ls_wmask          (ls_wmask),
    .ls_addr           (ls_addr),
    .ls_wdata          (ls_wdata),
    .ls_rdata          (ls_rdata),
    .chol_en0          (chol_en0),
    .chol_we0          (chol_we0),
    .chol_wmask0       (chol_wmask0),
    .chol_addr0        (chol_addr0),
    .chol_wdata0       (chol_wdata0),
    .chol_rdata0       (chol_rdata0),
    .chol_en1          (chol_en1),
    .chol_addr1        (chol_addr1),
    .chol_rdata1       (chol_rdata1),
    .ls_req            (ls_req),
    .ls_write          (ls_write),
    .ls_word           (ls_word),
    .ls_wdata_apb      (ls_wdata_apb),
    .ls_done           (ls_done),
    .ls_rdata_apb      (ls_rdata_apb),
    .swap_req          (swap_req),
    .swap_ack          (swap_ack),
    .table_valid       (table_valid),
    .active_table      (active_table),
    .cfg_noise         (cfg_noise),
    .time_lost         (time_lost),
    .wr_index_h        (wr_index_h),
    .wr_index_v        (wr_index_v),
    .clear_req         (clear_req),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_data          (tap_data),
    .tap_ready         (tap_ready),
    .commit_valid      (commit_valid),
    .commit_pair       (commit_pair),
    .commit_ready      (commit_ready),
    .solve_busy        (solve_busy),
    .cnt_pairs         (cnt_pairs),
    .cnt_alone         (cnt_alone),
    .cnt_notable       (cnt_notable),
    .cnt_overrun_solve (cnt_overrun_solve)
  );

  // ---------------------------------------------------------------------------
  // Canceller filter
  // ---------------------------------------------------------------------------

  xpic_filter u_filter (
    .clk           (clk_filter),
    .rst_n         (rst_core_sync_n),
    .region_on     (region_on[REGION_FILTER]),
    .tap_valid     (tap_valid),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .tap_ready     (tap_ready),
    .commit_valid  (commit_valid),
    .commit_pair   (commit_pair),
    .commit_ready  (commit_ready),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_pol   (bank_rd_pol),
    .bank_rd_index (bank_rd_index),
    .bank_rd_ready (bank_rd_ready),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_data  (bank_rd_data),
    .flt_h_en      (flt_h_en),
    .flt_h_addr    (flt_h_addr),
    .flt_h_rdata   (flt_h_rdata),
    .flt_v_en      (flt_v_en),
    .flt_v_addr    (flt_v_addr),
    .flt_v_rdata   (flt_v_rdata),
    .time_lost     (time_lost),
    .wr_index_h    (wr_index_h),
    .wr_index_v    (wr_index_v),
    .clear_req     (clear_req),
    .flt_valid     (flt_valid),
    .flt_ready     (flt_ready),
    .flt_h_valid   (flt_h_valid),
    .flt_h_data    (flt_h_data),
    .flt_h_last    (flt_h_last),
    .flt_h_tag     (flt_h_tag),
    .flt_v_valid   (flt_v_valid),
    .flt_v_data    (flt_v_data),
    .flt_v_last    (flt_v_last),
    .flt_v_tag     (flt_v_tag),
    .filter_busy   (filter_busy),
    .cnt_overrun   (cnt_overrun)
  );

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  xpic_output u_output (
    .clk         (clk_output),
    .rst_n       (rst_core_sync_n),
    .region_on   (region_on[REGION_OUTPUT]),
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
    .sym_h_data  (sym_h_data),
    .sym_h_valid (output_sym_h_valid),
    .sym_h_last  (sym_h_last),
    .sym_h_tag   (sym_h_tag),
    .sym_v_data  (sym_v_data),
    .sym_v_valid (output_sym_v_valid),
    .sym_v_last  (sym_v_last),
    .sym_v_tag   (sym_v_tag),
    .sym_ready   (sym_ready),
    .output_busy (output_busy)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  xpic_apb u_apb (
    .pclk               (pclk),
    .rst_apb_n          (rst_apb_sync_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .apb_addr           (apb_addr),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .cfg_enable         (cfg_enable),
    .cfg_frame_len      (cfg_frame_len),
    .cfg_noise          (cfg_noise),
    .clear_req          (clear_req),
    .ls_req             (ls_req),
    .ls_write           (ls_write),
    .ls_word            (ls_word),
    .ls_wdata_apb       (ls_wdata_apb),
    .ls_done            (ls_done),
    .ls_rdata_apb       (ls_rdata_apb),
    .swap_req           (swap_req),
    .swap_ack           (swap_ack),
    .table_valid        (table_valid),
    .active_table       (active_table),
    .time_valid         (time_valid),
    .time_lost          (time_lost),
    .region_on          (region_on),
    .sts_smp_in_reset   (sts_smp_in_reset),
    .cnt_pairs          (cnt_pairs),
    .cnt_alone          (cnt_alone),
    .cnt_late           (cnt_late),
    .cnt_overrun_queued (cnt_overrun_queued),
    .cnt_overrun_solve  (cnt_overrun_solve),
    .cnt_overrun        (cnt_overrun),
    .cnt_notime         (cnt_notime),
    .cnt_badframe       (cnt_badframe),
    .cnt_notable        (cnt_notable),
    .cnt_flush          (cnt_flush),
    .cnt_fifo_overflow  (cnt_fifo_overflow)
  );

  // ---------------------------------------------------------------------------
  // Capture banks
  // ---------------------------------------------------------------------------

  xpic_sram #(.READ0(1'b0)) bank_h0 (.clk0(clk_capture), .en0(cap_h_en[0]), .we0(1'b1), .wmask0(4'hf), .addr0(cap_h_addr), .wdata0(cap_h_wdata), .rdata0(), .clk1(clk_filter), .en1(flt_h_en[0]), .addr1(flt_h_addr[0]), .rdata1(flt_h_rdata[0]));
  xpic_sram #(.READ0(1'b0)) bank_h1 (.clk0(clk_capture), .en0(cap_h_en[1]), .we0(1'b1), .wmask0(4'hf), .addr0(cap_h_addr), .wdata0(cap_h_wdata), .rdata0(), .clk1(clk_filter), .en1(flt_h_en[1]), .addr1(flt_h_addr[1]), .rdata1(flt_h_rdata[1]));
  xpic_sram #(.READ0(1'b0)) bank_h2 (.clk0(clk_capture), .en0(cap_h_en[2]), .we0(1'b1), .wmask0(4'hf), .addr0(cap_h_addr), .wdata0(cap_h_wdata), .rdata0(), .clk1(clk_filter), .en1(flt_h_en[2]), .addr1(flt_h_addr[2]), .rdata1(flt_h_rdata[2]));
  xpic_sram #(.READ0(1'b0)) bank_h3 (.clk0(clk_capture), .en0(cap_h_en[3]), .we0(1'b1), .wmask0(4'hf), .addr0(cap_h_addr), .wdata0(cap_h_wdata), .rdata0(), .clk1(clk_filter), .en1(flt_h_en[3]), .addr1(flt_h_addr[3]), .rdata1(flt_h_rdata[3]));
  xpic_sram #(.READ0(1'b0)) bank_v0 (.clk0(clk_capture), .en0(cap_v_en[0]), .we0(1'b1), .wmask0(4'hf), .addr0(cap_v_addr), .wdata0(cap_v_wdata), .rdata0(), .clk1(clk_filter), .en1(flt_v_en[0]), .addr1(flt_v_addr[0]), .rdata1(flt_v_rdata[0]));
  xpic_sram #(.READ0(1'b0)) bank_v1 (.clk0(clk_capture), .en0(cap_v_en[1]), .we0(1'b1), .wmask0(4'hf), .addr0(cap_v_addr), .wdata0(cap_v_wdata), .rdata0(), .clk1(clk_filter), .en1(flt_v_en[1]), .addr1(flt_v_addr[1]), .rdata1(flt_v_rdata[1]));
  xpic_sram #(.READ0(1'b0)) bank_v2 (.clk0(clk_capture), .en0(cap_v_en[2]), .we0(1'b1), .wmask0(4'hf), .addr0(cap_v_addr), .wdata0(cap_v_wdata), .rdata0(), .clk1(clk_filter), .en1(flt_v_en[2]), .addr1(flt_v_addr[2]), .rdata1(flt_v_rdata[2]));
  xpic_sram #(.READ0(1'b0)) bank_v3 (.clk0(clk_capture), .en0(cap_v_en[3]), .we0(1'b1), .wmask0(4'hf), .addr0(cap_v_addr), .wdata0(cap_v_wdata), .rdata0(), .clk1(clk_filter), .en1(flt_v_en[3]), .addr1(flt_v_addr[3]), .rdata1(flt_v_rdata[3]));

  // ---------------------------------------------------------------------------
  // Correction tables
  // ---------------------------------------------------------------------------

  // Port 1 of the tables is unused: its clock is tied low so it carries no clock.
  xpic_sram #(.READ1(1'b0)) ls0 (.clk0(clk_solve), .en0(ls_en[0]), .we0(ls_we[0]), .wmask0(ls_wmask), .addr0(ls_addr[0]), .wdata0(ls_wdata), .rdata0(ls_rdata[0]), .clk1(1'b0), .en1(1'b0), .addr1(9'd0), .rdata1());
  xpic_sram #(.READ1(1'b0)) ls1 (.clk0(clk_solve), .en0(ls_en[1]), .we0(ls_we[1]), .wmask0(ls_wmask), .addr0(ls_addr[1]), .wdata0(ls_wdata), .rdata0(ls_rdata[1]), .clk1(1'b0), .en1(1'b0), .addr1(9'd0), .rdata1());

  // ---------------------------------------------------------------------------
  // Cholesky banks
  // ---------------------------------------------------------------------------

  xpic_sram chol0 (.clk0(clk_solve), .en0(chol_en0[0]), .we0(chol_we0[0]), .wmask0(chol_wmask0[0]), .addr0(chol_addr0[0]), .wdata0(chol_wdata0[0]), .rdata0(chol_rdata0[0]), .clk1(clk_solve), .en1(chol_en1[0]), .addr1(chol_addr1[0]), .rdata1(chol_rdata1[0]));
  xpic_sram chol1 (.clk0(clk_solve), .en0(chol_en0[1]), .we0(chol_we0[1]), .wmask0(chol_wmask0[1]), .addr0(chol_addr0[1]), .wdata0(chol_wdata0[1]), .rdata0(chol_rdata0[1]), .clk1(clk_solve), .en1(chol_en1[1]), .addr1(chol_addr1[1]), .rdata1(chol_rdata1[1]));

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched after placement, which rewires these outputs.
  assign scan_out = 8'h00;

endmodule
