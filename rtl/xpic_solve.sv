// -----------------------------------------------------------------------------
// xpic_solve.sv : tap-solve array, correlation to filter taps
// -----------------------------------------------------------------------------

module xpic_solve
  import xpic_pkg::*;
#(
  parameter int LANE_COUNT = SOLVE_LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             region_on,

  // pair records
  input  logic             pair_valid,
  input  pair_t            pair_data,
  output logic             pair_ready,

  // sample reads through the filter
  output logic             bank_rd_req,
  output logic             bank_rd_pol,
  output logic [10:0]      bank_rd_index,
  input  logic             bank_rd_ready,
  input  logic             bank_rd_valid,
  input  logic [3:0][23:0] bank_rd_data,

  // port 0 of ls0 and ls1
  output logic [1:0]       ls_en,
  output logic [1:0]       ls_we,
  output logic [3:0]       ls_wmask,
  output logic [1:0][8:0]  ls_addr,
  output logic [31:0]      ls_wdata,
  input  logic [1:0][31:0] ls_rdata,

  // chol0 and chol1
  output logic [1:0]       chol_en0,
  output logic [1:0]       chol_we0,
  output logic [1:0][3:0]  chol_wmask0,
  output logic [1:0][8:0]  chol_addr0,
  output logic [1:0][31:0] chol_wdata0,
  input  logic [1:0][31:0] chol_rdata0,
  output logic [1:0]       chol_en1,
  output logic [1:0][8:0]  chol_addr1,
  input  logic [1:0][31:0] chol_rdata1,

  // register window onto the shadow table
  input  logic             ls_req,
  input  logic             ls_write,
  input  logic [8:0]       ls_word,
  input  logic [31:0]      ls_wdata_apb,
  output logic             ls_done,
  output logic [31:0]      ls_rdata_apb,
  input  logic             swap_req,
  output logic             swap_ack,
  output logic             table_valid,
  output logic             active_table,

  input  logic [23:0]      cfg_noise,
  input  logic             time_lost,
  input  logic [31:0]      wr_index_h,
  input  logic [31:0]      wr_index_v,
  input  logic             clear_req,

  // taps to the filter
  output logic             tap_valid,
  output logic [5:0]       tap_index,
  output logic [31:0]      tap_data,
  input  logic             tap_ready,
  output logic             commit_valid,
  output pair_t            commit_pair,
  input  logic             commit_ready,

  output logic             solve_busy,
  output logic [15:0]      cnt_pairs,
  output logic [15:0]      cnt_alone,
  output logic [15:0]      cnt_notable,
  output logic [15:0]      cnt_overrun_solve
);

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  logic                  swap_pending;
  logic                  solve_idle;
  logic                  ls_read_en;
  logic [8:0]            ls_read_addr;
  logic [31:0]           ls_read_data;
  logic                  table_busy;
  logic                  corr_start;
  logic                  corr_cancel;
  logic                  corr_paired;
  logic                  corr_alone_pol;
  logic [31:0]           corr_h_start;
  logic [31:0]           corr_v_start;
  logic                  uw_load;
  logic [2:0]            uw_load_word;
  logic [31:0]           uw_load_data;
  logic                  corr_done;
  logic                  corr_overrun;
  logic                  corr_idle;
  logic                  c_write;
  logic [3:0]            c_write_index;
  logic [19:0]           c_write_re;
  logic [19:0]           c_write_im;
  logic                  chol_port0_en;
  logic                  chol_port0_we;
  logic [8:0]            chol_port0_addr;
  logic                  seq_busy;

  // ---------------------------------------------------------------------------
  // Correction tables
  // ---------------------------------------------------------------------------

  xpic_solve_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .region_on    (region_on),
    .ls_req       (ls_req),
    .ls_write     (ls_write),
    .ls_word      (ls_word),
    .ls_wdata_apb (ls_wdata_apb),
    .ls_done      (ls_done),
    .ls_rdata_apb (ls_rdata_apb),
    .swap_req     (swap_req),
    .swap_ack     (swap_ack),
    .swap_pending (swap_pending),
    .table_valid  (table_valid),
    .active_table (active_table),
    .solve_idle   (solve_idle),
    .read_en      (ls_read_en),
    .read_addr    (ls_read_addr),
    .read_data    (ls_read_data),
    .ls_en        (ls_en),
    .ls_we        (ls_we),
    .ls_wmask     (ls_wmask),
    .ls_addr      (ls_addr),
    .ls_wdata     (ls_wdata),
    .ls_rdata     (ls_rdata),
    .busy         (table_busy)
  );

  // ---------------------------------------------------------------------------
  // Unique-word correlation
  // ---------------------------------------------------------------------------

  xpic_solve_corr u_corr (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (corr_start),
    .cancel        (corr_cancel),
    .paired        (corr_paired),
    .alone_pol     (corr_alone_pol),
    .h_start       (corr_h_start),
    .v_start       (corr_v_start),
    .uw_load       (uw_load),
    .uw_load_word  (uw_load_word),
    .uw_load_data  (uw_load_data),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_pol   (bank_rd_pol),
    .bank_rd_index (bank_rd_index),
    .bank_rd_ready (bank_rd_ready),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_data  (bank_rd_data),
    .wr_index_h    (wr_index_h),
    .wr_index_v    (wr_index_v),
    .c_write       (c_write),
    .c_write_index (c_write_index),
    .c_write_re    (c_write_re),
    .c_write_im    (c_write_im),
    .done          (corr_done),
    .overrun       (corr_overrun),
    .idle          (corr_idle)
  );

  // ---------------------------------------------------------------------------
  // Sequencer, lanes and reciprocal square root
  // ---------------------------------------------------------------------------

  xpic_solve_seq #(
    .LANE_COUNT (LANE_COUNT)
  ) u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .region_on         (region_on),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data),
    .pair_ready        (pair_ready),
    .table_valid       (table_valid),
    .swap_pending      (swap_pending),
    .solve_idle        (solve_idle),
    .ls_read_en        (ls_read_en),
    .ls_read_addr      (ls_read_addr),
    .ls_read_data      (ls_read_data),
    .corr_start        (corr_start),
    .corr_cancel       (corr_cancel),
    .corr_paired       (corr_paired),
    .corr_alone_pol    (corr_alone_pol),
    .corr_h_start      (corr_h_start),
    .corr_v_start      (corr_v_start),
    .uw_load           (uw_load),
    .uw_load_word      (uw_load_word),
    .uw_load_data      (uw_load_data),
    .corr_done         (corr_done),
    .corr_overrun      (corr_overrun),
    .corr_idle         (corr_idle),
    .c_write           (c_write),
    .c_write_index     (c_write_index),
    .c_write_re        (c_write_re),
    .c_write_im        (c_write_im),
    .chol_en0          (chol_port0_en),
    .chol_we0          (chol_port0_we),
    .chol_addr0        (chol_port0_addr),
    .chol_wdata0       (chol_wdata0),
    .chol_rdata0       (chol_rdata0),
    .chol_read         (chol_en1),
    .chol_read_addr    (chol_addr1),
    .chol_read_data    (chol_rdata1),
    .cfg_noise         (cfg_noise),
    .time_lost         (time_lost),
    .clear_req         (clear_req),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_data          (tap_data),
    .tap_ready         (tap_ready),
    .commit_valid      (commit_valid),
    .commit_pair       (commit_pair),
    .commit_ready      (commit_ready),
    .busy              (seq_busy),
    .cnt_pairs         (cnt_pairs),
    .cnt_alone         (cnt_alone),
    .cnt_notable       (cnt_notable),
    .cnt_overrun_solve (cnt_overrun_solve)
  );

  // ---------------------------------------------------------------------------
  // Cholesky bank ports
  // ---------------------------------------------------------------------------

  // Port 0 of both banks works at one address. A complex entry keeps its real
  // part in chol0 and its imaginary part in chol1, so the read ports of both
  // banks also read one address.
  assign chol_en0    = {2{chol_port0_en}};
  assign chol_we0    = {2{chol_port0_we}};
  assign chol_wmask0 = {2{4'hf}};
  assign chol_addr0  = {2{chol_port0_addr}};

  assign solve_busy = seq_busy | table_busy | ~corr_idle;

endmodule
