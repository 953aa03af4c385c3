// -----------------------------------------------------------------------------
// xpic_fourstate_tb.sv : control outputs known after reset, four states
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xpic_fourstate_tb;

  localparam realtime CORE_HALF    = 4.7059;
  localparam realtime SMP_HALF     = 6.5104;
  localparam realtime APB_HALF     = 10.0;
  localparam realtime RESET_TIME   = 400.0;
  localparam int      CHECK_CYCLES = 2000;

  logic        clk_core     = 1'b0;
  logic        clk_smp      = 1'b0;
  logic        pclk         = 1'b0;
  logic        rst_core_n   = 1'b0;
  logic        rst_smp_n    = 1'b0;
  logic        rst_apb_n    = 1'b0;

  logic [23:0] smp_h_data   = '0;
  logic        smp_h_valid  = 1'b0;
  logic [23:0] smp_v_data   = '0;
  logic        smp_v_valid  = 1'b0;
  logic        smp_frame    = 1'b0;
  logic [63:0] desc_h_data  = '0;
  logic        desc_h_valid = 1'b0;
  logic        desc_h_ready;
  logic [63:0] desc_v_data  = '0;
  logic        desc_v_valid = 1'b0;
  logic        desc_v_ready;
  logic [31:0] sym_h_data;
  logic        sym_h_valid;
  logic        sym_h_last;
  logic [15:0] sym_h_tag;
  logic [31:0] sym_v_data;
  logic        sym_v_valid;
  logic        sym_v_last;
  logic [15:0] sym_v_tag;
  logic        sym_ready    = 1'b1;
  logic [11:0] apb_addr     = '0;
  logic        apb_sel      = 1'b0;
  logic        apb_enable   = 1'b0;
  logic        apb_write    = 1'b0;
  logic [31:0] apb_wdata    = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [7:0]  scan_in      = '0;
  logic [7:0]  scan_out;
  logic        scan_en      = 1'b0;
  logic        scan_mode    = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(SMP_HALF)  clk_smp  = ~clk_smp;
  always #(APB_HALF)  pclk     = ~pclk;

  xpic dut (
    .clk_core     (clk_core),
    .clk_smp      (clk_smp),
    .pclk         (pclk),
    .rst_core_n   (rst_core_n),
    .rst_smp_n    (rst_smp_n),
    .rst_apb_n    (rst_apb_n),
    .smp_h_data   (smp_h_data),
    .smp_h_valid  (smp_h_valid),
    .smp_v_data   (smp_v_data),
    .smp_v_valid  (smp_v_valid),
    .smp_frame    (smp_frame),
    .desc_h_data  (desc_h_data),
    .desc_h_valid (desc_h_valid),
    .desc_h_ready (desc_h_ready),
    .desc_v_data  (desc_v_data),
    .desc_v_valid (desc_v_valid),
    .desc_v_ready (desc_v_ready),
    .sym_h_data   (sym_h_data),
    .sym_h_valid  (sym_h_valid),
    .sym_h_last   (sym_h_last),
    .sym_h_tag    (sym_h_tag),
    .sym_v_data   (sym_v_data),
    .sym_v_valid  (sym_v_valid),
    .sym_v_last   (sym_v_last),
    .sym_v_tag    (sym_v_tag),
    .sym_ready    (sym_ready),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  int unknown_count = 0;
  int failures      = 0;
  bit checking      = 1'b0;

  task automatic check_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown_count < 20) $error("%s unknown at %0.3f ns", name, $realtime);
      unknown_count++;
    end
  endtask

  // Both edges of clk_core are checked: the gated regions launch on its rising
  // edge and the SRAM data arrives after its falling edge.
  always @(clk_core) begin
    if (checking) begin
      check_known("desc_h_ready", {7'h0, desc_h_ready});
      check_known("desc_v_ready", {7'h0, desc_v_ready});
      check_known("sym_h_valid",  {7'h0, sym_h_valid});
      check_known("sym_h_last",   {7'h0, sym_h_last});
      check_known("sym_v_valid",  {7'h0, sym_v_valid});
      check_known("sym_v_last",   {7'h0, sym_v_last});
      check_known("apb_ready",    {7'h0, apb_ready});
      check_known("apb_slverr",   {7'h0, apb_slverr});
      check_known("scan_out",     scan_out);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Checks start once every reset has been held for the specification's
  // minimum length, and run through the release and the idle block after it.
  initial begin
    int wait_cycles;

    #(RESET_TIME);
    checking = 1'b1;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_apb_n  = 1'b1;
    repeat (CHECK_CYCLES / 2) @(posedge clk_core);

    // one register read, so the APB handshake runs in four states too
    @(posedge pclk);
    #1;
    apb_addr = 12'h000;
    apb_sel  = 1'b1;
    @(posedge pclk);
    #1;
    apb_enable  = 1'b1;
    wait_cycles = 0;
    while (apb_ready !== 1'b1 && wait_cycles < 100) begin
      @(posedge pclk);
      #1;
      wait_cycles++;
    end
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0 || apb_rdata !== 32'h5850_4943) begin
      $error("APB read of ID: ready %b, slverr %b, data 0x%08h", apb_ready, apb_slverr, apb_rdata);
      failures++;
    end
    @(posedge pclk);
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;

    repeat (CHECK_CYCLES / 2) @(posedge clk_core);
    checking = 1'b0;
    if (unknown_count == 0 && failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d unknown control outputs, %0d other failures", unknown_count, failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
