// -----------------------------------------------------------------------------
// xpic_filter_accumulator.sv : lane sum, accumulate, rounding and beat register
// -----------------------------------------------------------------------------

module xpic_filter_accumulator
  import xpic_pkg::*;
#(
  localparam int PRODUCT_W = SAMPLE_W + TAP_W + 1
) (
  input  logic                                     clk,
  input  logic                                     rst_n,

  // control at the issue cycle
  input  logic                                     issue,
  input  logic                                     path,
  input  logic                                     path_start,
  input  logic                                     path_end,
  input  logic                                     step_end,
  input  logic                                     h_valid,
  input  logic                                     h_last,
  input  logic                                     h_drop,
  input  logic                                     h_computed,
  input  logic                                     v_valid,
  input  logic                                     v_last,
  input  logic                                     v_drop,
  input  logic                                     v_computed,
  input  logic                                     alone,
  input  logic [13:0]                              h_id,
  input  logic [13:0]                              v_id,

  // lane products, three stages after the issue cycle
  input  logic [LANES-1:0][PRODUCT_W-1:0]          product_re,
  input  logic [LANES-1:0][PRODUCT_W-1:0]          product_im,

  output logic                                     credit,
  output logic                                     flt_valid,
  input  logic                                     flt_ready,
  output logic                                     flt_h_valid,
  output logic [2*SYMBOL_W-1:0]                    flt_h_data,
  output logic                                     flt_h_last,
  output logic [15:0]                              flt_h_tag,
  output logic                                     flt_v_valid,
  output logic [2*SYMBOL_W-1:0]                    flt_v_data,
  output logic                                     flt_v_last,
  output logic [15:0]                              flt_v_tag,
  output logic                                     busy
);

  localparam int GROUPS  = (LANES + 3) / 4;
  localparam int GROUP_W = PRODUCT_W + 2;
  localparam int ACC_W   = PRODUCT_W + 4;
  localparam int STAGES  = 5;
  localparam int QUEUE   = LANES > 8 ? 8 : 4;
  localparam int QUEUE_W = $clog2(QUEUE + 1);

  typedef struct packed {
    logic        valid;
    logic        path;
    logic        path_start;
    logic        path_end;
    logic        step_end;
    logic        h_valid;
    logic        h_last;
    logic        h_drop;
    logic        h_computed;
    logic        v_valid;
    logic        v_last;
    logic        v_drop;
    logic        v_computed;
    logic        alone;
    logic [13:0] h_id;
    logic [13:0] v_id;
  } control_t;

  typedef struct packed {
    logic                  h_valid;
    logic                  h_last;
    logic [15:0]           h_tag;
    logic [2*SYMBOL_W-1:0] h_data;
    logic                  v_valid;
    logic                  v_last;
    logic [15:0]           v_tag;
    logic [2*SYMBOL_W-1:0] v_data;
  } beat_t;

  control_t                              control_in;
  control_t [STAGES-1:0]                 control;
  control_t                              head;
  logic signed [GROUPS-1:0][GROUP_W-1:0] group_re;
  logic signed [GROUPS-1:0][GROUP_W-1:0] group_im;
  logic signed [GROUPS-1:0][GROUP_W-1:0] group_re_next;
  logic signed [GROUPS-1:0][GROUP_W-1:0] group_im_next;
  logic signed [ACC_W-1:0]               sum_re;
  logic signed [ACC_W-1:0]               sum_im;
  logic signed [ACC_W-1:0]               acc_re;
  logic signed [ACC_W-1:0]               acc_im;
  logic [SYMBOL_W-1:0]                   symbol_i;
  logic [SYMBOL_W-1:0]                   symbol_q;
  logic [2*SYMBOL_W-1:0]                 symbol;
  logic [2*SYMBOL_W-1:0]                 held_h;
  beat_t [QUEUE-1:0]                     queue;
  beat_t                                 incoming;
  logic [QUEUE_W-1:0]                    count;
  logic [QUEUE_W-1:0]                    owed;
  logic [QUEUE_W-1:0]                    owed_next;
  logic                                  push;
  logic                                  pop;

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------

  assign control_in = '{
    valid:      issue,
    path:       path,
    path_start: path_start,
    path_end:   path_end,
    step_end:   step_end,
    h_valid:    h_valid,
    h_last:     h_last,
    h_drop:     h_drop,
    h_computed: h_computed,
    v_valid:    v_valid,
    v_last:     v_last,
    v_drop:     v_drop,
    v_computed: v_computed,
    alone:      alone,
    h_id:       h_id,
    v_id:       v_id
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= {control[STAGES-2:0], control_in};
    end
  end

  assign head = control[STAGES-1];
  assign busy = head.valid || control[STAGES-2].valid || control[STAGES-3].valid
             || control[1].valid || control[0].valid;

  // ---------------------------------------------------------------------------
  // Lane sum in groups of four
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_re_next[g] = '0;
      group_im_next[g] = '0;
      for (int lane = 4 * g; lane < 4 * g + 4; lane++) begin
        if (lane < LANES) begin
          group_re_next[g] = group_re_next[g] + GROUP_W'($signed(product_re[lane]));
          group_im_next[g] = group_im_next[g] + GROUP_W'($signed(product_im[lane]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_re <= group_re_next;
    group_im <= group_im_next;
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  // The accumulator starts each output at half an output step, so the shift
  // below rounds half up.
  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum_re = sum_re + ACC_W'($signed(group_re[g]));
      sum_im = sum_im + ACC_W'($signed(group_im[g]));
    end
  end

  always_ff @(posedge clk) begin
    if (control[STAGES-2].valid) begin
      if (control[STAGES-2].path_start) begin
        acc_re <= ACC_W'(1 << (TAP_FRAC - 1)) + sum_re;
        acc_im <= ACC_W'(1 << (TAP_FRAC - 1)) + sum_im;
      end else begin
        acc_re <= acc_re + sum_re;
        acc_im <= acc_im + sum_im;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scale and saturate
  // ---------------------------------------------------------------------------

  function automatic logic [SYMBOL_W-1:0] saturate(input logic signed [ACC_W-1:0] value);
    logic [ACC_W-TAP_FRAC-SYMBOL_W:0] top;
    top = value[ACC_W-1:TAP_FRAC+SYMBOL_W-1];
    if (top == '0 || top == '1) begin
      return value[TAP_FRAC+SYMBOL_W-1:TAP_FRAC];
    end
    return value[ACC_W-1] ? {1'b1, {(SYMBOL_W-1){1'b0}}} : {1'b0, {(SYMBOL_W-1){1'b1}}};
  endfunction

  assign symbol_i = saturate(acc_re);
  assign symbol_q = saturate(acc_im);
  assign symbol   = {symbol_i, symbol_q};

  // ---------------------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------------------

  // H result held for the V result
  always_ff @(posedge clk) begin
    if (head.valid && head.path_end && !head.path) begin
      held_h <= symbol;
    end
  end

  assign push     = head.valid && head.step_end;
  assign pop      = flt_valid && flt_ready;
  assign incoming = '{
    h_valid: head.h_valid,
    h_last:  head.h_last,
    h_tag:   {head.h_drop, head.alone, head.h_id},
    h_data:  !head.h_computed ? '0 : head.v_computed ? held_h : symbol,
    v_valid: head.v_valid,
    v_last:  head.v_last,
    v_tag:   {head.v_drop, head.alone, head.v_id},
    v_data:  head.v_computed ? symbol : '0
  };

  // Entry 0 drives the output ports, and a new beat lands behind the held ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      count <= '0;
    end else begin
      count <= count + QUEUE_W'(push) - QUEUE_W'(pop);
      for (int e = 0; e < QUEUE; e++) begin
        if (push && QUEUE_W'(e) == count - QUEUE_W'(pop)) begin
          queue[e] <= incoming;
        end else if (pop) begin
          queue[e] <= e + 1 < QUEUE ? queue[(e + 1) % QUEUE] : '0;
        end
      end
    end
  end

  assign flt_valid   = count != '0;
  assign flt_h_valid = queue[0].h_valid;
  assign flt_h_data  = queue[0].h_data;
  assign flt_h_last  = queue[0].h_last;
  assign flt_h_tag   = queue[0].h_tag;
  assign flt_v_valid = queue[0].v_valid;
  assign flt_v_data  = queue[0].v_data;
  assign flt_v_last  = queue[0].v_last;
  assign flt_v_tag   = queue[0].v_tag;

  // issue credit
  // A step may start only while the queue has room for every beat already
  // issued, so the lane pipeline never stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed   <= '0;
      credit <= 1'b0;
    end else begin
      owed   <= owed_next;
      credit <= owed_next < QUEUE_W'(QUEUE);
    end
  end

  assign owed_next = owed + QUEUE_W'(issue && step_end) - QUEUE_W'(pop);

endmodule
