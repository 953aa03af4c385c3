// -----------------------------------------------------------------------------
// xpic_apb.sv : APB register unit across pclk and clk_core
// -----------------------------------------------------------------------------

module xpic_apb (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        cfg_enable,
  output logic [23:0] cfg_frame_len,
  output logic [23:0] cfg_noise,
  output logic        clear_req,

  output logic        ls_req,
  output logic        ls_write,
  output logic [8:0]  ls_word,
  output logic [31:0] ls_wdata_apb,
  input  logic        ls_done,
  input  logic [31:0] ls_rdata_apb,

  output logic        swap_req,
  input  logic        swap_ack,
  input  logic        table_valid,
  input  logic        active_table,

  input  logic        time_valid,
  input  logic        time_lost,
  input  logic [3:0]  region_on,
  input  logic        sts_smp_in_reset,

  input  logic [15:0] cnt_pairs,
  input  logic [15:0] cnt_alone,
  input  logic [15:0] cnt_late,
  input  logic [15:0] cnt_overrun_queued,
  input  logic [15:0] cnt_overrun_solve,
  input  logic [15:0] cnt_overrun,
  input  logic [15:0] cnt_notime,
  input  logic [15:0] cnt_badframe,
  input  logic [15:0] cnt_notable,
  input  logic [15:0] cnt_flush,
  input  logic [15:0] cnt_fifo_overflow
);

  // crossing between the two sides
  logic        request_toggle;
  logic [9:0]  request_word;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] response_data;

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
    .request_word   (request_word),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack_toggle     (ack_toggle),
    .response_data  (response_data)
  );

  xpic_apb_regs u_regs (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .rst_apb_n          (rst_apb_n),
    .request_toggle     (request_toggle),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .ack_toggle         (ack_toggle),
    .response_data      (response_data),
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

endmodule
