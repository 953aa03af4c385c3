// -----------------------------------------------------------------------------
// xpic_filter_sequencer.sv : pair, symbol and lane cycle control
// -----------------------------------------------------------------------------

module xpic_filter_sequencer
  import xpic_pkg::*;
#(
  localparam int CYCLES = TAPS / LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         region_on,
  input  logic                         clear_req,
  input  logic                         time_lost,

  // commit of the shadow taps
  input  logic                         commit_valid,
  input  pair_t                        commit_pair,
  output logic                         commit_ready,
  output logic                         tap_ready,
  output logic                         swap,

  // windows, index out_pol*2 + in_pol
  output logic                         window_start,
  output logic [3:0][TIME_W-1:0]       window_start_index,
  output logic [3:0][8:0]              window_start_reads,
  output logic [3:0]                   window_enable,
  output logic [3:0]                   window_shift,
  input  logic [3:0]                   window_holds,
  input  logic [3:0]                   window_holds_more,
  input  logic [3:0]                   window_overrun,
  input  logic [3:0]                   window_idle,

  // lane cycle
  input  logic                         credit,
  output logic                         issue,
  output logic [CYCLES-1:0]            select,
  output logic [LANES-1:0]             lane_enable,
  output logic                         path,
  output logic                         path_start,
  output logic                         path_end,
  output logic                         step_end,

  // beat of the step
  output logic                         h_valid,
  output logic                         h_last,
  output logic                         h_drop,
  output logic                         h_computed,
  output logic                         v_valid,
  output logic                         v_last,
  output logic                         v_drop,
  output logic                         v_computed,
  output logic                         alone,
  output logic [13:0]                  h_id,
  output logic [13:0]                  v_id,

  output logic                         running,
  output logic                         pending,
  output logic [15:0]                  cnt_overrun
);

  // ---------------------------------------------------------------------------
  // Cycle plan
  // ---------------------------------------------------------------------------

  // Cycle c of a symbol step drives taps c*LANES .. c*LANES+LANES-1, so the H
  // output owns the first half of the cycles and the V output the second. An
  // alone burst runs only the cycles that hold its own path's twelve taps.
  localparam int HALF          = CYCLES / 2;
  localparam int ALONE_H_LAST  = (PATH_TAPS + LANES - 1) / LANES - 1;
  localparam int ALONE_V_FIRST = 3 * PATH_TAPS / LANES;

  localparam int SEL_W = $clog2(CYCLES);

  function automatic logic [SEL_W-1:0] first_cycle(input logic pol, input logic solo);
    if (!pol) begin
      return '0;
    end
    return solo ? SEL_W'(ALONE_V_FIRST) : SEL_W'(HALF);
  endfunction

  function automatic logic [SEL_W-1:0] last_cycle(input logic pol, input logic solo);
    if (pol) begin
      return SEL_W'(CYCLES - 1);
    end
    return solo ? SEL_W'(ALONE_H_LAST) : SEL_W'(HALF - 1);
  endfunction

  function automatic logic input_pol(input int lane, input int cycle);
    return 1'(((cycle * LANES + lane) / PATH_TAPS) % 2);
  endfunction

  // A burst of L symbols needs samples start-4 .. start+2L+5, in reads of four.
  function automatic logic [8:0] read_count(input logic [9:0] length);
    return 9'(({1'b0, length} + {1'b0, length} + 11'(PATH_TAPS - 2) + 11'd3) >> 2);
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  pair_t             next_pair;
  logic [1:0]        sent;
  logic [1:0]        present;
  logic [1:0][9:0]   left;
  logic [1:0][13:0]  id;
  logic [1:0]        ended;
  logic [1:0]        cut;
  logic              in_step;
  logic              dummy;
  logic [SEL_W-1:0]  cycle;
  logic [1:0]        computed;
  logic [1:0]        cut_beat;
  logic              at_path_end;
  logic              at_step_end;

  logic [1:0]        next_present;
  logic [3:0]        used;
  logic [3:0]        next_used;
  logic [1:0]        last_symbol;
  logic              step_last;
  logic [1:0]        begun;
  logic [1:0]        overtaken;
  logic [1:0]        lost;
  logic [1:0]        dropped;
  logic [1:0]        cut_overrun;
  logic [1:0]        cut_lost;
  logic              replan;
  logic [1:0]        ended_next;
  logic [1:0]        cut_next;
  logic [1:0]        computed_next;
  logic [1:0]        cut_beat_next;
  logic [1:0]        windows_ready;
  logic              between;
  logic              more;
  logic              go;
  logic              done;

  logic              in_step_d;
  logic              dummy_d;
  logic              path_d;
  logic [SEL_W-1:0]  cycle_d;
  logic [1:0]        computed_d;
  logic [1:0]        cut_beat_d;

  assign alone        = present != 2'b11;
  assign next_present = {next_pair.v_valid, next_pair.h_valid};

  for (genvar w = 0; w < 4; w++) begin : g_used
    assign used[w]      = present[w / 2] && (present == 2'b11 || (w % 3) == 0);
    assign next_used[w] = next_present[w / 2] && (next_present == 2'b11 || (w % 3) == 0);
  end

  // ---------------------------------------------------------------------------
  // Commit and swap
  // ---------------------------------------------------------------------------

  assign commit_ready = region_on && !pending;
  assign tap_ready    = region_on && !pending;

  // The swap is registered because it loads every active tap and window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap <= 1'b0;
    end else begin
      swap <= !running && pending && !time_lost && window_idle == 4'hf && !swap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (swap || time_lost) begin
      pending <= 1'b0;
    end else if (commit_valid && commit_ready) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid && commit_ready) begin
      next_pair <= commit_pair;
    end
  end

  // window start
  assign window_start = swap;

  for (genvar w = 0; w < 4; w++) begin : g_start
    assign window_start_index[w] = (w < 2 ? next_pair.h_start : next_pair.v_start) - TIME_W'(-WIN_OFFSET);
    assign window_start_reads[w] = next_used[w] ? read_count(w < 2 ? next_pair.h_length : next_pair.v_length) : 9'd0;
  end

  // ---------------------------------------------------------------------------
  // Step events
  // ---------------------------------------------------------------------------

  // A window must hold the twelve samples of the next step, or fourteen when
  // the step now ending shifts it. Samples landing in this cycle are left out,
  // which at worst delays a step by one cycle.
  assign issue     = in_step && credit;
  assign step_end  = at_step_end;
  assign path_end  = at_path_end;
  assign step_last = issue && at_step_end;

  // A burst has begun once a step that computes its symbol issues. Cut
  // before that, it is dropped and sends nothing. No overrun is judged in the
  // cycle of a loss of the time base, whose edge can restart a write index.
  for (genvar p = 0; p < 2; p++) begin : g_path
    logic [1:0] ready;

    assign last_symbol[p]   = left[p] == '0;
    assign begun[p]         = sent[p] || (issue && computed[p]);
    assign overtaken[p]     = running && present[p] && !ended[p] && !cut[p] && !time_lost
                            && window_overrun[2*p+1 -: 2] != 2'b00;
    assign lost[p]          = running && present[p] && !ended[p] && time_lost;
    assign dropped[p]       = (overtaken[p] || lost[p]) && !begun[p];
    assign cut_overrun[p]   = overtaken[p] && begun[p];
    assign cut_lost[p]      = lost[p] && begun[p];
    assign ended_next[p]    = ended[p] || dropped[p] || (step_last && (cut_beat[p] || (computed[p] && last_symbol[p])));
    assign cut_next[p]      = cut[p] || cut_overrun[p] || cut_lost[p];
    assign computed_next[p] = present[p] && !ended_next[p] && !cut_next[p];
    assign cut_beat_next[p] = present[p] && !ended_next[p] && cut_next[p];
    assign ready            = (in_step && computed[p]) ? window_holds_more[2*p+1 -: 2] : window_holds[2*p+1 -: 2];
    assign windows_ready[p] = (ready | ~used[2*p+1 -: 2]) == 2'b11;
  end

  // A step planned for a burst that is dropped before it issues is planned
  // again without that burst.
  assign replan    = in_step && !issue && dropped != 2'b00;
  assign between   = !in_step || step_last || replan;
  assign more      = (computed_next | cut_beat_next) != 2'b00;
  assign go        = running && between && more
                  && (!computed_next[0] || windows_ready[0])
                  && (!computed_next[1] || windows_ready[1]);
  assign done      = running && between && !more;

  // window control
  for (genvar w = 0; w < 4; w++) begin : g_window
    assign window_enable[w] = running && used[w] && !ended[w / 2] && !cut[w / 2];
    assign window_shift[w]  = step_last && computed[w / 2] && used[w];
  end

  // ---------------------------------------------------------------------------
  // Pair registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sent    <= '0;
      present <= '0;
      ended   <= '0;
      cut     <= '0;
    end else if (swap) begin
      running <= !time_lost;
      sent    <= '0;
      present <= next_present;
      ended   <= ~next_present;
      cut     <= '0;
    end else begin
      if (done) begin
        running <= 1'b0;
      end
      sent    <= begun;
      ended   <= ended_next;
      cut     <= cut_next;
    end
  end

  // symbols left after the current one
  always_ff @(posedge clk) begin
    if (swap) begin
      left[0] <= next_pair.h_length - 10'd1;
      left[1] <= next_pair.v_length - 10'd1;
      id[0]   <= next_pair.h_id;
      id[1]   <= next_pair.v_id;
    end else if (step_last) begin
      left[0] <= left[0] - 10'd1;
      left[1] <= left[1] - 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Step registers
  // ---------------------------------------------------------------------------

  always_comb begin
    in_step_d  = in_step;
    dummy_d    = dummy;
    path_d     = path;
    cycle_d    = cycle;
    computed_d = computed;
    cut_beat_d = cut_beat;
    if (swap || done) begin
      in_step_d = 1'b0;
    end else if (!between) begin
      if (issue) begin
        if (at_path_end) begin
          path_d  = 1'b1;
          cycle_d = first_cycle(1'b1, alone);
        end else begin
          cycle_d = cycle + SEL_W'(1);
        end
      end
    end else begin
      in_step_d = go;
      if (go) begin
        dummy_d    = computed_next == 2'b00;
        path_d     = !computed_next[0] && computed_next[1];
        cycle_d    = computed_next[0] ? first_cycle(1'b0, alone)
                   : computed_next[1] ? first_cycle(1'b1, alone)
                   : '0;
        computed_d = computed_next;
        cut_beat_d = cut_beat_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step  <= 1'b0;
      dummy    <= 1'b0;
      path     <= 1'b0;
      cycle    <= '0;
      computed <= '0;
      cut_beat <= '0;
    end else begin
      in_step  <= in_step_d;
      dummy    <= dummy_d;
      path     <= path_d;
      cycle    <= cycle_d;
      computed <= computed_d;
      cut_beat <= cut_beat_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane cycle
  // ---------------------------------------------------------------------------

  // The lane selects, masks and cycle flags are decoded from the next state,
  // so the lanes and the step logic see them straight from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select      <= '0;
      lane_enable <= '0;
      path_start  <= 1'b0;
      at_path_end <= 1'b0;
      at_step_end <= 1'b0;
    end else begin
      for (int c = 0; c < CYCLES; c++) begin
        select[c] <= cycle_d == SEL_W'(c);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_enable[lane] <= 1'b0;
        for (int c = 0; c < CYCLES; c++) begin
          if (cycle_d == SEL_W'(c)) begin
            lane_enable[lane] <= in_step_d && !dummy_d && (!alone || input_pol(lane, c) == path_d);
          end
        end
      end
      path_start  <= dummy_d || cycle_d == first_cycle(path_d, alone);
      at_path_end <= dummy_d || cycle_d == last_cycle(path_d, alone);
      at_step_end <= dummy_d || (cycle_d == last_cycle(path_d, alone) && (path_d || !computed_d[1]));
    end
  end

  // ---------------------------------------------------------------------------
  // Beat fields
  // ---------------------------------------------------------------------------

  assign h_valid    = computed[0] || cut_beat[0];
  assign h_last     = cut_beat[0] || (computed[0] && last_symbol[0]);
  assign h_drop     = cut_beat[0];
  assign h_computed = computed[0];
  assign v_valid    = computed[1] || cut_beat[1];
  assign v_last     = cut_beat[1] || (computed[1] && last_symbol[1]);
  assign v_drop     = cut_beat[1];
  assign v_computed = computed[1];
  assign h_id       = id[0];
  assign v_id       = id[1];

  // ---------------------------------------------------------------------------
  // Overrun count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_overrun <= '0;
    end else if (clear_req) begin
      cnt_overrun <= '0;
    end else if (overtaken != 2'b00) begin
      cnt_overrun <= (17'(cnt_overrun) + 17'(overtaken[0]) + 17'(overtaken[1]) > 17'hffff)
                   ? 16'hffff
                   : cnt_overrun + 16'(overtaken[0]) + 16'(overtaken[1]);
    end
  end

endmodule
