// -----------------------------------------------------------------------------
// xpic_scan_tb.sv : pattern flush through the eight scan chains
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xpic_scan_tb;

  localparam int      CHAINS      = 8;
  localparam realtime TEST_HALF   = 20.0;
  localparam int      STRETCH     = 96;
  localparam int      ZERO_START  = 160;
  localparam int      ONE_START   = ZERO_START + STRETCH;
  localparam int      SEARCH      = 16;

  logic        test_clock = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        desc_h_ready;
  logic        desc_v_ready;
  logic [31:0] sym_h_data;
  logic        sym_h_valid;
  logic        sym_h_last;
  logic [15:0] sym_h_tag;
  logic [31:0] sym_v_data;
  logic        sym_v_valid;
  logic        sym_v_last;
  logic [15:0] sym_v_tag;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------

  // The tester's clock drives all three clock ports, the resets are held
  // inactive and every functional input rests at 0.
  xpic dut (
    .clk_core     (test_clock),
    .clk_smp      (test_clock),
    .pclk         (test_clock),
    .rst_core_n   (1'b1),
    .rst_smp_n    (1'b1),
    .rst_apb_n    (1'b1),
    .smp_h_data   (24'd0),
    .smp_h_valid  (1'b0),
    .smp_v_data   (24'd0),
    .smp_v_valid  (1'b0),
    .smp_frame    (1'b0),
    .desc_h_data  (64'd0),
    .desc_h_valid (1'b0),
    .desc_h_ready (desc_h_ready),
    .desc_v_data  (64'd0),
    .desc_v_valid (1'b0),
    .desc_v_ready (desc_v_ready),
    .sym_h_data   (sym_h_data),
    .sym_h_valid  (sym_h_valid),
    .sym_h_last   (sym_h_last),
    .sym_h_tag    (sym_h_tag),
    .sym_v_data   (sym_v_data),
    .sym_v_valid  (sym_v_valid),
    .sym_v_last   (sym_v_last),
    .sym_v_tag    (sym_v_tag),
    .sym_ready    (1'b0),
    .apb_addr     (12'd0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    (32'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(TEST_HALF) test_clock = ~test_clock;

  // ---------------------------------------------------------------------------
  // Chain lengths from the trace
  // ---------------------------------------------------------------------------

  int cycles;
  int length   [CHAINS];
  int inverted [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN FAIL: no +cycles");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        $fatal(1, "SCAN FAIL: no +inverted%0d", chain);
      end
      if (length[chain] < 1 || cycles < length[chain] + ONE_START + STRETCH + SEARCH) begin
        $fatal(1, "SCAN FAIL: chain %0d of %0d cells does not fit %0d cycles", chain, length[chain], cycles);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Each chain gets its own 31-bit maximal-length sequence, broken by a run of
  // zeros and a run of ones, so that a stuck cell, a shortened chain and two
  // chains crossed all change the output.
  logic [30:0] lfsr [CHAINS];

  function automatic logic pattern_bit(int index, logic random);
    if (index >= ZERO_START && index < ONE_START) begin
      return 1'b0;
    end
    if (index >= ONE_START && index < ONE_START + STRETCH) begin
      return 1'b1;
    end
    return random;
  endfunction

  logic driven   [CHAINS][$];
  logic received [CHAINS][$];

  // Scan inputs change and outputs are read at the falling edge, half a cycle
  // away from the rising edge at which the chains shift.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h2545F491 ^ (31'h0123457 * (chain + 1));
    end
    @(negedge test_clock);
    for (int index = 0; index < cycles; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        driven[chain].push_back(pattern_bit(index, lfsr[chain][30]));
        scan_in[chain] = driven[chain][index];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      @(negedge test_clock);
    end
    check();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  function automatic int mismatches(int chain, int delay, output int first);
    int count = 0;
    first = -1;
    for (int index = delay; index < cycles; index++) begin
      if (received[chain][index] !== (driven[chain][index - delay] ^ inverted[chain][0])) begin
        if (first < 0) begin
          first = index - delay;
        end
        count++;
      end
    end
    return count;
  endfunction

  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int errors;
      errors = mismatches(chain, length[chain], first);
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d cells, %0d bits compared, no mismatch",
                 chain, length[chain], cycles - length[chain]);
        continue;
      end
      failed++;
      $display("SCAN FAIL chain %0d: %0d cells, %0d of %0d bits differ, first at bit %0d",
               chain, length[chain], errors, cycles - length[chain], first);

      // Delay at which the pattern does come out, near the expected length
      for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
        int other;
        if (delay < 1 || delay == length[chain]) begin
          continue;
        end
        if (mismatches(chain, delay, other) == 0) begin
          $display("SCAN FAIL chain %0d: the pattern comes out after %0d cycles, not %0d",
                   chain, delay, length[chain]);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
