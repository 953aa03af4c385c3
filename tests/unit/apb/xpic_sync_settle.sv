// -----------------------------------------------------------------------------
// xpic_sync_settle.sv : synchronizer model with random settling time
// -----------------------------------------------------------------------------

// Stands in for the synchronizer in one testbench build. A first stage that
// samples a changing input may settle to the old value, so each change is
// taken at its first edge or one edge later, chosen at random. Two crossings
// that change together can then arrive one cycle apart.
module xpic_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic previous_q;
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= RESET_VALUE;
      stage1_q   <= RESET_VALUE;
      stage2_q   <= RESET_VALUE;
    end else begin
      previous_q <= async_in;
      stage1_q   <= $urandom_range(0, 1) == 1 ? async_in : previous_q;
      stage2_q   <= stage1_q;
    end
  end

  assign sync_out = stage2_q;

endmodule
