// -----------------------------------------------------------------------------
// xpic_solve_seq.sv : sequencer and datapath of the tap solver
// -----------------------------------------------------------------------------

module xpic_solve_seq
  import xpic_pkg::*;
#(
  parameter int LANE_COUNT = SOLVE_LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   region_on,

  // pair records
  input  logic                   pair_valid,
  input  pair_t                  pair_data,
  output logic                   pair_ready,

  // correction tables
  input  logic                   table_valid,
  input  logic                   swap_pending,
  output logic                   solve_idle,
  output logic                   ls_read_en,
  output logic [8:0]             ls_read_addr,
  input  logic [31:0]            ls_read_data,

  // correlation
  output logic                   corr_start,
  output logic                   corr_cancel,
  output logic                   corr_paired,
  output logic                   corr_alone_pol,
  output logic [31:0]            corr_h_start,
  output logic [31:0]            corr_v_start,
  output logic                   uw_load,
  output logic [2:0]             uw_load_word,
  output logic [31:0]            uw_load_data,
  input  logic                   corr_done,
  input  logic                   corr_overrun,
  input  logic                   corr_idle,
  input  logic                   c_write,
  input  logic [3:0]             c_write_index,
  input  logic [19:0]            c_write_re,
  input  logic [19:0]            c_write_im,

  // Cholesky banks, port 0 at the same address in both banks
  output logic                   chol_en0,
  output logic                   chol_we0,
  output logic [8:0]             chol_addr0,
  output logic [1:0][31:0]       chol_wdata0,
  input  logic [1:0][31:0]       chol_rdata0,
  output logic [1:0]             chol_read,
  output logic [1:0][8:0]        chol_read_addr,
  input  logic [1:0][31:0]       chol_read_data,

  input  logic [23:0]            cfg_noise,
  input  logic                   time_lost,
  input  logic                   clear_req,

  // taps and commit
  output logic                   tap_valid,
  output logic [5:0]             tap_index,
  output logic [31:0]            tap_data,
  input  logic                   tap_ready,
  output logic                   commit_valid,
  output pair_t                  commit_pair,
  input  logic                   commit_ready,

  output logic                   busy,
  output logic [15:0]            cnt_pairs,
  output logic [15:0]            cnt_alone,
  output logic [15:0]            cnt_notable,
  output logic [15:0]            cnt_overrun_solve
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // Issue to first dependent issue is LAT cycles: operand register, two
  // multiply stages, accumulate, then the result is written at the end of the
  // fourth cycle after the issue.
  localparam int L        = LANE_COUNT;
  localparam int LAT      = 5;
  localparam int F_SOPS   = 9;
  localparam int F_AOPS   = 28;
  localparam int F_UOPS   = 42;
  localparam int B_UOPS   = 14;
  localparam int RSQRT    = 8;
  localparam int ROW      = 8;
  localparam int L_READS  = 7;

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int a_op(int r, int c);
    return r * (r - 1) / 2 + c - 1;
  endfunction

  function automatic int a_row(int o);
    int row;
    row = 0;
    for (int r = 1; r <= 7; r++) begin
      for (int c = 1; c <= r; c++) begin
        if (a_op(r, c) == o) begin
          row = r;
        end
      end
    end
    return row;
  endfunction

  function automatic int a_col(int o);
    int col;
    col = 0;
    for (int r = 1; r <= 7; r++) begin
      for (int c = 1; c <= r; c++) begin
        if (a_op(r, c) == o) begin
          col = c;
        end
      end
    end
    return col;
  endfunction

  function automatic int a_index(int r, int c);
    return r * (r + 1) / 2 + c;
  endfunction

  function automatic int a_dest(int o);
    return a_index(a_row(o) - 1, a_col(o) - 1);
  endfunction

  // flat vectors so that every simulator takes the tables as parameters
  localparam logic [6*F_AOPS-1:0] A_DEST = {
    6'(a_dest(27)), 6'(a_dest(26)), 6'(a_dest(25)), 6'(a_dest(24)), 6'(a_dest(23)), 6'(a_dest(22)), 6'(a_dest(21)),
    6'(a_dest(20)), 6'(a_dest(19)), 6'(a_dest(18)), 6'(a_dest(17)), 6'(a_dest(16)), 6'(a_dest(15)), 6'(a_dest(14)),
    6'(a_dest(13)), 6'(a_dest(12)), 6'(a_dest(11)), 6'(a_dest(10)), 6'(a_dest(9)),  6'(a_dest(8)),  6'(a_dest(7)),
    6'(a_dest(6)),  6'(a_dest(5)),  6'(a_dest(4)),  6'(a_dest(3)),  6'(a_dest(2)),  6'(a_dest(1)),  6'(a_dest(0))
  };

  localparam int F_USTART = max2(LAT, ceil_div(F_SOPS, L));
  localparam int F_WRITE  = ceil_div(F_SOPS, L) + LAT - 1;

  function automatic int f_uissue(int o);
    return F_USTART + o / L;
  endfunction

  function automatic int f_consume(int c);
    return (c == 0) ? (6 / L) : (f_uissue(a_op(7, c)) + 3);
  endfunction

  // bank read cycle of entry k of the new window row, one a cycle, once the
  // old entry has been read. The entry reaches the window four cycles after
  // its read, which can be in the next step, before that step reads it.
  function automatic int f_row_read(int k);
    int x;
    x = -1;
    for (int i = 0; i <= k; i++) begin
      x = max2(x + 1, f_consume(i) - 3);
    end
    return x;
  endfunction

  // Factor step period: the pivot chain, lane occupancy, the port slots and
  // every read of a window entry after its write in the step before.
  function automatic int f_period();
    int t;
    t = F_USTART + LAT - 1 + RSQRT;
    t = max2(t, F_USTART + ceil_div(F_UOPS, L));
    t = max2(t, f_uissue(F_UOPS - 1));
    t = max2(t, f_row_read(ROW - 1) + 1);
    for (int k = 0; k < ROW; k++) begin
      t = max2(t, f_row_read(k) + 4 - f_consume(k));
    end
    t = max2(t, F_WRITE + 9);
    for (int r = 1; r <= 6; r++) begin
      t = max2(t, f_uissue(a_op(r + 1, 1)) + LAT - (r - 1) / L);
    end
    for (int b = 0; b < 2; b++) begin
      t = max2(t, f_uissue(F_AOPS + 7 * b) + LAT - (7 + b) / L);
      for (int c = 1; c <= 6; c++) begin
        t = max2(t, f_uissue(F_AOPS + 7 * b + c) + LAT - f_uissue(F_AOPS + 7 * b + c - 1) - 3);
      end
    end
    for (int r = 1; r <= 6; r++) begin
      for (int c = 1; c <= r; c++) begin
        t = max2(t, f_uissue(a_op(r + 1, c + 1)) + LAT - f_uissue(a_op(r, c)) - 3);
      end
    end
    return t;
  endfunction

  localparam int F_PERIOD = f_period();

  // The right-hand side entering the window is written once the last border
  // update has read the old entry, which can be in the first cycles of the
  // next step.
  localparam int BORDER_AT    = f_uissue(F_UOPS - 1) + 3;
  localparam int BORDER_DELAY = max2(0, BORDER_AT - (F_PERIOD - 1));
  localparam logic [6*ROW-1:0] ROW_READ = {
    6'(f_row_read(7)), 6'(f_row_read(6)), 6'(f_row_read(5)), 6'(f_row_read(4)),
    6'(f_row_read(3)), 6'(f_row_read(2)), 6'(f_row_read(1)), 6'(f_row_read(0))
  };

  // From three lanes on, a substitution step reads its factor row and the
  // next pivot on both ports, two a cycle. Two lanes are slower than one
  // port, so they keep to port 1 and save its second read path.
  localparam bit B_PORT0 = (L > 2);
  localparam int B_INV_READ = B_PORT0 ? L_READS / 2 : L_READS;

  function automatic int b_read(int t);
    return B_PORT0 ? (t - 1) / 2 : t - 1;
  endfunction

  // Factor entry t is in its register four cycles after its read, for its
  // first update.
  function automatic int b_start();
    int t;
    t = LAT;
    for (int e = 1; e <= L_READS; e++) begin
      t = max2(t, b_read(e) + 4 - (2 * e - 2) / L);
    end
    return t;
  endfunction

  localparam int B_USTART = b_start();

  function automatic int b_uissue(int o);
    return B_USTART + o / L;
  endfunction

  // The solution entries enter the border once its last update has read the
  // old entry. The second is read on port 0, which is free of tap writes
  // after cycle LAT + 1, or else on port 1 after the first.
  localparam int B_YREAD0 = max2(B_INV_READ + 1, b_uissue(B_UOPS - 2));
  localparam int B_YREAD1 = B_PORT0 ? max2(max2(B_INV_READ + 1, LAT + 2), b_uissue(B_UOPS - 1))
                                    : max2(B_YREAD0 + 1, b_uissue(B_UOPS - 1));

  // substitution step period
  function automatic int b_period();
    int t;
    t = B_INV_READ + 5;
    t = max2(t, b_uissue(1) + LAT);
    t = max2(t, B_USTART + ceil_div(B_UOPS, L));
    t = max2(t, max2(B_YREAD0, B_YREAD1) + 1);
    for (int o = 0; o + 2 < B_UOPS; o++) begin
      t = max2(t, b_uissue(o + 2) + LAT - b_uissue(o) - 3);
    end
    return t;
  endfunction

  localparam int B_PERIOD = b_period();

  // ---------------------------------------------------------------------------
  // Memory map of the Cholesky banks
  // ---------------------------------------------------------------------------

  localparam logic [8:0] PAT_BASE = 9'd0;
  localparam logic [8:0] L_BASE   = 9'd32;
  localparam logic [8:0] INV_BASE = 9'd224;
  localparam logic [8:0] Y_BASE   = 9'd256;
  localparam logic [8:0] TAP_BASE = 9'd320;
  localparam logic [8:0] C_BASE   = 9'd368;

  // ---------------------------------------------------------------------------
  // Lane control values
  // ---------------------------------------------------------------------------

  localparam logic [1:0] MODE_PLAIN  = 2'd0;
  localparam logic [1:0] MODE_CONJ_B = 2'd1;
  localparam logic [1:0] MODE_CONJ_A = 2'd2;

  localparam logic [1:0] SCH_NONE   = 2'd0;
  localparam logic [1:0] SCH_FACTOR = 2'd1;
  localparam logic [1:0] SCH_BACK   = 2'd2;

  localparam logic [1:0] TERM_LS    = 2'd0;
  localparam logic [1:0] TERM_DIAG  = 2'd1;
  localparam logic [1:0] TERM_BAND  = 2'd2;

  localparam logic [2:0] READ_ROW   = 3'd0;
  localparam logic [2:0] READ_L     = 3'd1;
  localparam logic [2:0] READ_INV   = 3'd2;
  localparam logic [2:0] READ_Y     = 3'd3;
  localparam logic [2:0] READ_TAP   = 3'd4;
  localparam logic [2:0] READ_C     = 3'd5;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_UW,
    ST_CORR,
    ST_LS,
    ST_RDIAG,
    ST_RFORM,
    ST_FACTOR,
    ST_BACK,
    ST_TAPS,
    ST_COMMIT,
    ST_DRAIN
  } state_t;

  state_t      state_q;
  pair_t       pair_q;
  logic        paired_q;
  logic        aligned_q;
  logic        odd_q;
  logic        alone_pol_q;
  logic        system_q;
  logic [4:0]  size_q;
  logic [4:0]  sh_q;
  logic [51:0] maxdiag_q;
  logic [5:0]  count_q;
  logic [5:0]  cyc_q;
  logic [5:0]  step_q;
  logic [3:0]  drain_q;

  logic        accept;
  logic        active;
  logic        pre;
  logic [8:0]  base_h;
  logic [8:0]  base_v;

  assign active     = (state_q != ST_IDLE) & (state_q != ST_DRAIN);
  assign pair_ready = region_on & (state_q == ST_IDLE) & ~swap_pending & corr_idle & ~time_lost;
  assign accept     = pair_valid & pair_ready;
  assign solve_idle = (state_q == ST_IDLE) & corr_idle;
  assign base_h     = {pair_q.h_uw, 7'd0};
  assign base_v     = {pair_q.v_uw, 7'd0};
  assign pre        = step_q < 6'd8;

  assign corr_paired    = paired_q;
  assign corr_alone_pol = alone_pol_q;
  assign corr_h_start   = pair_q.h_start;
  assign corr_v_start   = pair_q.v_start;
  assign corr_cancel    = (state_q == ST_DRAIN);

  // ---------------------------------------------------------------------------
  // Channel estimates and window registers
  // ---------------------------------------------------------------------------

  logic signed [15:0] h_re_q [2][2][4];
  logic signed [15:0] h_im_q [2][2][4];
  logic signed [27:0] win_re_q [36];
  logic signed [27:0] win_im_q [36];
  logic signed [27:0] border_re_q [2][8];
  logic signed [27:0] border_im_q [2][8];
  logic signed [23:0] l_re_q [8];
  logic signed [23:0] l_im_q [8];
  logic signed [23:0] sres_re_q [2];
  logic signed [23:0] sres_im_q [2];
  logic [22:0]        inv_m_q;
  logic [3:0]         inv_e_q;
  logic [22:0]        inv_next_m_q;
  logic [3:0]         inv_next_e_q;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic               lane_issue  [L];
  logic               lane_first  [L];
  logic               lane_negate [L];
  logic [1:0]         lane_mode   [L];
  logic [4:0]         lane_shift  [L];
  logic [1:0]         lane_width  [L];
  logic signed [23:0] lane_a_re   [L];
  logic signed [23:0] lane_a_im   [L];
  logic signed [27:0] lane_b_re   [L];
  logic signed [27:0] lane_b_im   [L];
  logic signed [51:0] lane_init_re [L];
  logic signed [51:0] lane_init_im [L];
  logic signed [51:0] lane_acc_re [L];
  logic signed [27:0] lane_result_re [L];
  logic signed [27:0] lane_result_im [L];

  for (genvar lane = 0; lane < L; lane++) begin : g_lane
    xpic_solve_lane u_lane (
      .clk       (clk),
      .issue     (lane_issue[lane]),
      .first     (lane_first[lane]),
      .negate    (lane_negate[lane]),
      .mode      (lane_mode[lane]),
      .shift     (lane_shift[lane]),
      .width     (lane_width[lane]),
      .a_re      (lane_a_re[lane]),
      .a_im      (lane_a_im[lane]),
      .b_re      (lane_b_re[lane]),
      .b_im      (lane_b_im[lane]),
      .init_re   (lane_init_re[lane]),
      .init_im   (lane_init_im[lane]),
      .acc_re    (lane_acc_re[lane]),
      .result_re (lane_result_re[lane]),
      .result_im (lane_result_im[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Reciprocal square root
  // ---------------------------------------------------------------------------

  logic               rsqrt_start;
  logic               rsqrt_select;
  logic signed [27:0] pivot_value;
  logic [26:0]        pivot_floor;
  logic [22:0]        rsqrt_mantissa;
  logic [3:0]         rsqrt_exponent;

  xpic_rsqrt u_rsqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (rsqrt_start),
    .select   (rsqrt_select),
    .value    (pivot_value),
    .floor    (pivot_floor),
    .mantissa (rsqrt_mantissa),
    .exponent (rsqrt_exponent)
  );

  // ---------------------------------------------------------------------------
  // Schedule delay lines
  // ---------------------------------------------------------------------------

  logic [1:0] sched;
  logic [1:0] sched_d [1:4];
  logic [5:0] cyc_d   [1:4];
  logic [5:0] step_d  [1:4];

  assign sched = (state_q == ST_FACTOR) ? SCH_FACTOR : (state_q == ST_BACK) ? SCH_BACK : SCH_NONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 1; d <= 4; d++) begin
        sched_d[d] <= SCH_NONE;
        cyc_d[d]   <= '0;
        step_d[d]  <= '0;
      end
    end else begin
      sched_d[1] <= sched;
      cyc_d[1]   <= cyc_q;
      step_d[1]  <= step_q;
      for (int d = 2; d <= 4; d++) begin
        sched_d[d] <= sched_d[d - 1];
        cyc_d[d]   <= cyc_d[d - 1];
        step_d[d]  <= step_d[d - 1];
      end
    end
  end

  logic       border_load;
  logic [4:0] border_step;

  if (BORDER_DELAY == 0) begin : g_border_now
    assign border_load = (sched == SCH_FACTOR) & (cyc_q == 6'(BORDER_AT));
    assign border_step = 5'(step_q);
  end else begin : g_border_late
    assign border_load = (sched_d[BORDER_DELAY] == SCH_FACTOR) & (cyc_d[BORDER_DELAY] == 6'(BORDER_AT - BORDER_DELAY));
    assign border_step = 5'(step_d[BORDER_DELAY]);
  end

  // ---------------------------------------------------------------------------
  // System plan
  // ---------------------------------------------------------------------------

  logic       rhs_two;
  logic [1:0] rhs_pol;
  logic [1:0] parity;
  logic [4:0] last_step;

  assign rhs_two    = paired_q & ~odd_q;
  assign rhs_pol[0] = paired_q ? (odd_q ? system_q : 1'b0) : alone_pol_q;
  assign rhs_pol[1] = 1'b1;
  assign parity[0]  = odd_q & system_q;
  assign parity[1]  = odd_q & ~system_q;
  assign last_step  = size_q + 5'd7;

  // ---------------------------------------------------------------------------
  // Table reads: unique words and LS coefficients
  // ---------------------------------------------------------------------------

  logic [6:0] ls_terms;
  logic       ls_issue;
  logic [2:0] uw_pipe_q;
  logic [2:0] uw_word_q [3];
  logic [2:0] ls_pipe_q;
  logic [5:0] ls_term_q [3];

  assign ls_terms = aligned_q ? 7'd64 : (paired_q ? 7'd32 : 7'd16);
  assign ls_issue = (state_q == ST_LS) & (7'(count_q) < ls_terms) & ~(count_q == 6'd0 & drain_q != 4'd0);

  always_comb begin
    ls_read_en   = 1'b0;
    ls_read_addr = '0;
    if (state_q == ST_UW && count_q < 6'd8) begin
      ls_read_en   = 1'b1;
      ls_read_addr = count_q[2] ? (base_v + 9'd100 + 9'(count_q[1:0])) : (base_h + 9'd96 + 9'(count_q[1:0]));
    end else if (ls_issue) begin
      ls_read_en = 1'b1;
      if (aligned_q) begin
        ls_read_addr = base_h + 9'(count_q);
      end else if (paired_q) begin
        ls_read_addr = (count_q[4] ? base_v : base_h) + 9'd64 + 9'(count_q[4:0]);
      end else begin
        ls_read_addr = (alone_pol_q ? base_v : base_h) + 9'd64 + {4'd0, alone_pol_q, 4'd0} + 9'(count_q[3:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uw_pipe_q <= '0;
      ls_pipe_q <= '0;
    end else begin
      uw_pipe_q <= {uw_pipe_q[1:0], (state_q == ST_UW) & (count_q < 6'd8)};
      ls_pipe_q <= {ls_pipe_q[1:0], ls_issue};
    end
  end

  always_ff @(posedge clk) begin
    uw_word_q[0] <= count_q[2:0];
    uw_word_q[1] <= uw_word_q[0];
    uw_word_q[2] <= uw_word_q[1];
    ls_term_q[0] <= count_q;
    ls_term_q[1] <= ls_term_q[0];
    ls_term_q[2] <= ls_term_q[1];
  end

  assign uw_load      = uw_pipe_q[2];
  assign uw_load_word = uw_word_q[2];
  assign uw_load_data = ls_read_data;

  // LS term fields at the lane issue
  logic [5:0] ls_term;
  logic [2:0] ls_row;
  logic [2:0] ls_col;
  logic       ls_word;
  logic       ls_first;
  logic       ls_last;
  logic [2:0] ls_c_index;
  logic [1:0] ls_pol;

  assign ls_term  = ls_term_q[2];
  assign ls_row   = aligned_q ? ls_term[5:3] : {1'b0, ls_term[3:2]};
  assign ls_col   = aligned_q ? ls_term[2:0] : {1'b0, ls_term[1:0]};
  assign ls_word  = paired_q ? ls_term[4] : alone_pol_q;
  assign ls_first = (ls_col == 3'd0);
  assign ls_pol   = paired_q ? 2'b10 : {2{alone_pol_q}};

  // correlation index of the term being read
  assign ls_c_index = aligned_q ? count_q[2:0] : {paired_q ? count_q[4] : alone_pol_q, count_q[1:0]};
  assign ls_last  = aligned_q ? (ls_col == 3'd7) : (ls_col == 3'd3);

  // ---------------------------------------------------------------------------
  // Band pattern terms: R[i][i - delta] for i mod 4 (pair) or i mod 2 (alone)
  // ---------------------------------------------------------------------------

  // Lane 0 forms pattern rows 0 and 1 of a pair and lane 1 rows 2 and 3; alone,
  // lane 0 forms row 0 and lane 1 row 1.
  logic       rho_q;
  logic [2:0] delta_q;
  logic       src_q;
  logic       kk_q;
  logic       band_issue;
  logic       band_end;
  logic       rho_last;
  logic [2:0] delta_last;
  logic       src_last;
  logic       band_source;

  logic [1:0]        band_rho [2];
  logic              band_q1 [2];
  logic              band_q2 [2];
  logic [3:0]        band_t1 [2];
  logic [3:0]        band_t2 [2];
  logic [1:0]        band_tau1 [2];
  logic signed [4:0] band_tau2 [2];
  logic [4:0]        band_i2 [2];

  assign band_issue  = ((state_q == ST_RDIAG) | (state_q == ST_RFORM)) & (drain_q == 4'd0);
  assign rho_last    = paired_q;
  assign delta_last  = (state_q == ST_RFORM) ? 3'd7 : 3'd0;
  assign src_last    = paired_q;
  assign band_end    = kk_q & (src_q == src_last) & (delta_q == delta_last) & (rho_q == rho_last);
  assign band_source = paired_q ? src_q : alone_pol_q;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      band_rho[lane]  = paired_q ? {1'(lane), rho_q} : {1'b0, 1'(lane)};
      band_i2[lane]   = {3'd2, band_rho[lane]} - {2'd0, delta_q};
      band_q1[lane]   = paired_q ? band_rho[lane][0] : alone_pol_q;
      band_q2[lane]   = paired_q ? band_i2[lane][0] : alone_pol_q;
      band_t1[lane]   = paired_q ? {3'd2, band_rho[lane][1]} : {3'd4, band_rho[lane][0]};
      band_t2[lane]   = paired_q ? band_i2[lane][4:1] : band_i2[lane][3:0];
      band_tau1[lane] = {kk_q, band_t1[lane][0] ^ parity[band_source]};
      band_tau2[lane] = 5'(signed'({3'd0, band_tau1[lane]})) + 5'(signed'({1'b0, band_t2[lane]})) - 5'(signed'({1'b0, band_t1[lane]}));
    end
  end

  // ---------------------------------------------------------------------------
  // Term pipeline for LS and band terms (lanes 0 and 1)
  // ---------------------------------------------------------------------------

  logic       term_issue;
  logic       term_last;
  logic [5:0] term_dest;
  logic [3:0] term_valid_q;
  logic [3:0] term_last_q;
  logic [3:0] term_diag_q;
  logic [1:0] term_kind_q [4];
  logic [5:0] term_dest_q [4];
  logic [1:0] term_kind;

  assign term_issue = ls_pipe_q[2] | band_issue;
  assign term_kind  = ls_pipe_q[2] ? TERM_LS : ((state_q == ST_RDIAG) ? TERM_DIAG : TERM_BAND);
  assign term_last  = ls_pipe_q[2] ? ls_last : (kk_q & (~paired_q | src_q));
  assign term_dest  = ls_pipe_q[2] ? (aligned_q ? {3'd0, ls_row} : {3'd0, ls_word, ls_row[1:0]}) : {2'b0, rho_q, delta_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= '0;
    end else begin
      term_valid_q <= {term_valid_q[2:0], term_issue};
    end
  end

  always_ff @(posedge clk) begin
    term_last_q[0] <= term_last;
    term_diag_q[0] <= (delta_q == 3'd0);
    term_kind_q[0] <= term_kind;
    term_dest_q[0] <= term_dest;
    for (int s = 1; s < 4; s++) begin
      term_last_q[s] <= term_last_q[s - 1];
      term_diag_q[s] <= term_diag_q[s - 1];
      term_kind_q[s] <= term_kind_q[s - 1];
      term_dest_q[s] <= term_dest_q[s - 1];
    end
  end

  // pattern row formed by lane 0, and by lane 1 one cycle later
  function automatic logic [1:0] band_row0(input logic rho);
    return paired_q ? {1'b0, rho} : 2'd0;
  endfunction

  logic               pattern_hold_q;
  logic [8:0]         pattern_addr_q;
  logic signed [27:0] pattern_re_q;
  logic signed [27:0] pattern_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_hold_q <= 1'b0;
    end else begin
      pattern_hold_q <= term_valid_q[3] & term_last_q[3] & (term_kind_q[3] == TERM_BAND);
    end
  end

  always_ff @(posedge clk) begin
    pattern_addr_q <= PAT_BASE + {4'd0, paired_q ? {1'b1, term_dest_q[3][3]} : 2'd1, term_dest_q[3][2:0]};
    pattern_re_q   <= lane_result_re[1];
    pattern_im_q   <= lane_result_im[1];
  end

  // ---------------------------------------------------------------------------
  // Lane issue
  // ---------------------------------------------------------------------------

  localparam logic [1:0] WIDTH_16 = 2'd0;
  localparam logic [1:0] WIDTH_24 = 2'd1;
  localparam logic [1:0] WIDTH_28 = 2'd2;

  // updates back to the window (Q1.26) and solution (Q5.18) formats
  localparam logic [4:0] UPDATE_SHIFT = 5'd20;
  localparam logic [4:0] BORDER_SHIFT = 5'd19;
  localparam logic [4:0] BACK_SHIFT   = 5'd23;

  // The next pivot's update runs in lane 0 with the window's shift, so its
  // value is taken from the accumulator by that fixed shift, without the
  // lane's variable shifter.
  xpic_solve_saturate u_pivot_saturate (
    .value  (lane_acc_re[0] >>> UPDATE_SHIFT),
    .width  (WIDTH_28),
    .result (pivot_value)
  );

  // scales to the factor (Q0.23), forward substitution (Q1.22) and solution
  // formats
  logic [4:0] factor_scale_shift;
  logic [4:0] border_scale_shift;
  logic [4:0] back_scale_shift;

  // In the factorization the pivot comes straight from the reciprocal square
  // root, whose output holds until its next start, after the scale issues.
  logic [22:0] inv_m;
  logic [3:0]  inv_e;

  assign inv_m              = (state_q == ST_FACTOR) ? (pre ? 23'd0 : rsqrt_mantissa) : inv_m_q;
  assign inv_e              = (state_q == ST_FACTOR) ? rsqrt_exponent : inv_e_q;
  assign factor_scale_shift = 5'd26 - 5'(inv_e);
  assign border_scale_shift = 5'd27 - 5'(inv_e);
  assign back_scale_shift   = 5'd23 - 5'(inv_e);

  always_comb begin
    for (int lane = 0; lane < L; lane++) begin
      lane_issue[lane]  = 1'b0;
      lane_first[lane]  = 1'b1;
      lane_negate[lane] = 1'b0;
      lane_mode[lane]   = MODE_PLAIN;
      lane_shift[lane]  = '0;
      lane_width[lane]  = WIDTH_16;
      lane_a_re[lane]   = '0;
      lane_a_im[lane]   = '0;
      lane_b_re[lane]   = '0;
      lane_b_im[lane]   = '0;
    end

    // LS correction: lane p takes receive polarization p
    if (ls_pipe_q[2]) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_issue[lane] = (lane == 0) | paired_q;
        lane_first[lane] = ls_first;
        lane_shift[lane] = 5'd17;
        lane_a_re[lane]  = 24'(signed'(ls_read_data[31:16]));
        lane_a_im[lane]  = 24'(signed'(ls_read_data[15:0]));
        lane_b_re[lane]  = (lane == 0) ? chol_read_data[0][27:0] : chol_rdata0[0][27:0];
        lane_b_im[lane]  = (lane == 0) ? chol_read_data[1][27:0] : chol_rdata0[1][27:0];
      end
    end

    // band pattern: h[q1][source][tau1] * conj(h[q2][source][tau2])
    if (band_issue) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_issue[lane] = 1'b1;
        lane_first[lane] = ~kk_q & (~paired_q | ~src_q);
        lane_mode[lane]  = MODE_CONJ_B;
        lane_shift[lane] = (state_q == ST_RDIAG) ? 5'd0 : sh_q;
        lane_width[lane] = WIDTH_28;
        if (band_tau2[lane] >= 5'sd0) begin
          lane_a_re[lane] = 24'(h_re_q[band_q1[lane]][band_source][band_tau1[lane]]);
          lane_a_im[lane] = 24'(h_im_q[band_q1[lane]][band_source][band_tau1[lane]]);
        end
        lane_b_re[lane] = 28'(h_re_q[band_q2[lane]][band_source][band_tau2[lane][1:0]]);
        lane_b_im[lane] = 28'(h_im_q[band_q2[lane]][band_source][band_tau2[lane][1:0]]);
      end
    end

    // factorization step
    if (state_q == ST_FACTOR) begin
      for (int o = 0; o < F_SOPS; o++) begin
        if (cyc_q == 6'(o / L)) begin
          lane_issue[o % L] = 1'b1;
          lane_shift[o % L] = (o < 7) ? factor_scale_shift : border_scale_shift;
          lane_width[o % L] = WIDTH_24;
          lane_a_re[o % L]  = 24'(inv_m);
          if (o < 7) begin
            lane_b_re[o % L] = win_re_q[a_index(o + 1, 0)];
            lane_b_im[o % L] = win_im_q[a_index(o + 1, 0)];
          end else begin
            lane_b_re[o % L] = border_re_q[o - 7][0];
            lane_b_im[o % L] = border_im_q[o - 7][0];
          end
        end
      end
      for (int o = 0; o < F_UOPS; o++) begin
        if (cyc_q == 6'(f_uissue(o))) begin
          lane_issue[o % L]  = 1'b1;
          lane_negate[o % L] = 1'b1;
          lane_shift[o % L]  = (o < F_AOPS) ? UPDATE_SHIFT : BORDER_SHIFT;
          lane_width[o % L]  = WIDTH_28;
          if (o < F_AOPS) begin
            lane_mode[o % L] = MODE_CONJ_B;
            lane_a_re[o % L] = l_re_q[a_row(o)];
            lane_a_im[o % L] = l_im_q[a_row(o)];
            lane_b_re[o % L] = 28'(l_re_q[a_col(o)]);
            lane_b_im[o % L] = 28'(l_im_q[a_col(o)]);
          end else begin
            lane_a_re[o % L] = l_re_q[(o - F_AOPS) % 7 + 1];
            lane_a_im[o % L] = l_im_q[(o - F_AOPS) % 7 + 1];
            lane_b_re[o % L] = 28'(sres_re_q[(o - F_AOPS) / 7]);
            lane_b_im[o % L] = 28'(sres_im_q[(o - F_AOPS) / 7]);
          end
        end
      end
    end

    // back substitution step
    if (state_q == ST_BACK) begin
      if (cyc_q == 6'd0) begin
        for (int b = 0; b < 2; b++) begin
          lane_issue[b] = 1'b1;
          lane_shift[b] = back_scale_shift;
          lane_width[b] = WIDTH_24;
          lane_a_re[b]  = 24'(inv_m);
          lane_b_re[b]  = border_re_q[b][0];
          lane_b_im[b]  = border_im_q[b][0];
        end
      end
      for (int o = 0; o < B_UOPS; o++) begin
        if (cyc_q == 6'(b_uissue(o))) begin
          lane_issue[o % L]  = 1'b1;
          lane_negate[o % L] = 1'b1;
          lane_mode[o % L]   = MODE_CONJ_A;
          lane_shift[o % L]  = BACK_SHIFT;
          lane_width[o % L]  = WIDTH_24;
          lane_a_re[o % L]   = l_re_q[o / 2 + 1];
          lane_a_im[o % L]   = l_im_q[o / 2 + 1];
          lane_b_re[o % L]   = 28'(sres_re_q[o % 2]);
          lane_b_im[o % L]   = 28'(sres_im_q[o % 2]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane initial values, three cycles after the issue
  // ---------------------------------------------------------------------------

  function automatic logic signed [51:0] half(input logic [4:0] shift);
    return (shift == 5'd0) ? 52'sd0 : (52'sd1 <<< (shift - 5'd1));
  endfunction

  // NOISE is in units of 2^-6 LSB squared, the band in units of 2^-8.
  logic [23:0]        noise_q;
  logic signed [51:0] noise_init;
  logic [27:0]        floor_shifted;

  assign noise_init = 52'(noise_q) <<< 2;

  // Every pivot of the regularized band is at least the normalized noise, so
  // a pivot that rounding leaves below it is taken at it.
  assign floor_shifted = 28'((noise_init + half(sh_q)) >>> sh_q);
  assign pivot_floor   = (floor_shifted == 28'd0) ? 27'd1 : floor_shifted[26:0];

  always_comb begin
    for (int lane = 0; lane < L; lane++) begin
      lane_init_re[lane] = '0;
      lane_init_im[lane] = '0;
    end

    if (term_valid_q[2]) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (term_kind_q[2] == TERM_LS) begin
          lane_init_re[lane] = half(5'd17);
          lane_init_im[lane] = half(5'd17);
        end else begin
          lane_init_re[lane] = ((term_kind_q[2] == TERM_BAND) ? half(sh_q) : 52'sd0) + (term_diag_q[2] ? noise_init : 52'sd0);
          lane_init_im[lane] = (term_kind_q[2] == TERM_BAND) ? half(sh_q) : 52'sd0;
        end
      end
    end

    if (sched_d[3] == SCH_FACTOR) begin
      for (int o = 0; o < F_SOPS; o++) begin
        if (cyc_d[3] == 6'(o / L)) begin
          lane_init_re[o % L] = half((o < 7) ? factor_scale_shift : border_scale_shift);
          lane_init_im[o % L] = half((o < 7) ? factor_scale_shift : border_scale_shift);
        end
      end
      for (int o = 0; o < F_UOPS; o++) begin
        if (cyc_d[3] == 6'(f_uissue(o))) begin
          if (o < F_AOPS) begin
            lane_init_re[o % L] = (52'(win_re_q[a_index(a_row(o), a_col(o))]) <<< UPDATE_SHIFT) + half(UPDATE_SHIFT);
            lane_init_im[o % L] = (52'(win_im_q[a_index(a_row(o), a_col(o))]) <<< UPDATE_SHIFT) + half(UPDATE_SHIFT);
          end else begin
            lane_init_re[o % L] = (52'(border_re_q[(o - F_AOPS) / 7][(o - F_AOPS) % 7 + 1]) <<< BORDER_SHIFT) + half(BORDER_SHIFT);
            lane_init_im[o % L] = (52'(border_im_q[(o - F_AOPS) / 7][(o - F_AOPS) % 7 + 1]) <<< BORDER_SHIFT) + half(BORDER_SHIFT);
          end
        end
      end
    end

    if (sched_d[3] == SCH_BACK) begin
      if (cyc_d[3] == 6'd0) begin
        for (int b = 0; b < 2; b++) begin
          lane_init_re[b] = half(back_scale_shift);
          lane_init_im[b] = half(back_scale_shift);
        end
      end
      for (int o = 0; o < B_UOPS; o++) begin
        if (cyc_d[3] == 6'(b_uissue(o))) begin
          lane_init_re[o % L] = (52'(border_re_q[o % 2][o / 2 + 1]) <<< BACK_SHIFT) + half(BACK_SHIFT);
          lane_init_im[o % L] = (52'(border_im_q[o % 2][o / 2 + 1]) <<< BACK_SHIFT) + half(BACK_SHIFT);
        end
      end
    end
  end

  // The start comes from a register rather than from a compare of the
  // delayed counters, and a second register of it selects the input of the
  // normalizer, so that select carries a small load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsqrt_start  <= 1'b0;
      rsqrt_select <= 1'b0;
    end else begin
      rsqrt_start  <= (sched_d[3] == SCH_FACTOR) & (cyc_d[3] == 6'(F_USTART));
      rsqrt_select <= (sched_d[3] == SCH_FACTOR) & (cyc_d[3] == 6'(F_USTART));
    end
  end

  // ---------------------------------------------------------------------------
  // Cholesky bank requests
  // ---------------------------------------------------------------------------

  logic [4:0] j_factor;
  logic [1:0] row_pattern;
  logic [4:0] j_back;
  logic       tap_issue;
  logic [5:0] tap_issue_q;
  logic       tap_zero;

  // A complex entry keeps its real part in bank 0 and its imaginary part in
  // bank 1 at one address, so a read takes both read ports. Pivots and taps
  // are written alike to both banks.
  logic             write_en;
  logic [8:0]       write_addr;
  logic [1:0][31:0] write_data;
  logic             read0_en;
  logic [8:0]       read0_addr;
  logic [2:0]       read0_kind;
  logic [2:0]       read0_target;
  logic             read0_mask;
  logic             read_en;
  logic [8:0]       read_addr;
  logic [2:0]       read_kind;
  logic [2:0]       read_target;
  logic             read_mask;

  assign j_factor    = 5'(step_q - 6'd8);
  assign row_pattern = paired_q ? step_q[1:0] : {1'b0, step_q[0]};
  assign j_back      = 5'(6'(last_step) - step_q);

  // forward substitution value, Q1.22, rounded to the solution format Q5.18
  function automatic logic [31:0] solution_word(input logic signed [23:0] value);
    logic signed [24:0] rounded;
    rounded = (25'(value) + 25'sd8) >>> 4;
    return 32'(rounded);
  endfunction

  always_comb begin
    write_en    = 1'b0;
    write_addr  = '0;
    write_data  = '0;
    read0_en     = 1'b0;
    read0_addr   = '0;
    read0_kind   = READ_C;
    read0_target = '0;
    read0_mask   = 1'b0;
    read_en     = 1'b0;
    read_addr   = '0;
    read_kind   = '0;
    read_target = '0;
    read_mask   = 1'b0;

    // correlations
    if (c_write) begin
      write_en      = 1'b1;
      write_addr    = C_BASE + 9'(c_write_index);
      write_data[0] = 32'(signed'(c_write_re));
      write_data[1] = 32'(signed'(c_write_im));
    end

    // correlations for the LS terms, receive polarization 0 or alone on port 1
    if (ls_issue) begin
      read_en    = 1'b1;
      read_kind  = READ_C;
      read_addr  = C_BASE + {5'd0, paired_q ? 1'b0 : alone_pol_q, ls_c_index};
      read0_en   = paired_q;
      read0_addr = C_BASE + {5'd0, 1'b1, ls_c_index};
    end

    // band pattern results, lane 1 one cycle after lane 0
    if (term_valid_q[3] && term_last_q[3] && term_kind_q[3] == TERM_BAND) begin
      write_en      = 1'b1;
      write_addr    = PAT_BASE + {4'd0, band_row0(term_dest_q[3][3]), term_dest_q[3][2:0]};
      write_data[0] = 32'(lane_result_re[0]);
      write_data[1] = 32'(lane_result_im[0]);
    end
    if (pattern_hold_q) begin
      write_en      = 1'b1;
      write_addr    = pattern_addr_q;
      write_data[0] = 32'(pattern_re_q);
      write_data[1] = 32'(pattern_im_q);
    end

    if (state_q == ST_FACTOR) begin
      // The pivot is written first, while the reciprocal square root still
      // holds this step's value, then the factor column and the solutions.
      if (!pre) begin
        if (cyc_q == 6'd0) begin
          write_en   = 1'b1;
          write_addr = INV_BASE + 9'(j_factor);
          write_data = {2{5'd0, inv_m, inv_e}};
        end
        for (int i = 0; i < 9; i++) begin
          if (cyc_q == 6'(F_WRITE + i)) begin
            write_en = 1'b1;
            if (i < 7) begin
              write_addr    = L_BASE + {1'b0, j_factor, 3'd0} + 9'(i + 1);
              write_data[0] = 32'(l_re_q[i + 1]);
              write_data[1] = 32'(l_im_q[i + 1]);
            end else begin
              write_addr    = Y_BASE + 9'((i - 7) * 32) + 9'(j_factor);
              write_data[0] = solution_word(sres_re_q[i - 7]);
              write_data[1] = solution_word(sres_im_q[i - 7]);
            end
          end
        end
      end

      // next row of the band into the bottom of the window
      for (int k = 0; k < ROW; k++) begin
        if (cyc_q == ROW_READ[6*k +: 6]) begin
          read_en     = 1'b1;
          read_addr   = PAT_BASE + {4'd0, row_pattern, 3'(7 - k)};
          read_kind   = READ_ROW;
          read_target = 3'(k);
          read_mask   = (5'(step_q) < size_q) & (6'(7 - k) <= step_q);
        end
      end
    end

    if (state_q == ST_BACK) begin
      // factor row, even entries on port 0 from three lanes on
      for (int t = 1; t <= L_READS; t++) begin
        if (cyc_q == 6'(b_read(t))) begin
          if (!B_PORT0 || t % 2 == 1) begin
            read_en     = 1'b1;
            read_kind   = READ_L;
            read_target = 3'(t);
            read_addr   = L_BASE + {j_back - 5'(t), 3'd0} + 9'(t);
            read_mask   = ~pre & (j_back >= 5'(t));
          end else begin
            read0_en     = 1'b1;
            read0_kind   = READ_L;
            read0_target = 3'(t);
            read0_addr   = L_BASE + {j_back - 5'(t), 3'd0} + 9'(t);
            read0_mask   = ~pre & (j_back >= 5'(t));
          end
        end
      end

      // next pivot
      if (cyc_q == 6'(B_INV_READ)) begin
        if (B_PORT0) begin
          read0_en   = 1'b1;
          read0_kind = READ_INV;
          read0_addr = INV_BASE + 9'(j_back - 5'd1);
        end else begin
          read_en   = 1'b1;
          read_kind = READ_INV;
          read_addr = INV_BASE + 9'(j_back - 5'd1);
        end
      end

      // solution entries entering the window
      if (cyc_q == 6'(B_YREAD0)) begin
        read_en     = 1'b1;
        read_kind   = READ_Y;
        read_addr   = Y_BASE + 9'(j_back - 5'd8);
        read_mask   = (step_q <= 6'(size_q - 5'd1));
      end
      if (cyc_q == 6'(B_YREAD1)) begin
        if (B_PORT0) begin
          read0_en   = 1'b1;
          read0_kind = READ_Y;
          read0_addr = Y_BASE + 9'd32 + 9'(j_back - 5'd8);
          read0_mask = (step_q <= 6'(size_q - 5'd1));
        end else begin
          read_en     = 1'b1;
          read_kind   = READ_Y;
          read_target = 3'd1;
          read_addr   = Y_BASE + 9'd32 + 9'(j_back - 5'd8);
          read_mask   = (step_q <= 6'(size_q - 5'd1));
        end
      end

      // tap writes
      for (int b = 0; b < 2; b++) begin
        if (cyc_q == 6'(LAT + b) && !pre && (b == 0 || rhs_two)) begin
          write_en   = 1'b1;
          write_addr = TAP_BASE + 9'(rhs_pol[b] ? 24 : 0) + tap_offset(j_back);
          write_data = {2{tap_word(sres_re_q[b], sres_im_q[b])}};
        end
      end
    end

    if (tap_issue && !tap_zero) begin
      read_en   = 1'b1;
      read_kind = READ_TAP;
      read_addr = TAP_BASE + 9'(tap_issue_q);
    end
  end

  // tap address of system index i
  function automatic logic [8:0] tap_offset(input logic [4:0] i);
    if (paired_q) begin
      return 9'(i[0] ? 12 : 0) + 9'(i[4:1]);
    end
    return 9'(alone_pol_q ? 12 : 0) + 9'(i);
  endfunction

  // tap = conj(w) * 2^-(7 + ceil(sh / 2)), rounded and saturated
  function automatic logic [31:0] tap_word(input logic signed [23:0] w_re, input logic signed [23:0] w_im);
    logic signed [51:0] value_re;
    logic signed [51:0] value_im;
    logic [4:0]         shift;
    logic signed [15:0] clamp_re;
    logic signed [15:0] clamp_im;
    shift    = 5'd7 + 5'((sh_q + 5'd1) >> 1);
    value_re = (52'(w_re) + half(shift)) >>> shift;
    value_im = (-(52'(w_im)) + half(shift)) >>> shift;
    clamp_re = (value_re > 52'sd32767) ? 16'sd32767 : (value_re < -52'sd32768) ? -16'sd32768 : value_re[15:0];
    clamp_im = (value_im > 52'sd32767) ? 16'sd32767 : (value_im < -52'sd32768) ? -16'sd32768 : value_im[15:0];
    return {clamp_re, clamp_im};
  endfunction

  // desired-symbol vector entry of system row i for output pol, window format
  function automatic logic signed [27:0] desired(input logic pol, input logic [4:0] i, input logic part_im);
    logic       q;
    logic [4:0] t;
    logic signed [29:0] value;
    q = paired_q ? i[0] : alone_pol_q;
    t = paired_q ? {1'b0, i[4:1]} : i;
    value = '0;
    if (t >= 5'd4 && t <= 5'd7) begin
      value = part_im ? 30'(h_im_q[q][pol][t[1:0]]) : 30'(h_re_q[q][pol][t[1:0]]);
      value = value <<< (5'd13 - {1'b0, sh_q[4:1]});
    end
    return value[27:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chol_read <= '0;
      chol_en0  <= 1'b0;
      chol_we0  <= 1'b0;
    end else begin
      chol_read <= {2{read_en}};
      chol_en0  <= write_en | read0_en;
      chol_we0  <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    chol_read_addr <= {2{read_addr}};
    chol_addr0     <= write_en ? write_addr : read0_addr;
    chol_wdata0    <= write_data;
  end

  // read return, three cycles after the request
  logic [2:0] return_valid_q;
  logic [2:0] return_kind_q [3];
  logic [2:0] return_target_q [3];
  logic       return_mask_q [3];
  logic [5:0] return_tap_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[1:0], read_en};
    end
  end

  // port 0 reads of the substitution step, on the same latency
  logic [2:0] return0_valid_q;
  logic [2:0] return0_kind_q [3];
  logic [2:0] return0_target_q [3];
  logic       return0_mask_q [3];

  if (B_PORT0) begin : g_return0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return0_valid_q <= '0;
      end else begin
        return0_valid_q <= {return0_valid_q[1:0], read0_en & (state_q == ST_BACK)};
      end
    end

    always_ff @(posedge clk) begin
      return0_kind_q[0]   <= read0_kind;
      return0_target_q[0] <= read0_target;
      return0_mask_q[0]   <= read0_mask;
      for (int s = 1; s < 3; s++) begin
        return0_kind_q[s]   <= return0_kind_q[s - 1];
        return0_target_q[s] <= return0_target_q[s - 1];
        return0_mask_q[s]   <= return0_mask_q[s - 1];
      end
    end
  end else begin : g_no_return0
    assign return0_valid_q = '0;
    for (genvar s = 0; s < 3; s++) begin : g_stage
      assign return0_kind_q[s]   = READ_C;
      assign return0_target_q[s] = '0;
      assign return0_mask_q[s]   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    return_kind_q[0]   <= read_kind;
    return_target_q[0] <= read_target;
    return_mask_q[0]   <= read_mask;
    return_tap_q[0]    <= tap_issue_q;
    for (int s = 1; s < 3; s++) begin
      return_kind_q[s]   <= return_kind_q[s - 1];
      return_target_q[s] <= return_target_q[s - 1];
      return_mask_q[s]   <= return_mask_q[s - 1];
      return_tap_q[s]    <= return_tap_q[s - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Tap stream, four-entry FIFO ahead of the port
  // ---------------------------------------------------------------------------

  logic [2:0]  tap_inflight_q;
  logic [2:0]  fifo_count_q;
  logic [1:0]  fifo_read_q;
  logic [1:0]  fifo_write_q;
  logic [5:0]  fifo_index_q [4];
  logic [31:0] fifo_data_q [4];
  logic [5:0]  tap_sent_q;
  logic        tap_push;
  logic [5:0]  tap_push_index;
  logic [31:0] tap_push_data;
  logic        tap_pop;
  logic [2:0]  zero_pipe_q;
  logic [5:0]  zero_index_q [3];

  assign tap_zero  = ~paired_q & ((tap_issue_q / 6'd12) != {4'd0, alone_pol_q, alone_pol_q});
  // A tap popped in this cycle frees its entry for the read issued now.
  assign tap_issue = (state_q == ST_TAPS) & (tap_issue_q < 6'd48) & ((fifo_count_q + tap_inflight_q - 3'(tap_pop)) < 3'd4);
  assign tap_pop   = tap_valid & tap_ready;

  always_comb begin
    tap_push       = 1'b0;
    tap_push_index = '0;
    tap_push_data  = '0;
    if (return_valid_q[2] && return_kind_q[2] == READ_TAP) begin
      tap_push       = 1'b1;
      tap_push_index = return_tap_q[2];
      tap_push_data  = chol_read_data[0];
    end else if (zero_pipe_q[2]) begin
      tap_push       = 1'b1;
      tap_push_index = zero_index_q[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_inflight_q <= '0;
      fifo_count_q   <= '0;
      fifo_read_q    <= '0;
      fifo_write_q   <= '0;
      zero_pipe_q    <= '0;
    end else begin
      zero_pipe_q    <= {zero_pipe_q[1:0], tap_issue & tap_zero};
      tap_inflight_q <= tap_inflight_q + 3'(tap_issue) - 3'(tap_push);
      fifo_count_q   <= fifo_count_q + 3'(tap_push) - 3'(tap_pop);
      if (tap_push) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (tap_pop) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      if (state_q != ST_TAPS) begin
        fifo_count_q   <= '0;
        fifo_read_q    <= '0;
        fifo_write_q   <= '0;
        tap_inflight_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    zero_index_q[0] <= tap_issue_q;
    zero_index_q[1] <= zero_index_q[0];
    zero_index_q[2] <= zero_index_q[1];
    if (tap_push) begin
      fifo_index_q[fifo_write_q] <= tap_push_index;
      fifo_data_q[fifo_write_q]  <= tap_push_data;
    end
  end

  assign tap_valid = (state_q == ST_TAPS) & (fifo_count_q != 3'd0);
  assign tap_index = fifo_index_q[fifo_read_q];
  assign tap_data  = fifo_data_q[fifo_read_q];

  // ---------------------------------------------------------------------------
  // Datapath registers
  // ---------------------------------------------------------------------------

  // Scale results of the first eight steps are forced to zero rather than taken
  // from a zero pivot, so stale window contents never reach a real entry.
  logic result_pre;

  assign result_pre = step_d[4] < 6'd8;

  always_ff @(posedge clk) begin
    // channel estimates
    if (term_valid_q[3] && term_last_q[3] && term_kind_q[3] == TERM_LS) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane == 0 || paired_q) begin
          h_re_q[ls_pol[lane]][term_dest_q[3][2]][term_dest_q[3][1:0]] <= lane_result_re[lane][15:0];
          h_im_q[ls_pol[lane]][term_dest_q[3][2]][term_dest_q[3][1:0]] <= lane_result_im[lane][15:0];
        end
      end
    end

    // factorization results
    if (sched_d[4] == SCH_FACTOR) begin
      for (int o = 0; o < F_SOPS; o++) begin
        if (cyc_d[4] == 6'(o / L)) begin
          if (o < 7) begin
            l_re_q[o + 1] <= result_pre ? 24'sd0 : lane_result_re[o % L][23:0];
            l_im_q[o + 1] <= result_pre ? 24'sd0 : lane_result_im[o % L][23:0];
          end else begin
            sres_re_q[o - 7] <= result_pre ? 24'sd0 : lane_result_re[o % L][23:0];
            sres_im_q[o - 7] <= result_pre ? 24'sd0 : lane_result_im[o % L][23:0];
          end
        end
      end
      for (int o = 0; o < F_UOPS; o++) begin
        if (cyc_d[4] == 6'(f_uissue(o))) begin
          if (o < F_AOPS) begin
            win_re_q[int'(A_DEST[6*o +: 6])] <= lane_result_re[o % L];
            win_im_q[int'(A_DEST[6*o +: 6])] <= lane_result_im[o % L];
          end else begin
            border_re_q[(o - F_AOPS) / 7][(o - F_AOPS) % 7] <= lane_result_re[o % L];
            border_im_q[(o - F_AOPS) / 7][(o - F_AOPS) % 7] <= lane_result_im[o % L];
          end
        end
      end
    end

    // back substitution results
    if (sched_d[4] == SCH_BACK) begin
      if (cyc_d[4] == 6'd0) begin
        for (int b = 0; b < 2; b++) begin
          sres_re_q[b] <= result_pre ? 24'sd0 : lane_result_re[b][23:0];
          sres_im_q[b] <= result_pre ? 24'sd0 : lane_result_im[b][23:0];
        end
      end
      for (int o = 0; o < B_UOPS; o++) begin
        if (cyc_d[4] == 6'(b_uissue(o))) begin
          border_re_q[o % 2][o / 2] <= lane_result_re[o % L];
          border_im_q[o % 2][o / 2] <= lane_result_im[o % L];
        end
      end
    end

    // read returns, real part from bank 0 and imaginary part from bank 1
    if (return_valid_q[2]) begin
      case (return_kind_q[2])
        READ_ROW: begin
          win_re_q[28 + int'(return_target_q[2])] <= return_mask_q[2] ? chol_read_data[0][27:0] : 28'sd0;
          win_im_q[28 + int'(return_target_q[2])] <= return_mask_q[2] ? chol_read_data[1][27:0] : 28'sd0;
        end
        READ_L: begin
          for (int t = 1; t <= L_READS; t += (B_PORT0 ? 2 : 1)) begin
            if (return_target_q[2] == 3'(t)) begin
              l_re_q[t] <= return_mask_q[2] ? chol_read_data[0][23:0] : 24'sd0;
              l_im_q[t] <= return_mask_q[2] ? chol_read_data[1][23:0] : 24'sd0;
            end
          end
        end
        READ_INV: begin
          inv_next_m_q <= chol_read_data[0][26:4];
          inv_next_e_q <= chol_read_data[0][3:0];
        end
        READ_Y: begin
          border_re_q[B_PORT0 ? 0 : return_target_q[2][0]][7] <= return_mask_q[2] ? 28'(signed'(chol_read_data[0][23:0])) : 28'sd0;
          border_im_q[B_PORT0 ? 0 : return_target_q[2][0]][7] <= return_mask_q[2] ? 28'(signed'(chol_read_data[1][23:0])) : 28'sd0;
        end
        default: begin
        end
      endcase
    end
    if (return0_valid_q[2]) begin
      case (return0_kind_q[2])
        READ_L: begin
          for (int t = 2; t <= L_READS; t += 2) begin
            if (return0_target_q[2] == 3'(t)) begin
              l_re_q[t] <= return0_mask_q[2] ? chol_rdata0[0][23:0] : 24'sd0;
              l_im_q[t] <= return0_mask_q[2] ? chol_rdata0[1][23:0] : 24'sd0;
            end
          end
        end
        READ_INV: begin
          inv_next_m_q <= chol_rdata0[0][26:4];
          inv_next_e_q <= chol_rdata0[0][3:0];
        end
        READ_Y: begin
          border_re_q[1][7] <= return0_mask_q[2] ? 28'(signed'(chol_rdata0[0][23:0])) : 28'sd0;
          border_im_q[1][7] <= return0_mask_q[2] ? 28'(signed'(chol_rdata0[1][23:0])) : 28'sd0;
        end
        default: begin
        end
      endcase
    end

    // right-hand sides entering the window
    if (border_load) begin
      for (int b = 0; b < 2; b++) begin
        if (border_step < size_q) begin
          border_re_q[b][7] <= desired(rhs_pol[b], border_step, 1'b0);
          border_im_q[b][7] <= desired(rhs_pol[b], border_step, 1'b1);
        end else begin
          border_re_q[b][7] <= '0;
          border_im_q[b][7] <= '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [5:0]  diag_bits;
  logic [51:0] diag_pair;
  logic [51:0] diag_max;

  // diagonal entries are sums of squares, so the accumulators are not negative
  assign diag_pair = (lane_acc_re[1] > lane_acc_re[0]) ? lane_acc_re[1] : lane_acc_re[0];
  assign diag_max  = (diag_pair > maxdiag_q) ? diag_pair : maxdiag_q;

  always_comb begin
    diag_bits = '0;
    for (int b = 0; b < 52; b++) begin
      if (maxdiag_q[b]) begin
        diag_bits = 6'(b + 1);
      end
    end
  end

  logic [1:0] burst_count;

  assign burst_count = paired_q ? 2'd2 : 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= ST_IDLE;
      count_q      <= '0;
      cyc_q        <= '0;
      step_q       <= '0;
      drain_q      <= '0;
      system_q     <= 1'b0;
      corr_start   <= 1'b0;
      tap_issue_q  <= '0;
      tap_sent_q   <= '0;
      commit_valid <= 1'b0;
      rho_q        <= 1'b0;
      delta_q      <= '0;
      src_q        <= 1'b0;
      kk_q         <= 1'b0;
      sh_q         <= '0;
      maxdiag_q    <= '0;
      inv_m_q      <= '0;
      inv_e_q      <= '0;
    end else begin
      corr_start <= 1'b0;
      case (state_q)
        ST_IDLE: begin
          if (accept && table_valid) begin
            state_q  <= ST_UW;
            count_q  <= '0;
            system_q <= 1'b0;
          end
        end

        ST_UW: begin
          count_q <= count_q + 6'd1;
          if (count_q == 6'd10) begin
            state_q    <= ST_CORR;
            corr_start <= 1'b1;
          end
        end

        ST_CORR: begin
          if (corr_overrun) begin
            state_q <= ST_DRAIN;
            drain_q <= '0;
          end else if (corr_done) begin
            state_q <= ST_LS;
            count_q <= '0;
            drain_q <= '0;
          end
        end

        ST_LS: begin
          rho_q   <= 1'b0;
          delta_q <= '0;
          src_q   <= 1'b0;
          kk_q    <= 1'b0;
          if (ls_issue) begin
            count_q <= count_q + 6'd1;
            if (7'(count_q) == ls_terms - 7'd1) begin
              count_q <= '0;
              drain_q <= 4'd1;
            end
          end else if (drain_q != 4'd0) begin
            drain_q <= drain_q + 4'd1;
            if (drain_q == 4'd8) begin
              state_q   <= ST_RDIAG;
              drain_q   <= '0;
              maxdiag_q <= '0;
            end
          end
        end

        ST_RDIAG, ST_RFORM: begin
          if (band_issue) begin
            kk_q <= ~kk_q;
            if (kk_q) begin
              src_q <= (src_q == src_last) ? 1'b0 : 1'b1;
              if (src_q == src_last) begin
                delta_q <= (delta_q == delta_last) ? 3'd0 : delta_q + 3'd1;
                if (delta_q == delta_last) begin
                  rho_q <= ~rho_q;
                end
              end
            end
            if (band_end) begin
              drain_q <= 4'd1;
            end
          end else begin
            drain_q <= drain_q + 4'd1;
            if (drain_q == 4'd5) begin
              drain_q <= '0;
              rho_q   <= 1'b0;
              delta_q <= '0;
              src_q   <= 1'b0;
              kk_q    <= 1'b0;
              if (state_q == ST_RDIAG) begin
                state_q <= ST_RFORM;
                sh_q    <= sh_of(diag_bits);
              end else begin
                state_q <= ST_FACTOR;
                cyc_q   <= '0;
                step_q  <= '0;
              end
            end
          end
        end

        ST_FACTOR: begin
          cyc_q <= cyc_q + 6'd1;
          if (cyc_q == 6'(F_PERIOD - 1)) begin
            cyc_q <= '0;
            if (step_q == 6'(last_step)) begin
              state_q <= ST_BACK;
              step_q  <= '0;
              inv_m_q <= '0;
              inv_e_q <= '0;
            end else begin
              step_q <= step_q + 6'd1;
            end
          end
        end

        ST_BACK: begin
          cyc_q <= cyc_q + 6'd1;
          if (cyc_q == 6'(B_PERIOD - 1)) begin
            cyc_q <= '0;
            if (step_q == 6'(last_step)) begin
              if (odd_q && !system_q) begin
                system_q  <= 1'b1;
                state_q   <= ST_RDIAG;
                drain_q   <= '0;
                maxdiag_q <= '0;
              end else begin
                state_q     <= ST_TAPS;
                tap_issue_q <= '0;
                tap_sent_q  <= '0;
              end
            end else begin
              step_q  <= step_q + 6'd1;
              inv_m_q <= (step_q + 6'd1 < 6'd8) ? 23'd0 : inv_next_m_q;
              inv_e_q <= inv_next_e_q;
            end
          end
        end

        ST_TAPS: begin
          if (tap_issue) begin
            tap_issue_q <= tap_issue_q + 6'd1;
          end
          if (tap_pop) begin
            tap_sent_q <= tap_sent_q + 6'd1;
            if (tap_sent_q == 6'd47) begin
              state_q      <= ST_COMMIT;
              commit_valid <= 1'b1;
            end
          end
        end

        ST_COMMIT: begin
          if (commit_ready) begin
            commit_valid <= 1'b0;
            state_q      <= ST_IDLE;
          end
        end

        default: begin
          drain_q <= drain_q + 4'd1;
          if (drain_q >= 4'd8 && corr_idle) begin
            state_q <= ST_IDLE;
          end
        end
      endcase

      if (term_valid_q[3] && term_last_q[3] && term_kind_q[3] == TERM_DIAG) begin
        maxdiag_q <= diag_max;
      end

      if (active && time_lost) begin
        state_q      <= ST_DRAIN;
        drain_q      <= '0;
        commit_valid <= 1'b0;
      end
    end
  end

  // normalizing shift, largest diagonal below 2^26
  function automatic logic [4:0] sh_of(input logic [5:0] bits);
    return (bits > 6'd26) ? 5'(bits - 6'd26) : 5'd0;
  endfunction


  // pair fields
  always_ff @(posedge clk) begin
    if (accept) begin
      pair_q      <= pair_data;
      paired_q    <= pair_data.h_valid & pair_data.v_valid;
      aligned_q   <= pair_data.h_valid & pair_data.v_valid & (pair_data.h_start == pair_data.v_start) & (pair_data.h_uw == pair_data.v_uw);
      odd_q       <= pair_data.h_valid & pair_data.v_valid & (pair_data.h_start[0] ^ pair_data.v_start[0]);
      alone_pol_q <= ~pair_data.h_valid;
      size_q      <= (pair_data.h_valid & pair_data.v_valid) ? 5'd24 : 5'd12;
      noise_q     <= cfg_noise;
    end
  end

  assign commit_pair = pair_q;
  assign busy        = (state_q != ST_IDLE);

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] bump(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_pairs         <= '0;
      cnt_alone         <= '0;
      cnt_notable       <= '0;
      cnt_overrun_solve <= '0;
    end else if (clear_req) begin
      cnt_pairs         <= '0;
      cnt_alone         <= '0;
      cnt_notable       <= '0;
      cnt_overrun_solve <= '0;
    end else begin
      if (state_q == ST_COMMIT && commit_ready) begin
        if (paired_q) begin
          cnt_pairs <= bump(cnt_pairs, 2'd1);
        end else begin
          cnt_alone <= bump(cnt_alone, 2'd1);
        end
      end
      if (accept && !table_valid) begin
        cnt_notable <= bump(cnt_notable, (pair_data.h_valid & pair_data.v_valid) ? 2'd2 : 2'd1);
      end
      // A loss of the time base can restart a write index in its own edge.
      if (state_q == ST_CORR && corr_overrun && !time_lost) begin
        cnt_overrun_solve <= bump(cnt_overrun_solve, burst_count);
      end
    end
  end

endmodule
