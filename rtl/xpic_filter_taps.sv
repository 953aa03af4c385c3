// -----------------------------------------------------------------------------
// xpic_filter_taps.sv : shadow and active tap sets of the filter
// -----------------------------------------------------------------------------

module xpic_filter_taps
  import xpic_pkg::*;
(
  input  logic                         clk,
  input  logic                         write,
  input  logic [5:0]                   index,
  input  logic [2*TAP_W-1:0]           data,
  input  logic                         swap,
  output logic [TAPS-1:0][2*TAP_W-1:0] taps
);

  logic [TAPS-1:0][2*TAP_W-1:0] shadow;

  // serial load of the next pair's taps
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (write && index == 6'(t)) begin
        shadow[t] <= data;
      end
    end
  end

  // activation at the pair boundary
  always_ff @(posedge clk) begin
    if (swap) begin
      taps <= shadow;
    end
  end

endmodule
