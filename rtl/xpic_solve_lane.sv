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
  localparam logic [1:0] MODE_CONJ_A = 2'd2;

  // ---------------------------------------------------------------------------
  // Stage 0: operand registers
  // ---------------------------------------------------------------------------

  logic               valid0_q;
  logic               first0_q;
  logic               negate0_q;
  logic [1:0]         mode0_q;
  logic [4:0]         shift0_q;
  logic [1:0]         width0_q;
  logic signed [23:0] a_re_q;
  logic signed [23:0] a_im_q;
  logic signed [27:0] b_re_q;
  logic signed [27:0] b_im_q;

  always_ff @(posedge clk) begin
    valid0_q  <= issue;
    first0_q  <= first;
    negate0_q <= negate;
    mode0_q   <= mode;
    shift0_q  <= shift;
    width0_q  <= width;
    a_re_q    <= a_re;
    a_im_q    <= a_im;
    b_re_q    <= b_re;
    b_im_q    <= b_im;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial products, a split into a high signed byte and two low
  // unsigned bytes
  // ---------------------------------------------------------------------------

  logic signed [8:0]  a_re_byte [3];
  logic signed [8:0]  a_im_byte [3];
  logic signed [36:0] rr_q [3];
  logic signed [36:0] ii_q [3];
  logic signed [36:0] ri_q [3];
  logic signed [36:0] ir_q [3];
  logic               valid1_q;
  logic               first1_q;
  logic               negate1_q;
  logic [1:0]         mode1_q;
  logic [4:0]         shift1_q;
  logic [1:0]         width1_q;

  assign a_re_byte[0] = {1'b0, a_re_q[7:0]};
  assign a_re_byte[1] = {1'b0, a_re_q[15:8]};
  assign a_re_byte[2] = {a_re_q[23], a_re_q[23:16]};
  assign a_im_byte[0] = {1'b0, a_im_q[7:0]};
  assign a_im_byte[1] = {1'b0, a_im_q[15:8]};
  assign a_im_byte[2] = {a_im_q[23], a_im_q[23:16]};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      rr_q[k] <= a_re_byte[k] * b_re_q;
      ii_q[k] <= a_im_byte[k] * b_im_q;
      ri_q[k] <= a_re_byte[k] * b_im_q;
      ir_q[k] <= a_im_byte[k] * b_re_q;
    end
    valid1_q  <= valid0_q;
    first1_q  <= first0_q;
    negate1_q <= negate0_q;
    mode1_q   <= mode0_q;
    shift1_q  <= shift0_q;
    width1_q  <= width0_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: complex product
  // ---------------------------------------------------------------------------

  // The conjugate modes only flip the signs of cross products, so each part is
  // one sum of six partial products with a conditional inversion, and the
  // three inverted terms need 3 added back.
  logic               flip_ii;
  logic               flip_ri;
  logic               flip_ir;
  logic signed [51:0] term_rr [3];
  logic signed [51:0] term_ii [3];
  logic signed [51:0] term_ri [3];
  logic signed [51:0] term_ir [3];
  logic signed [51:0] product_re;
  logic signed [51:0] product_im;
  logic signed [51:0] product_re_q;
  logic signed [51:0] product_im_q;
  logic               valid2_q;
  logic               first2_q;
  logic               negate2_q;
  logic [4:0]         shift2_q;
  logic [1:0]         width2_q;

  assign flip_ii = (mode1_q == MODE_PLAIN);
  assign flip_ri = (mode1_q == MODE_CONJ_B);
  assign flip_ir = (mode1_q == MODE_CONJ_A);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      term_rr[k] = 52'(rr_q[k]) <<< (8 * k);
      term_ii[k] = (52'(ii_q[k]) <<< (8 * k)) ^ {52{flip_ii}};
      term_ri[k] = (52'(ri_q[k]) <<< (8 * k)) ^ {52{flip_ri}};
      term_ir[k] = (52'(ir_q[k]) <<< (8 * k)) ^ {52{flip_ir}};
    end
  end

  assign product_re = term_rr[0] + term_rr[1] + term_rr[2] + term_ii[0] + term_ii[1] + term_ii[2] + {50'd0, {2{flip_ii}}};
  assign product_im = term_ir[0] + term_ir[1] + term_ir[2] + term_ri[0] + term_ri[1] + term_ri[2] + {50'd0, {2{flip_ir | flip_ri}}};

  always_ff @(posedge clk) begin
    product_re_q <= product_re;
    product_im_q <= product_im;
    valid2_q     <= valid1_q;
    first2_q     <= first1_q;
    negate2_q    <= negate1_q;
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
  assign addend_re = product_re_q ^ {52{negate2_q}};
  assign addend_im = product_im_q ^ {52{negate2_q}};

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      acc_re   <= base_re + addend_re + 52'(negate2_q);
      acc_im   <= base_im + addend_im + 52'(negate2_q);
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
