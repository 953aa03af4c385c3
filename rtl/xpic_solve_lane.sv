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
  input  logic               wide,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [19:0] b_re,
  input  logic signed [19:0] b_im,
  input  logic signed [39:0] init_re,
  input  logic signed [39:0] init_im,
  output logic signed [39:0] acc_re,
  output logic signed [19:0] result_re,
  output logic signed [19:0] result_im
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
  logic               wide0_q;
  logic signed [15:0] a_re_q;
  logic signed [15:0] a_im_q;
  logic signed [19:0] b_re_q;
  logic signed [19:0] b_im_q;

  always_ff @(posedge clk) begin
    valid0_q  <= issue;
    first0_q  <= first;
    negate0_q <= negate;
    mode0_q   <= mode;
    shift0_q  <= shift;
    wide0_q   <= wide;
    a_re_q    <= a_re;
    a_im_q    <= a_im;
    b_re_q    <= b_re;
    b_im_q    <= b_im;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial products, a split into high signed and low unsigned bytes
  // ---------------------------------------------------------------------------

  logic signed [7:0]  a_re_hi;
  logic signed [8:0]  a_re_lo;
  logic signed [7:0]  a_im_hi;
  logic signed [8:0]  a_im_lo;
  logic signed [27:0] rr_hi_q;
  logic signed [28:0] rr_lo_q;
  logic signed [27:0] ii_hi_q;
  logic signed [28:0] ii_lo_q;
  logic signed [27:0] ri_hi_q;
  logic signed [28:0] ri_lo_q;
  logic signed [27:0] ir_hi_q;
  logic signed [28:0] ir_lo_q;
  logic               valid1_q;
  logic               first1_q;
  logic               negate1_q;
  logic [1:0]         mode1_q;
  logic [4:0]         shift1_q;
  logic               wide1_q;

  assign a_re_hi = a_re_q[15:8];
  assign a_re_lo = {1'b0, a_re_q[7:0]};
  assign a_im_hi = a_im_q[15:8];
  assign a_im_lo = {1'b0, a_im_q[7:0]};

  always_ff @(posedge clk) begin
    rr_hi_q   <= a_re_hi * b_re_q;
    rr_lo_q   <= a_re_lo * b_re_q;
    ii_hi_q   <= a_im_hi * b_im_q;
    ii_lo_q   <= a_im_lo * b_im_q;
    ri_hi_q   <= a_re_hi * b_im_q;
    ri_lo_q   <= a_re_lo * b_im_q;
    ir_hi_q   <= a_im_hi * b_re_q;
    ir_lo_q   <= a_im_lo * b_re_q;
    valid1_q  <= valid0_q;
    first1_q  <= first0_q;
    negate1_q <= negate0_q;
    mode1_q   <= mode0_q;
    shift1_q  <= shift0_q;
    wide1_q   <= wide0_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: complex product
  // ---------------------------------------------------------------------------

  // The conjugate modes only flip the signs of cross products, so each part is
  // one sum of four partial products with a conditional inversion.
  logic               flip_ii;
  logic               flip_ri;
  logic               flip_ir;
  logic [36:0]        flip_one;
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;
  logic signed [36:0] product_re_q;
  logic signed [36:0] product_im_q;
  logic               valid2_q;
  logic               first2_q;
  logic               negate2_q;
  logic [4:0]         shift2_q;
  logic               wide2_q;

  assign flip_ii = (mode1_q == MODE_PLAIN);
  assign flip_ri = (mode1_q == MODE_CONJ_B);
  assign flip_ir = (mode1_q == MODE_CONJ_A);

  assign flip_one   = {35'd0, flip_ii, 1'b0};
  assign product_re = (37'(rr_hi_q) <<< 8) + 37'(rr_lo_q) + ((37'(ii_hi_q) <<< 8) ^ {37{flip_ii}}) + (37'(ii_lo_q) ^ {37{flip_ii}}) + flip_one;
  assign product_im = ((37'(ir_hi_q) <<< 8) ^ {37{flip_ir}}) + (37'(ir_lo_q) ^ {37{flip_ir}}) + ((37'(ri_hi_q) <<< 8) ^ {37{flip_ri}}) + (37'(ri_lo_q) ^ {37{flip_ri}}) + {35'd0, flip_ir | flip_ri, 1'b0};

  always_ff @(posedge clk) begin
    product_re_q <= product_re;
    product_im_q <= product_im;
    valid2_q     <= valid1_q;
    first2_q     <= first1_q;
    negate2_q    <= negate1_q;
    shift2_q     <= shift1_q;
    wide2_q      <= wide1_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: accumulate
  // ---------------------------------------------------------------------------

  // The initial value is taken in this stage, three cycles after the issue, so
  // the sequencer presents it then rather than carrying 80 bits down the pipeline.
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] addend_re;
  logic signed [39:0] addend_im;
  logic signed [39:0] acc_im;
  logic [4:0]         shift3_q;
  logic               wide3_q;

  assign base_re   = first2_q ? init_re : acc_re;
  assign base_im   = first2_q ? init_im : acc_im;
  assign addend_re = 40'(product_re_q) ^ {40{negate2_q}};
  assign addend_im = 40'(product_im_q) ^ {40{negate2_q}};

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      acc_re   <= base_re + addend_re + 40'(negate2_q);
      acc_im   <= base_im + addend_im + 40'(negate2_q);
      shift3_q <= shift2_q;
      wide3_q  <= wide2_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Result: shift and saturate
  // ---------------------------------------------------------------------------

  logic signed [39:0] shifted_re;
  logic signed [39:0] shifted_im;

  assign shifted_re = acc_re >>> shift3_q;
  assign shifted_im = acc_im >>> shift3_q;

  xpic_solve_saturate u_saturate_re (
    .value  (shifted_re),
    .wide   (wide3_q),
    .result (result_re)
  );

  xpic_solve_saturate u_saturate_im (
    .value  (shifted_im),
    .wide   (wide3_q),
    .result (result_im)
  );

endmodule
