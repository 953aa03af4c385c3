// -----------------------------------------------------------------------------
// lane_tb.sv : unit testbench of the solve lane against plain arithmetic
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lane_tb;

  localparam logic [1:0] MODE_PLAIN  = 2'd0;
  localparam logic [1:0] MODE_CONJ_B = 2'd1;
  localparam logic [1:0] MODE_CONJ_A = 2'd2;

  // the lane takes the initial value this many cycles after the issue
  localparam int INIT_DELAY = 3;

  typedef struct packed {
    logic               issue;
    logic               first;
    logic               negate;
    logic [1:0]         mode;
    logic [4:0]         shift;
    logic [1:0]         width;
    logic signed [23:0] a_re;
    logic signed [23:0] a_im;
    logic signed [27:0] b_re;
    logic signed [27:0] b_im;
    logic signed [51:0] init_re;
    logic signed [51:0] init_im;
  } issue_t;

  logic               clk = 1'b0;
  logic               issue;
  logic               first;
  logic               negate;
  logic [1:0]         mode;
  logic [4:0]         shift;
  logic [1:0]         width;
  logic signed [23:0] a_re;
  logic signed [23:0] a_im;
  logic signed [27:0] b_re;
  logic signed [27:0] b_im;
  logic signed [51:0] init_re;
  logic signed [51:0] init_im;
  logic signed [51:0] acc_re;
  logic signed [27:0] result_re;
  logic signed [27:0] result_im;

  always #5 clk = ~clk;

  xpic_solve_lane u_lane (
    .clk       (clk),
    .issue     (issue),
    .first     (first),
    .negate    (negate),
    .mode      (mode),
    .shift     (shift),
    .width     (width),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .init_re   (init_re),
    .init_im   (init_im),
    .acc_re    (acc_re),
    .result_re (result_re),
    .result_im (result_im)
  );

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------

  bit self_test;

  function automatic longint wrap52(input longint value);
    return (value <<< 12) >>> 12;
  endfunction

  function automatic longint clamp(input longint value, input logic [1:0] width);
    longint limit;
    limit = (width == 2'd0) ? 64'sd32768 : (width == 2'd1) ? 64'sd8388608 : 64'sd134217728;
    if (value > limit - 1) begin
      return limit - 1;
    end
    if (value < -limit) begin
      return -limit;
    end
    return value;
  endfunction

  // The self-test takes a conj(b) as a b, which the comparison must catch.
  task automatic product(input issue_t op, output longint re, output longint im);
    longint ar;
    longint ai;
    longint br;
    longint bi;
    ar = longint'(op.a_re);
    ai = longint'(op.a_im);
    br = longint'(op.b_re);
    bi = longint'(op.b_im);
    case (op.mode)
      MODE_CONJ_B: begin
        re = ar * br + ai * bi;
        im = ai * br - ar * bi;
        if (self_test) begin
          im = -im;
        end
      end
      MODE_CONJ_A: begin
        re = ar * br + ai * bi;
        im = ar * bi - ai * br;
      end
      default: begin
        re = ar * br - ai * bi;
        im = ar * bi + ai * br;
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // About a third of the operands are extreme values.
  function automatic logic [63:0] operand(input int bits);
    logic [63:0] value;
    value = {$urandom, $urandom};
    case ($urandom_range(0, 15))
      0: value = '0;
      1: value = '1;
      2: value = 64'(1) << (bits - 1);
      3: value = (64'(1) << (bits - 1)) - 1;
      4: value = (64'(1) << (bits - 1)) + 1;
      5: value = 64'(1);
      6: value = value & ((64'(1) << $urandom_range(0, bits - 1)) - 1);
      7: value = ~(value & ((64'(1) << $urandom_range(0, bits - 1)) - 1));
      default: ;
    endcase
    return value;
  endfunction

  // The sequencer never issues mode 3.
  function automatic issue_t random_issue();
    issue_t op;
    op.issue   = ($urandom_range(0, 7) != 0);
    op.first   = ($urandom_range(0, 3) == 0);
    op.negate  = 1'($urandom);
    op.mode    = 2'($urandom_range(0, 2));
    op.shift   = 5'($urandom);
    op.width   = 2'($urandom);
    op.a_re    = 24'(operand(24));
    op.a_im    = 24'(operand(24));
    op.b_re    = 28'(operand(28));
    op.b_im    = 28'(operand(28));
    op.init_re = 52'(operand(52));
    op.init_im = 52'(operand(52));
    return op;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  issue_t queue [$];
  issue_t op;
  issue_t taken;
  longint cycles;
  longint errors = 0;
  longint checks [3] = '{default: 0};
  longint ref_re;
  longint ref_im;
  longint product_re;
  longint product_im;
  logic   known = 1'b0;
  logic [4:0] ref_shift;
  logic [1:0] ref_width;

  initial begin
    self_test = $test$plusargs("self_test");
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000000;
    end

    for (int k = 0; k < INIT_DELAY; k++) begin
      op = random_issue();
      op.issue = 1'b0;
      queue.push_back(op);
    end

    for (longint c = 0; c < cycles; c++) begin
      @(negedge clk);
      op = random_issue();
      queue.push_back(op);
      taken = queue.pop_front();
      issue   = op.issue;
      first   = op.first;
      negate  = op.negate;
      mode    = op.mode;
      shift   = op.shift;
      width   = op.width;
      a_re    = op.a_re;
      a_im    = op.a_im;
      b_re    = op.b_re;
      b_im    = op.b_im;
      init_re = taken.init_re;
      init_im = taken.init_im;

      @(posedge clk);
      #1;

      // reference accumulate of the issue taken in this edge
      if (taken.issue) begin
        product(taken, product_re, product_im);
        if (taken.negate) begin
          product_re = -product_re;
          product_im = -product_im;
        end
        if (taken.first) begin
          ref_re = longint'(taken.init_re) + product_re;
          ref_im = longint'(taken.init_im) + product_im;
          known  = 1'b1;
        end else begin
          ref_re = ref_re + product_re;
          ref_im = ref_im + product_im;
        end
        ref_re    = wrap52(ref_re);
        ref_im    = wrap52(ref_im);
        ref_shift = taken.shift;
        ref_width = taken.width;
      end

      // compare
      if (known && taken.issue) begin
        checks[taken.mode]++;
        if (longint'(acc_re) != ref_re || longint'(u_lane.acc_im) != ref_im ||
            longint'(result_re) != clamp(ref_re >>> ref_shift, ref_width) ||
            longint'(result_im) != clamp(ref_im >>> ref_shift, ref_width)) begin
          errors++;
          if (errors <= 10) begin
            $display("MISS cycle %0d mode %0d: acc %h %h, expected %h %h", c, taken.mode,
                     acc_re, u_lane.acc_im, 52'(ref_re), 52'(ref_im));
          end
        end
      end
    end

    $display("checks by mode: plain %0d, conj(b) %0d, conj(a) %0d; errors %0d",
             checks[0], checks[1], checks[2], errors);
    if (errors == 0 && checks[0] > 0 && checks[1] > 0 && checks[2] > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
