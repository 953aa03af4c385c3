// -----------------------------------------------------------------------------
// xpic_solve_saturate.sv : clamp to a 20-bit or 16-bit signed result
// -----------------------------------------------------------------------------

module xpic_solve_saturate (
  input  logic signed [39:0] value,
  input  logic               wide,
  output logic signed [19:0] result
);

  logic over_wide;
  logic over_narrow;

  assign over_wide   = (value > 40'sd524287) | (value < -40'sd524288);
  assign over_narrow = (value > 40'sd32767) | (value < -40'sd32768);

  always_comb begin
    if (wide) begin
      if (over_wide) begin
        result = value[39] ? -20'sd524288 : 20'sd524287;
      end else begin
        result = value[19:0];
      end
    end else begin
      if (over_narrow) begin
        result = value[39] ? -20'sd32768 : 20'sd32767;
      end else begin
        result = {{4{value[15]}}, value[15:0]};
      end
    end
  end

endmodule
