// -----------------------------------------------------------------------------
// xpic_filter_lane.sv : complex multiply lane of the canceller filter
// -----------------------------------------------------------------------------

module xpic_filter_lane
  import xpic_pkg::*;
#(
  parameter  int SELECTS   = 6,
  localparam int PRODUCT_W = SAMPLE_W + TAP_W + 1
) (
  input  logic                                clk,
  input  logic [SELECTS-1:0]                  select,
  input  logic                                enable,
  input  logic [SELECTS-1:0][2*SAMPLE_W-1:0]  samples,
  input  logic [SELECTS-1:0][2*TAP_W-1:0]     taps,
  output logic signed [PRODUCT_W-1:0]         product_re,
  output logic signed [PRODUCT_W-1:0]         product_im
);

  localparam int HALF_W    = SAMPLE_W / 2;
  localparam int PARTIAL_W = HALF_W + TAP_W;

  logic [2*SAMPLE_W-1:0]         sample_chosen;
  logic [2*TAP_W-1:0]            tap_chosen;
  logic [2*SAMPLE_W-1:0]         sample_q;
  logic [2*TAP_W-1:0]            tap_q;
  logic signed [SAMPLE_W-1:0]    sample_i;
  logic signed [SAMPLE_W-1:0]    sample_q_part;
  logic signed [TAP_W-1:0]       tap_re;
  logic signed [TAP_W-1:0]       tap_im;
  logic signed [HALF_W:0]        i_low;
  logic signed [HALF_W-1:0]      i_high;
  logic signed [HALF_W:0]        q_low;
  logic signed [HALF_W-1:0]      q_high;
  logic signed [PARTIAL_W-1:0]   ire_low;
  logic signed [PARTIAL_W-1:0]   ire_high;
  logic signed [PARTIAL_W-1:0]   qim_low;
  logic signed [PARTIAL_W-1:0]   qim_high;
  logic signed [PARTIAL_W-1:0]   iim_low;
  logic signed [PARTIAL_W-1:0]   iim_high;
  logic signed [PARTIAL_W-1:0]   qre_low;
  logic signed [PARTIAL_W-1:0]   qre_high;

  // operand select
  // A masked or idle lane multiplies a zero sample, so it adds nothing to the
  // sum, and its tap register holds to save power.
  always_comb begin
    sample_chosen = '0;
    tap_chosen    = '0;
    for (int c = 0; c < SELECTS; c++) begin
      sample_chosen = sample_chosen | (samples[c] & {(2*SAMPLE_W){select[c]}});
      tap_chosen    = tap_chosen | (taps[c] & {(2*TAP_W){select[c]}});
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= enable ? sample_chosen : '0;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      tap_q <= tap_chosen;
    end
  end

  assign sample_i      = sample_q[2*SAMPLE_W-1:SAMPLE_W];
  assign sample_q_part = sample_q[SAMPLE_W-1:0];
  assign tap_re        = tap_q[2*TAP_W-1:TAP_W];
  assign tap_im        = tap_q[TAP_W-1:0];

  assign i_low  = $signed({1'b0, sample_i[HALF_W-1:0]});
  assign i_high = sample_i[SAMPLE_W-1:HALF_W];
  assign q_low  = $signed({1'b0, sample_q_part[HALF_W-1:0]});
  assign q_high = sample_q_part[SAMPLE_W-1:HALF_W];

  // half products
  // Each 12x16 multiply is split at sample bit 6 to fit one stage per half.
  always_ff @(posedge clk) begin
    ire_low  <= i_low * tap_re;
    ire_high <= i_high * tap_re;
    qim_low  <= q_low * tap_im;
    qim_high <= q_high * tap_im;
    iim_low  <= i_low * tap_im;
    iim_high <= i_high * tap_im;
    qre_low  <= q_low * tap_re;
    qre_high <= q_high * tap_re;
  end

  // complex product
  always_ff @(posedge clk) begin
    product_re <= (PRODUCT_W'(ire_high) <<< HALF_W) + PRODUCT_W'(ire_low)
                - (PRODUCT_W'(qim_high) <<< HALF_W) - PRODUCT_W'(qim_low);
    product_im <= (PRODUCT_W'(iim_high) <<< HALF_W) + PRODUCT_W'(iim_low)
                + (PRODUCT_W'(qre_high) <<< HALF_W) + PRODUCT_W'(qre_low);
  end

endmodule
