// -----------------------------------------------------------------------------
// window_checks.sv : assertions added to copies of the window
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Survivor 6 checks
  // ---------------------------------------------------------------------------

  // reset in the first cycle
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // The mutant moves a sample only on a shift with at_count[4] or at_count[5]
  // set. Both checks together leave no such cycle.
  always_comb begin
    shift_holds_six : assert (!shift || count >= COUNT_W'(STEP));
    level_one_hot   : assert (at_count == (PAIRS + 1)'(1) << count);
  end
