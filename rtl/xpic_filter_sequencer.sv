// -----------------------------------------------------------------------------
// xpic_filter_sequencer.sv : pair, symbol and lane cycle control
// -----------------------------------------------------------------------------

module xpic_filter_sequencer
  import xpic_pkg::*;
#(
  localparam int CYCLES = TAPS / LANES,
  localparam int SEL_W  = $clog2(CYCLES)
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
  input  logic [3:0]                   window_full_next,
  input  logic [3:0]                   window_overrun,
  input  logic [3:0]                   window_idle,

  // lane cycle
  input  logic                         advance,
  output logic                         issue,
  output logic [SEL_W-1:0]             select,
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
  logic              started;
  logic [1:0]        present;
  logic [1:0][9:0]   length;
  logic [1:0][13:0]  id;
  logic [1:0]        ended;
  logic [1:0]        cut;
  logic [9:0]        symbol;
  logic              in_step;
  logic              dummy;
  logic [SEL_W-1:0]  cycle;
  logic [1:0]        computed;
  logic [1:0]        cut_beat;

  logic [1:0]        next_present;
  logic [3:0]        used;
  logic [3:0]        next_used;
  logic [1:0]        last_symbol;
  logic              step_last;
  logic [1:0]        cut_overrun;
  logic [1:0]        cut_lost;
  logic              drop_pair;
  logic [1:0]        ended_next;
  logic [1:0]        cut_next;
  logic [1:0]        computed_next;
  logic [1:0]        cut_beat_next;
  logic [1:0]        windows_ready;
  logic              between;
  logic              more;
  logic              go;
  logic              done;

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
  assign swap         = !running && pending && !time_lost && window_idle == 4'hf;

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

  assign issue      = in_step && advance;
  assign path_start = dummy || cycle == first_cycle(path, alone);
  assign path_end   = dummy || cycle == last_cycle(path, alone);
  assign step_end   = path_end && (dummy || path || !computed[1]);
  assign step_last  = issue && step_end;

  for (genvar p = 0; p < 2; p++) begin : g_path
    assign last_symbol[p]   = symbol == length[p] - 10'd1;
    assign cut_overrun[p]   = running && present[p] && !ended[p] && !cut[p] && window_overrun[2*p+1 -: 2] != 2'b00;
    assign cut_lost[p]      = running && present[p] && !ended[p] && time_lost && (started || issue);
    assign ended_next[p]    = ended[p] || (step_last && (cut_beat[p] || (computed[p] && last_symbol[p])));
    assign cut_next[p]      = cut[p] || cut_overrun[p] || cut_lost[p];
    assign computed_next[p] = present[p] && !ended_next[p] && !cut_next[p];
    assign cut_beat_next[p] = present[p] && !ended_next[p] && cut_next[p];
    assign windows_ready[p] = (window_full_next[2*p+1 -: 2] | ~used[2*p+1 -: 2]) == 2'b11;
  end

  assign drop_pair = running && time_lost && !started && !issue;
  assign between   = !in_step || step_last;
  assign more      = (computed_next | cut_beat_next) != 2'b00;
  assign go        = running && !drop_pair && between && more
                  && (!computed_next[0] || windows_ready[0])
                  && (!computed_next[1] || windows_ready[1]);
  assign done      = running && (drop_pair || (between && !more));

  // window control
  for (genvar w = 0; w < 4; w++) begin : g_window
    assign window_enable[w] = running && used[w] && !ended[w / 2] && !cut[w / 2];
    assign window_shift[w]  = step_last && computed[w / 2] && used[w];
  end

  // ---------------------------------------------------------------------------
  // Pair and step registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      started <= 1'b0;
      present <= '0;
      ended   <= '0;
      cut     <= '0;
      symbol  <= '0;
    end else if (swap) begin
      running <= 1'b1;
      started <= 1'b0;
      present <= next_present;
      ended   <= ~next_present;
      cut     <= '0;
      symbol  <= '0;
    end else begin
      if (done) begin
        running <= 1'b0;
      end
      started <= started || issue;
      ended   <= ended_next;
      cut     <= cut_next;
      symbol  <= symbol + 10'(step_last);
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      length[0] <= next_pair.h_length;
      length[1] <= next_pair.v_length;
      id[0]     <= next_pair.h_id;
      id[1]     <= next_pair.v_id;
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
    end else if (swap || done) begin
      in_step <= 1'b0;
    end else if (!between) begin
      if (issue) begin
        if (cycle == last_cycle(path, alone)) begin
          path  <= 1'b1;
          cycle <= first_cycle(1'b1, alone);
        end else begin
          cycle <= cycle + SEL_W'(1);
        end
      end
    end else begin
      in_step <= go;
      if (go) begin
        dummy    <= computed_next == 2'b00;
        path     <= !computed_next[0] && computed_next[1];
        cycle    <= computed_next[0] ? first_cycle(1'b0, alone)
                  : computed_next[1] ? first_cycle(1'b1, alone)
                  : '0;
        computed <= computed_next;
        cut_beat <= cut_beat_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane cycle and beat fields
  // ---------------------------------------------------------------------------

  assign select = cycle;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = 1'b0;
      for (int c = 0; c < CYCLES; c++) begin
        if (cycle == SEL_W'(c)) begin
          lane_enable[lane] = in_step && !dummy && (!alone || input_pol(lane, c) == path);
        end
      end
    end
  end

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
    end else if (cut_overrun != 2'b00) begin
      cnt_overrun <= (17'(cnt_overrun) + 17'(cut_overrun[0]) + 17'(cut_overrun[1]) > 17'hffff)
                   ? 16'hffff
                   : cnt_overrun + 16'(cut_overrun[0]) + 16'(cut_overrun[1]);
    end
  end

endmodule
