// -----------------------------------------------------------------------------
// xpic_solve_lane.sv : complex multiply-accumulate lane of the tap solver
// -----------------------------------------------------------------------------

module xpic_solve_lane (
  input  logic               clk,
  input  logic               issue,
  input  logic               first,
  input  logic               negate,
  input  logic [1:0]         mode,
  input  logic [4:0]         shift,
  input  logic [1:0]         width,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [27:0] b_re,
  input  logic signed [27:0] b_im,
  input  logic signed [51:0] init_re,
  input  logic signed [51:0] init_im,
  output logic signed [51:0] acc_re,
  output logic signed [27:0] result_re,
  output logic signed [27:0] result_im
);

  localparam logic [1:0] MODE_PLAIN  = 2'd0;
  localparam logic [1:0] MODE_CONJ_B = 2'd1;

  // ---------------------------------------------------------------------------
  // Stage 0: operand sums
  // ---------------------------------------------------------------------------

  // The product takes three real multipliers, with s = -1 for conj(a) and 1
  // otherwise:
  //   k1 = a_re (b_re + b_im)
  //   k2 = b_im (a_re + s a_im)
  //   k3 = b_re (a_re - s a_im)
  //   re = k1 - k2, im = k1 - k3
  // Both conjugate modes form conj(a) b, and a conj(b) is its conjugate, so in
  // mode CONJ_B the accumulate negates the imaginary part. Mode 3 is not
  // issued.
  logic               conjugate;
  logic               valid0_q;
  logic               first0_q;
  logic               negate0_q;
  logic               flip0_q;
  logic [4:0]         shift0_q;
  logic [1:0]         width0_q;
  logic signed [23:0] a_re_q;
  logic signed [27:0] b_re_q;
  logic signed [27:0] b_im_q;
  logic signed [28:0] b_sum_q;
  logic signed [24:0] a_plus_q;
  logic signed [24:0] a_minus_q;

  assign conjugate = (mode != MODE_PLAIN);

  always_ff @(posedge clk) begin
    valid0_q  <= issue;
    first0_q  <= first;
    negate0_q <= negate;
    flip0_q   <= (mode == MODE_CONJ_B);
    shift0_q  <= shift;
    width0_q  <= width;
    a_re_q    <= a_re;
    b_re_q    <= b_re;
    b_im_q    <= b_im;
    b_sum_q   <= 29'(b_re) + 29'(b_im);
    a_plus_q  <= 25'(a_re) + (25'(a_im) ^ {25{conjugate}}) + 25'(conjugate);
    a_minus_q <= 25'(a_re) + (25'(a_im) ^ {25{!conjugate}}) + 25'(!conjugate);
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial products, the a operands split into a high signed byte
  // and two low unsigned bytes
  // ---------------------------------------------------------------------------

  // The high byte's product of k2 and k3 can need one bit more than its
  // register holds, and that bit lands above the 52-bit sum.
  logic signed [8:0]  a_re_byte [3];
  logic signed [9:0]  a_plus_byte [3];
  logic signed [9:0]  a_minus_byte [3];
  logic signed [36:0] k1_q [3];
  logic signed [35:0] k2_q [3];
  logic signed [35:0] k3_q [3];
  logic               valid1_q;
  logic               first1_q;
  logic               negate1_q;
  logic               flip1_q;
  logic [4:0]         shift1_q;
  logic [1:0]         width1_q;

  assign a_re_byte[0]    = {1'b0, a_re_q[7:0]};
  assign a_re_byte[1]    = {1'b0, a_re_q[15:8]};
  assign a_re_byte[2]    = {a_re_q[23], a_re_q[23:16]};
  assign a_plus_byte[0]  = {2'b00, a_plus_q[7:0]};
  assign a_plus_byte[1]  = {2'b00, a_plus_q[15:8]};
  assign a_plus_byte[2]  = {a_plus_q[24], a_plus_q[24:16]};
  assign a_minus_byte[0] = {2'b00, a_minus_q[7:0]};
  assign a_minus_byte[1] = {2'b00, a_minus_q[15:8]};
  assign a_minus_byte[2] = {a_minus_q[24], a_minus_q[24:16]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      k1_q[k] <= a_re_byte[k] * b_sum_q;
      k2_q[k] <= a_plus_byte[k] * b_im_q;
      k3_q[k] <= a_minus_byte[k] * b_re_q;
    end
    valid1_q  <= valid0_q;
    first1_q  <= first0_q;
    negate1_q <= negate0_q;
    flip1_q   <= flip0_q;
    shift1_q  <= shift0_q;
    width1_q  <= width0_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: complex product
  // ---------------------------------------------------------------------------

  logic signed [51:0] term_k1 [3];
  logic signed [51:0] term_k2 [3];
  logic signed [51:0] term_k3 [3];
  logic signed [51:0] product_re;
  logic signed [51:0] product_im;
  logic signed [51:0] product_re_q;
  logic signed [51:0] product_im_q;
  logic               valid2_q;
  logic               first2_q;
  logic               negate_re2_q;
  logic               negate_im2_q;
  logic [4:0]         shift2_q;
  logic [1:0]         width2_q;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      term_k1[k] = 52'(k1_q[k]) <<< (8 * k);
      term_k2[k] = 52'(k2_q[k]) <<< (8 * k);
      term_k3[k] = 52'(k3_q[k]) <<< (8 * k);
    end
  end

  assign product_re = term_k1[0] + term_k1[1] + term_k1[2] - term_k2[0] - term_k2[1] - term_k2[2];
  assign product_im = term_k1[0] + term_k1[1] + term_k1[2] - term_k3[0] - term_k3[1] - term_k3[2];

  always_ff @(posedge clk) begin
    product_re_q <= product_re;
    product_im_q <= product_im;
    valid2_q     <= valid1_q;
    first2_q     <= first1_q;
    negate_re2_q <= negate1_q;
    negate_im2_q <= negate1_q ^ flip1_q;
    shift2_q     <= shift1_q;
    width2_q     <= width1_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: accumulate
  // ---------------------------------------------------------------------------

  // The initial value is taken in this stage, three cycles after the issue, so
  // the sequencer presents it then rather than carrying 104 bits down the
  // pipeline.
  logic signed [51:0] base_re;
  logic signed [51:0] base_im;
  logic signed [51:0] addend_re;
  logic signed [51:0] addend_im;
  logic signed [51:0] acc_im;
  logic [4:0]         shift3_q;
  logic [1:0]         width3_q;

  assign base_re   = first2_q ? init_re : acc_re;
  assign base_im   = first2_q ? init_im : acc_im;
  assign addend_re = product_re_q ^ {52{negate_re2_q}};
  assign addend_im = product_im_q ^ {52{negate_im2_q}};

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      acc_re   <= base_re + addend_re + 52'(negate_re2_q);
      acc_im   <= base_im + addend_im + 52'(negate_im2_q);
      shift3_q <= shift2_q;
      width3_q <= width2_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Result: shift and saturate
  // ---------------------------------------------------------------------------

  logic signed [51:0] shifted_re;
  logic signed [51:0] shifted_im;

  assign shifted_re = acc_re >>> shift3_q;
  assign shifted_im = acc_im >>> shift3_q;

  xpic_solve_saturate u_saturate_re (
    .value  (shifted_re),
    .width  (width3_q),
    .result (result_re)
  );

  xpic_solve_saturate u_saturate_im (
    .value  (shifted_im),
    .width  (width3_q),
    .result (result_im)
  );

endmodule
