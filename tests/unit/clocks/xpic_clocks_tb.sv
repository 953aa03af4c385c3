// -----------------------------------------------------------------------------
// xpic_clocks_tb.sv : unit testbench of the clock and reset unit
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xpic_clocks_tb;

  localparam realtime CORE_HALF = 4.7059;
  localparam realtime SMP_HALF  = 6.5104;
  localparam realtime APB_HALF  = 10.0;

  logic       clk_core    = 1'b0;
  logic       clk_smp     = 1'b0;
  logic       pclk        = 1'b0;
  logic       rst_core_n  = 1'b0;
  logic       rst_smp_n   = 1'b0;
  logic       rst_apb_n   = 1'b0;
  logic       scan_en     = 1'b0;
  logic       scan_mode   = 1'b0;
  logic [3:0] region_wake = 4'h0;
  logic [3:0] region_on;
  logic [3:0] region_clk;
  logic       rst_core_sync_n;
  logic       rst_smp_sync_n;
  logic       rst_apb_sync_n;

  int errors = 0;
  int core_edges = 0;
  int region_edges [4] = '{default: 0};

  xpic_clocks dut (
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
    .clk_capture     (region_clk[0]),
    .clk_solve       (region_clk[1]),
    .clk_filter      (region_clk[2]),
    .clk_output      (region_clk[3]),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_smp_sync_n  (rst_smp_sync_n),
    .rst_apb_sync_n  (rst_apb_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Clocks and edge counters
  // ---------------------------------------------------------------------------

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(SMP_HALF)  clk_smp  = ~clk_smp;
  always #(APB_HALF)  pclk     = ~pclk;

  always @(posedge clk_core) core_edges++;

  for (genvar r = 0; r < 4; r++) begin : g_count
    always @(posedge region_clk[r]) region_edges[r]++;
  end

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic fail(input string what);
    $display("BENCH FAIL at %0t: %s", $realtime, what);
    errors++;
  endtask

  // wait for an edge, then step off it so inputs change away from the edge
  task automatic core_step(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // number of regional edges during the next core edges
  task automatic region_burst(input int count, output int seen [4]);
    int previous [4];
    previous = region_edges;
    core_step(count);
    for (int r = 0; r < 4; r++) seen[r] = region_edges[r] - previous[r];
  endtask

  // ---------------------------------------------------------------------------
  // Reset synchronizer release
  // ---------------------------------------------------------------------------

  // The synchronized reset must rise exactly at the second edge of its clock
  // after the raw reset is released, and the raw reset must assert it at once.
  task automatic check_release(input string name, input int which);
    int edges;
    logic out;
    edges = 0;
    case (which)
      0: begin @(negedge clk_core); rst_core_n = 1'b1; end
      1: begin @(negedge clk_smp);  rst_smp_n  = 1'b1; end
      default: begin @(negedge pclk); rst_apb_n = 1'b1; end
    endcase
    for (int i = 1; i <= 3; i++) begin
      case (which)
        0: @(posedge clk_core);
        1: @(posedge clk_smp);
        default: @(posedge pclk);
      endcase
      #0.1;
      out = which == 0 ? rst_core_sync_n : which == 1 ? rst_smp_sync_n : rst_apb_sync_n;
      if (i < 2 && out !== 1'b0) fail($sformatf("%s released at edge %0d", name, i));
      if (i >= 2 && out !== 1'b1) fail($sformatf("%s still in reset at edge %0d", name, i));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int seen [4];
    int previous;

    // resets held: synchronized outputs low, gates open
    #100;
    if (rst_core_sync_n !== 1'b0 || rst_smp_sync_n !== 1'b0 || rst_apb_sync_n !== 1'b0)
      fail("synchronized resets not asserted");
    if (region_on !== 4'hf) fail("region enables not set by reset");
    region_burst(4, seen);
    foreach (seen[r]) if (seen[r] != 4) fail($sformatf("region %0d does not clock in reset", r));

    // release on the second edge of each domain's own clock
    check_release("rst_core_sync_n", 0);
    check_release("rst_smp_sync_n", 1);
    check_release("rst_apb_sync_n", 2);

    // scan_mode bypass: raw resets go straight through
    @(posedge clk_core);
    #1;
    scan_mode = 1'b1;
    #1;
    if (rst_core_sync_n !== 1'b1 || rst_smp_sync_n !== 1'b1 || rst_apb_sync_n !== 1'b1)
      fail("scan_mode bypass with resets inactive");
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_apb_n  = 1'b0;
    #1;
    if (rst_core_sync_n !== 1'b0 || rst_smp_sync_n !== 1'b0 || rst_apb_sync_n !== 1'b0)
      fail("scan_mode bypass with resets asserted");
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_apb_n  = 1'b1;
    #1;
    if (rst_core_sync_n !== 1'b1 || rst_smp_sync_n !== 1'b1 || rst_apb_sync_n !== 1'b1)
      fail("scan_mode bypass does not follow the raw release");
    @(posedge clk_core);
    #1;
    scan_mode = 1'b0;
    core_step(4);
    if (rst_core_sync_n !== 1'b1) fail("core reset not released after scan_mode");

    // each region alone: first regional edge two core edges after the wake
    for (int r = 0; r < 4; r++) begin
      core_step(2);
      region_wake[r] = 1'b1;
      previous = region_edges[r];
      core_step(1);
      if (region_on[r] !== 1'b1) fail($sformatf("region %0d enable not set after one edge", r));
      if (region_edges[r] != previous) fail($sformatf("region %0d clocked at the first edge", r));
      core_step(1);
      if (region_edges[r] != previous + 1) fail($sformatf("region %0d did not clock at the second edge", r));
      region_burst(5, seen);
      foreach (seen[q]) begin
        if (q == r && seen[q] != 5) fail($sformatf("region %0d gave %0d of 5 edges", q, seen[q]));
        if (q != r && seen[q] != 0) fail($sformatf("region %0d clocked while region %0d woke", q, r));
      end

      // wake falls: one more regional edge, then closed
      region_wake[r] = 1'b0;
      previous = region_edges[r];
      core_step(1);
      if (region_on[r] !== 1'b0) fail($sformatf("region %0d enable not cleared", r));
      if (region_edges[r] != previous + 1) fail($sformatf("region %0d missed its edge after the wake fell", r));
      region_burst(5, seen);
      if (seen[r] != 0) fail($sformatf("region %0d still clocks with its wake low", r));
    end

    // scan_en opens every gate with all enables low
    @(posedge clk_core);
    #1;
    scan_en = 1'b1;
    core_step(1);
    region_burst(6, seen);
    foreach (seen[r]) if (seen[r] != 6) fail($sformatf("scan_en: region %0d gave %0d of 6 edges", r, seen[r]));
    scan_en = 1'b0;
    core_step(1);
    region_burst(4, seen);
    foreach (seen[r]) if (seen[r] != 0) fail($sformatf("region %0d clocks after scan_en fell", r));

    // core reset opens the gates at once
    region_wake = 4'h0;
    core_step(3);
    rst_core_n = 1'b0;
    #0.5;
    if (region_on !== 4'hf) fail("core reset does not set the enables at once");
    region_burst(3, seen);
    foreach (seen[r]) if (seen[r] != 3) fail($sformatf("region %0d does not clock in core reset", r));
    region_wake = 4'h0;
    rst_core_n  = 1'b1;
    core_step(4);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
