// -----------------------------------------------------------------------------
// xpic_solve_saturate.sv : clamp to a 28, 24 or 16-bit signed result
// -----------------------------------------------------------------------------

module xpic_solve_saturate (
  input  logic signed [51:0] value,
  input  logic [1:0]         width,
  output logic signed [27:0] result
);

  localparam logic [1:0] WIDTH_16 = 2'd0;
  localparam logic [1:0] WIDTH_24 = 2'd1;

  logic over_28;
  logic over_24;
  logic over_16;

  assign over_28 = (value > 52'sd134217727) | (value < -52'sd134217728);
  assign over_24 = (value > 52'sd8388607) | (value < -52'sd8388608);
  assign over_16 = (value > 52'sd32767) | (value < -52'sd32768);

  always_comb begin
    if (width == WIDTH_16) begin
      if (over_16) begin
        result = value[51] ? -28'sd32768 : 28'sd32767;
      end else begin
        result = 28'(signed'(value[15:0]));
      end
    end else if (width == WIDTH_24) begin
      if (over_24) begin
        result = value[51] ? -28'sd8388608 : 28'sd8388607;
      end else begin
        result = 28'(signed'(value[23:0]));
      end
    end else begin
      if (over_28) begin
        result = value[51] ? -28'sd134217728 : 28'sd134217727;
      end else begin
        result = value[27:0];
      end
    end
  end

endmodule
