// -----------------------------------------------------------------------------
// filter_tb.sv : unit testbench of the canceller filter and output unit
// -----------------------------------------------------------------------------

module filter_tb;
  import xpic_pkg::*;

  `include "sizes.svh"

  localparam real PERIOD     = 9.4118;
  localparam int  WATCHDOG   = 200000;
  localparam int  GUARD      = 160;
  localparam int  PAIR_LIMIT = 25600 / LANES;

  localparam int MEASURE     = 1 << 0;
  localparam int MAY_CUT     = 1 << 1;
  localparam int DROPPED     = 1 << 2;
  localparam int LOSE_TIME   = 1 << 3;
  localparam int PRESSURE    = 1 << 4;
  localparam int HOLD        = 1 << 5;
  localparam int SLOW_SAMPLE = 1 << 6;
  localparam int LOSE_EARLY  = 1 << 7;
  localparam int HOLD_FIRST  = 1 << 9;
  localparam int OVERTAKEN_H = 1 << 11;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [23:0]  samples_h [SAMPLES];
  logic [23:0]  samples_v [SAMPLES];
  logic [119:0] pair_mem  [PAIRS];
  logic [95:0]  meta_mem  [PAIRS];
  logic [31:0]  tap_mem   [PAIRS * TAPS];
  logic [99:0]  beat_mem  [BEATS];

  initial begin
    $readmemh("tests/unit/filter/vectors/samples_h.hex", samples_h);
    $readmemh("tests/unit/filter/vectors/samples_v.hex", samples_v);
    $readmemh("tests/unit/filter/vectors/pairs.hex", pair_mem);
    $readmemh("tests/unit/filter/vectors/meta.hex", meta_mem);
    $readmemh("tests/unit/filter/vectors/taps.hex", tap_mem);
    $readmemh("tests/unit/filter/vectors/beats.hex", beat_mem);
    if (meta_mem[PAIRS - 1][31:0] == '0 || beat_mem[BEATS - 1] == '0 || tap_mem[PAIRS * TAPS - 1] == '0
        || samples_h[SAMPLES - 1] == '0 || pair_mem[PAIRS - 1] == '0) begin
      $display("BENCH FAIL: vectors missing or short; run gen_vectors.py");
      $finish;
    end
  end

  function automatic pair_t pair_of(input int number);
    return pair_t'(pair_mem[number][$bits(pair_t)-1:0]);
  endfunction

  function automatic int flags_of(input int number);
    return int'(meta_mem[number][95:64]);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 8) begin
      rst_n <= 1'b1;
    end
  end

  logic              tap_valid = 1'b0;
  logic [5:0]        tap_index = '0;
  logic [31:0]       tap_data = '0;
  logic              tap_ready;
  logic              commit_valid = 1'b0;
  pair_t             commit_pair = '0;
  logic              commit_ready;
  logic              bank_rd_req = 1'b0;
  logic              bank_rd_pol = 1'b0;
  logic [10:0]       bank_rd_index = '0;
  logic              bank_rd_ready;
  logic              bank_rd_valid;
  logic [3:0][23:0]  bank_rd_data;
  logic [3:0]        flt_h_en;
  logic [3:0][8:0]   flt_h_addr;
  logic [3:0][31:0]  flt_h_rdata;
  logic [3:0]        flt_v_en;
  logic [3:0][8:0]   flt_v_addr;
  logic [3:0][31:0]  flt_v_rdata;
  logic              time_lost = 1'b0;
  logic [31:0]       wr_index = BASE;
  logic              flt_valid;
  logic              flt_ready;
  logic              flt_h_valid;
  logic [31:0]       flt_h_data;
  logic              flt_h_last;
  logic [15:0]       flt_h_tag;
  logic              flt_v_valid;
  logic [31:0]       flt_v_data;
  logic              flt_v_last;
  logic [15:0]       flt_v_tag;
  logic              filter_busy;
  logic [15:0]       cnt_overrun;
  logic [31:0]       sym_h_data;
  logic              sym_h_valid;
  logic              sym_h_last;
  logic [15:0]       sym_h_tag;
  logic [31:0]       sym_v_data;
  logic              sym_v_valid;
  logic              sym_v_last;
  logic [15:0]       sym_v_tag;
  logic              sym_ready = 1'b0;
  logic              output_busy;
  logic              clear_req = 1'b0;
  logic              region_enable = 1'b1;

  // ---------------------------------------------------------------------------
  // Regional clock gates
  // ---------------------------------------------------------------------------

  // Each region's enable register follows its wake, and a latch open while the
  // clock is low passes it to the gate, so a region clocks from the second
  // edge after its wake rises and sees no edge while it is closed.
  logic filter_on = 1'b0;
  logic output_on = 1'b0;
  logic filter_gate = 1'b0;
  logic output_gate = 1'b0;
  logic clk_filter;
  logic clk_output;
  int   filter_closed = 0;
  int   output_closed = 0;

  always @(posedge clk) begin
    filter_on <= rst_n && region_enable
              && (tap_valid || commit_valid || bank_rd_req || filter_busy || clear_req);
    output_on <= rst_n && region_enable && (flt_valid || output_busy || clear_req);
    filter_closed <= filter_closed + int'(!filter_on);
    output_closed <= output_closed + int'(!output_on);
  end

  always_latch begin
    if (!clk) begin
      filter_gate = filter_on;
      output_gate = output_on;
    end
  end

  assign clk_filter = clk && filter_gate;
  assign clk_output = clk && output_gate;

  logic [3:0]        cap_en = '0;
  logic [8:0]        cap_addr = '0;
  logic [31:0]       cap_h_wdata = '0;
  logic [31:0]       cap_v_wdata = '0;

  xpic_filter dut (
    .clk           (clk_filter),
    .rst_n         (rst_n),
    .region_on     (filter_on),
    .clear_req     (clear_req),
    .tap_valid     (tap_valid),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .tap_ready     (tap_ready),
    .commit_valid  (commit_valid),
    .commit_pair   (commit_pair),
    .commit_ready  (commit_ready),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_pol   (bank_rd_pol),
    .bank_rd_index (bank_rd_index),
    .bank_rd_ready (bank_rd_ready),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_data  (bank_rd_data),
    .flt_h_en      (flt_h_en),
    .flt_h_addr    (flt_h_addr),
    .flt_h_rdata   (flt_h_rdata),
    .flt_v_en      (flt_v_en),
    .flt_v_addr    (flt_v_addr),
    .flt_v_rdata   (flt_v_rdata),
    .time_lost     (time_lost),
    .wr_index_h    (wr_index),
    .wr_index_v    (wr_index),
    .flt_valid     (flt_valid),
    .flt_ready     (flt_ready),
    .flt_h_valid   (flt_h_valid),
    .flt_h_data    (flt_h_data),
    .flt_h_last    (flt_h_last),
    .flt_h_tag     (flt_h_tag),
    .flt_v_valid   (flt_v_valid),
    .flt_v_data    (flt_v_data),
    .flt_v_last    (flt_v_last),
    .flt_v_tag     (flt_v_tag),
    .filter_busy   (filter_busy),
    .cnt_overrun   (cnt_overrun)
  );

  xpic_output u_output (
    .clk         (clk_output),
    .rst_n       (rst_n),
    .region_on   (output_on),
    .flt_valid   (flt_valid),
    .flt_ready   (flt_ready),
    .flt_h_valid (flt_h_valid),
    .flt_h_data  (flt_h_data),
    .flt_h_last  (flt_h_last),
    .flt_h_tag   (flt_h_tag),
    .flt_v_valid (flt_v_valid),
    .flt_v_data  (flt_v_data),
    .flt_v_last  (flt_v_last),
    .flt_v_tag   (flt_v_tag),
    .sym_h_data  (sym_h_data),
    .sym_h_valid (sym_h_valid),
    .sym_h_last  (sym_h_last),
    .sym_h_tag   (sym_h_tag),
    .sym_v_data  (sym_v_data),
    .sym_v_valid (sym_v_valid),
    .sym_v_last  (sym_v_last),
    .sym_v_tag   (sym_v_tag),
    .sym_ready   (sym_ready),
    .output_busy (output_busy)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    xpic_sram bank_h (
      .clk0   (clk),
      .en0    (cap_en[b]),
      .we0    (1'b1),
      .wmask0 (4'hf),
      .addr0  (cap_addr),
      .wdata0 (cap_h_wdata),
      .rdata0 (),
      .clk1   (clk_filter),
      .en1    (flt_h_en[b]),
      .addr1  (flt_h_addr[b]),
      .rdata1 (flt_h_rdata[b])
    );

    xpic_sram bank_v (
      .clk0   (clk),
      .en0    (cap_en[b]),
      .we0    (1'b1),
      .wmask0 (4'hf),
      .addr0  (cap_addr),
      .wdata0 (cap_v_wdata),
      .rdata0 (),
      .clk1   (clk_filter),
      .en1    (flt_v_en[b]),
      .addr1  (flt_v_addr[b]),
      .rdata1 (flt_v_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Output monitor state
  // ---------------------------------------------------------------------------

  int     current = 0;
  int     beat = 0;
  logic   h_done = 1'b0;
  logic   v_done = 1'b0;
  logic   h_cut = 1'b0;
  logic   v_cut = 1'b0;
  logic   opened = 1'b0;
  int     oldest = 0;
  logic   free_capture = 1'b0;
  logic   held = 1'b0;
  logic   lost = 1'b0;
  int     solve_pair = 0;
  int     last_cycle = 0;
  int     last_measured = -1;
  longint pair_total = 0;
  int     pair_count = 0;
  int     pair_worst = 0;
  logic   finished = 1'b0;
  int     idle_cycles = 0;
  int     beats_checked = 0;
  int     first_cycle = 0;

  function automatic int offset_of(input logic [31:0] index);
    return int'(index - BASE);
  endfunction

  // oldest sample offset that the burst on output still needs
  always_comb begin
    pair_t pair;
    int    low;
    pair = pair_of(current < PAIRS ? current : PAIRS - 1);
    low = SAMPLES;
    if (pair.h_valid && !h_done && (flags_of(current < PAIRS ? current : PAIRS - 1) & OVERTAKEN_H) == 0) begin
      low = offset_of(pair.h_start) + 2 * (beat < int'(pair.h_length) ? beat : int'(pair.h_length)) - 4;
    end
    if (pair.v_valid && !v_done) begin
      if (offset_of(pair.v_start) + 2 * (beat < int'(pair.v_length) ? beat : int'(pair.v_length)) - 4 < low) begin
        low = offset_of(pair.v_start) + 2 * (beat < int'(pair.v_length) ? beat : int'(pair.v_length)) - 4;
      end
    end
    oldest = low;
  end

  // ---------------------------------------------------------------------------
  // Early time-base loss: a pair that waits for its samples is dropped
  // ---------------------------------------------------------------------------

  int   early = -1;
  logic early_lost = 1'b0;
  int   early_wait = 0;
  int   early_limit = SAMPLES;

  initial begin
    for (int p = 0; p < PAIRS; p++) begin
      if ((flags_of(p) & LOSE_EARLY) != 0 && early < 0) begin
        early = p;
      end
    end
  end

  always_comb begin
    pair_t pair;
    early_limit = SAMPLES;
    if (early >= 0 && !early_lost) begin
      pair = pair_of(early);
      early_limit = offset_of(pair.h_valid ? pair.h_start : pair.v_start) + 8;
    end
  end

  // ---------------------------------------------------------------------------
  // Overtaking: a pair held from its first beat, the capture running free
  // ---------------------------------------------------------------------------

  // A pair held from its first beat lets the capture run REACH samples past
  // the first V sample of the next pair overtaken on H, which is then within
  // the ring for its V burst and beyond it for its H burst.
  int overtake_target = 0;

  initial begin
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if ((flags_of(p) & OVERTAKEN_H) != 0) begin
        overtake_target = offset_of(pair_of(p).v_start) - 4 + REACH;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Capture: writes both rings and steps the write index
  // ---------------------------------------------------------------------------

  int   written = 0;
  int   capture_wait = 0;
  logic overtaking;

  assign overtaking = current < PAIRS && (flags_of(current) & HOLD_FIRST) != 0 && written < overtake_target;

  always @(posedge clk) begin
    cap_en <= '0;
    if (cap_en != '0) begin
      wr_index <= BASE + 32'(written);
    end
    if (rst_n && written < SAMPLES && written < early_limit && cap_en == '0) begin
      if (capture_wait > 0) begin
        capture_wait <= capture_wait - 1;
      end else if (free_capture || overtaking || written < oldest + RING - GUARD) begin
        logic [31:0] index;
        index = BASE + 32'(written);
        cap_en[index[1:0]] <= 1'b1;
        cap_addr <= index[10:2];
        cap_h_wdata <= {8'h00, samples_h[written]};
        cap_v_wdata <= {8'h00, samples_v[written]};
        written <= written + 1;
        if (current < PAIRS && (flags_of(current) & SLOW_SAMPLE) != 0) begin
          capture_wait <= 2;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Solve side: taps, commits and reads of the capture banks
  // ---------------------------------------------------------------------------

  int order [TAPS];
  int tap_number = 0;
  int tap_gap = 0;

  initial begin
    for (int t = 0; t < TAPS; t++) begin
      order[t] = t;
    end
  end

  always @(posedge clk) begin
    if (rst_n && solve_pair < PAIRS) begin
      if (tap_valid && tap_ready) begin
        tap_valid <= 1'b0;
        tap_number <= tap_number + 1;
        tap_gap <= $urandom_range(0, 2);
      end else if (commit_valid && commit_ready) begin
        commit_valid <= 1'b0;
        solve_pair <= solve_pair + 1;
        tap_number <= 0;
        for (int t = TAPS - 1; t > 0; t--) begin
          int pick;
          int keep;
          pick = $urandom_range(0, t);
          keep = order[t];
          order[t] = order[pick];
          order[pick] = keep;
        end
      end else if (!tap_valid && !commit_valid) begin
        if (tap_gap > 0) begin
          tap_gap <= tap_gap - 1;
        end else if (tap_number == 0 && early >= 0 && !early_lost && solve_pair == early + 1) begin
          tap_gap <= 0;
        end else if (tap_number < TAPS) begin
          tap_valid <= 1'b1;
          tap_index <= 6'(order[tap_number]);
          tap_data <= tap_mem[solve_pair * TAPS + order[tap_number]];
        end else begin
          commit_valid <= 1'b1;
          commit_pair <= pair_of(solve_pair);
        end
      end
    end
  end

  // bank reads, checked against the sample timeline
  // A read returns five cycles after its request is taken: the request and
  // bank address stages, the macro, its output register and the sample order.
  localparam int READ_LATENCY = 5;

  logic [READ_LATENCY-1:0] read_pending = '0;
  int         read_offset [READ_LATENCY];
  logic       read_pol [READ_LATENCY];
  int         request_offset = 0;
  int         reads_done = 0;
  int         closed_requests = 0;
  int         burst_pair = 0;
  int         burst_base = 0;
  int         burst_left = 0;
  int         bursts = 0;

  always @(posedge clk) begin
    if (bank_rd_valid !== read_pending[READ_LATENCY-1]) begin
      $display("BENCH FAIL cycle %0d: bank_rd_valid %b, expected %b", cycle, bank_rd_valid, read_pending[READ_LATENCY-1]);
      errors++;
    end else if (read_pending[READ_LATENCY-1]) begin
      for (int j = 0; j < 4; j++) begin
        logic [23:0] expected;
        expected = read_pol[READ_LATENCY-1] ? samples_v[read_offset[READ_LATENCY-1] + j]
                                            : samples_h[read_offset[READ_LATENCY-1] + j];
        if (bank_rd_data[j] !== expected) begin
          $display("BENCH FAIL cycle %0d: bank read %0d sample %0d is %h, expected %h",
                   cycle, read_offset[READ_LATENCY-1], j, bank_rd_data[j], expected);
          errors++;
        end
      end
      reads_done <= reads_done + 1;
    end

    read_pending   <= {read_pending[READ_LATENCY-2:0], bank_rd_req && bank_rd_ready};
    read_offset[0] <= request_offset;
    read_pol[0]    <= bank_rd_pol;
    for (int s = READ_LATENCY - 1; s > 0; s--) begin
      read_offset[s] <= read_offset[s - 1];
      read_pol[s]    <= read_pol[s - 1];
    end

    // A burst copies the solve's correlation: 128 reads of H, then 128 of V,
    // each held until accepted and followed at once by the next.
    if (bank_rd_req && bank_rd_ready && burst_left > 0) begin
      logic [31:0] index;
      index = BASE + 32'(burst_base + 2 * ((256 - burst_left) % 128));
      bank_rd_pol    <= burst_left <= 128;
      bank_rd_index  <= index[10:0];
      request_offset <= burst_base + 2 * ((256 - burst_left) % 128);
      burst_left     <= burst_left - 1;
    end else if (bank_rd_req && bank_rd_ready) begin
      bank_rd_req <= 1'b0;
    end else if (rst_n && !bank_rd_req && burst_pair != solve_pair && solve_pair > 0
                 && (flags_of(solve_pair - 1) & MEASURE) != 0) begin
      logic [31:0] index;
      burst_pair     <= solve_pair;
      burst_base     <= written - 1500;
      burst_left     <= 255;
      bursts         <= bursts + 1;
      index          = BASE + 32'(written - 1500);
      bank_rd_req    <= 1'b1;
      bank_rd_pol    <= 1'b0;
      bank_rd_index  <= index[10:0];
      request_offset <= written - 1500;
    end else if (rst_n && !bank_rd_req && written > 1400
                 && ((current < PAIRS && $urandom_range(0, 24) == 0) || idle_cycles == 45)) begin
      int          back;
      logic [31:0] index;
      back  = $urandom_range(300, 1200);
      index = BASE + 32'(written - back);
      bank_rd_req    <= 1'b1;
      closed_requests <= closed_requests + int'(!filter_on);
      bank_rd_pol    <= 1'($urandom_range(0, 1));
      bank_rd_index  <= index[10:0];
      request_offset <= written - back;
    end
  end

  // ---------------------------------------------------------------------------
  // Output: back-pressure, beat checks, cuts and time-base loss
  // ---------------------------------------------------------------------------

  logic [15:0] overrun_start = '0;

  always @(posedge clk) begin
    int flags;
    flags = current < PAIRS ? flags_of(current) : 0;

    // back-pressure
    if (!rst_n) begin
      sym_ready <= 1'b0;
    end else if ((flags & HOLD) != 0 && beat >= 100 && !held) begin
      sym_ready <= 1'b0;
      if (!free_capture) begin
        free_capture <= 1'b1;
        overrun_start <= cnt_overrun;
      end else if (cnt_overrun != overrun_start) begin
        held <= 1'b1;
        free_capture <= 1'b0;
      end
    end else if (overtaking) begin
      sym_ready <= 1'b0;
    end else if ((flags & PRESSURE) != 0) begin
      sym_ready <= $urandom_range(0, 1) == 1;
    end else begin
      sym_ready <= 1'b1;
    end

    // time-base loss while the next pair waits behind the running one
    time_lost <= 1'b0;
    if ((flags & LOSE_TIME) != 0 && beat >= 60 && solve_pair > current + 1 && !lost) begin
      time_lost <= 1'b1;
      lost <= 1'b1;
    end

    // time-base loss while a committed pair waits for its first samples
    if (early >= 0 && !early_lost && solve_pair == early + 1 && current > early) begin
      early_wait <= early_wait + 1;
      if (early_wait == 200) begin
        time_lost <= 1'b1;
        early_lost <= 1'b1;
      end
    end

    // beat check
    if (sym_ready && (sym_h_valid || sym_v_valid)) begin
      pair_t       pair;
      logic [99:0] expected;
      logic        h_end;
      logic        v_end;
      logic        h_cut_now;
      logic        v_cut_now;
      int          meta_first;
      int          meta_count;

      beats_checked <= beats_checked + 1;
      if (!opened) begin
        first_cycle <= cycle;
      end
      pair = pair_of(current);
      meta_first = int'(meta_mem[current][63:32]);
      meta_count = int'(meta_mem[current][31:0]);
      expected = beat < meta_count ? beat_mem[meta_first + beat] : '0;
      h_end = h_done;
      v_end = v_done;
      h_cut_now = h_cut;
      v_cut_now = v_cut;
      if (!opened) begin
        h_end = !pair.h_valid || (flags & OVERTAKEN_H) != 0;
        v_end = !pair.v_valid;
      end

      check_side("H", h_end, h_cut_now, sym_h_valid, sym_h_data, sym_h_last, sym_h_tag, expected[99:50], (flags & MAY_CUT) != 0);
      check_side("V", v_end, v_cut_now, sym_v_valid, sym_v_data, sym_v_last, sym_v_tag, expected[49:0], (flags & MAY_CUT) != 0);

      if (h_end && v_end) begin
        if ((flags & MAY_CUT) != 0 && !h_cut_now && !v_cut_now) begin
          $display("BENCH FAIL cycle %0d: pair %0d was to be cut and ran to its end", cycle, current);
          errors++;
        end
        if ((flags & MEASURE) != 0) begin
          if (last_measured == current - 1) begin
            $display("pair %0d: %0d cycles after pair %0d", current, cycle - last_cycle, current - 1);
            pair_total <= pair_total + longint'(cycle - last_cycle);
            pair_count <= pair_count + 1;
            if (cycle - last_cycle > pair_worst) begin
              pair_worst <= cycle - last_cycle;
            end
          end
          last_measured <= current;
        end
        $display("pair %0d: %0d beats in %0d cycles from its first beat", current, beat + 1, cycle - first_cycle);
        if (h_cut_now || v_cut_now) begin
          $display("pair %0d: cut at beat %0d (H %0d, V %0d)", current, beat, h_cut_now, v_cut_now);
        end
        last_cycle <= cycle;
        beat <= 0;
        opened <= 1'b0;
        h_done <= 1'b0;
        v_done <= 1'b0;
        h_cut <= 1'b0;
        v_cut <= 1'b0;
        current <= next_pair(current + 1);
      end else begin
        beat <= beat + 1;
        opened <= 1'b1;
        h_done <= h_end;
        v_done <= v_end;
        h_cut <= h_cut_now;
        v_cut <= v_cut_now;
      end
    end
  end

  function automatic int next_pair(input int number);
    int next;
    next = number;
    while (next < PAIRS && (flags_of(next) & DROPPED) != 0) begin
      next++;
    end
    return next;
  endfunction

  task automatic check_side(
    input string       side,
    inout logic        done,
    inout logic        cut,
    input logic        valid,
    input logic [31:0] data,
    input logic        last,
    input logic [15:0] tag,
    input logic [49:0] expected,
    input logic        may_cut
  );
    logic        want_valid;
    logic        want_last;
    logic [15:0] want_tag;
    logic [31:0] want_data;

    {want_valid, want_last, want_tag, want_data} = expected;
    if (done) begin
      if (valid) begin
        $display("BENCH FAIL cycle %0d: pair %0d beat %0d: %s valid after its last beat", cycle, current, beat, side);
        errors++;
      end
      return;
    end
    if (valid !== want_valid) begin
      $display("BENCH FAIL cycle %0d: pair %0d beat %0d: %s valid %b, expected %b", cycle, current, beat, side, valid, want_valid);
      errors++;
      return;
    end
    if (!valid) begin
      return;
    end
    if (may_cut && tag[15]) begin
      if (data !== '0 || last !== 1'b1 || tag[14:0] !== want_tag[14:0]) begin
        $display("BENCH FAIL cycle %0d: pair %0d beat %0d: %s cut beat %h %b %h, expected 0 1 %h",
                 cycle, current, beat, side, data, last, tag, want_tag | 16'h8000);
        errors++;
      end
      done = 1'b1;
      cut = 1'b1;
      return;
    end
    if (data !== want_data || last !== want_last || tag !== want_tag) begin
      $display("BENCH FAIL cycle %0d: pair %0d beat %0d: %s %h %b %h, expected %h %b %h",
               cycle, current, beat, side, data, last, tag, want_data, want_last, want_tag);
      errors++;
    end
    if (last) begin
      done = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Beat intervals
  // ---------------------------------------------------------------------------

  // Intervals between consecutive beats of one pair, by kind: both bursts of a
  // pair, the longer burst after the shorter ended, and a burst alone. Only
  // pairs that keep sym_ready high and whose samples are captured ahead count.
  localparam int STEADY_EXCLUDE = PRESSURE | HOLD | SLOW_SAMPLE | LOSE_TIME | LOSE_EARLY
                                | HOLD_FIRST | MAY_CUT | DROPPED | OVERTAKEN_H;
  localparam int KIND_PAIRED    = 0;
  localparam int KIND_LONGER    = 1;
  localparam int KIND_ALONE     = 2;

  longint interval_total [3] = '{0, 0, 0};
  int     interval_count [3] = '{0, 0, 0};
  int     interval_limit [3];
  string  interval_name  [3] = '{"paired", "longer after the shorter", "alone"};
  int     previous_beat = 0;
  int     previous_kind = -1;

  // A step takes 48/N cycles for a pair and half of that for one output
  // polarization. The mean may exceed it by 1/16 cycle, for the solve's reads
  // and the capture's pace at twelve lanes. Bursts alone are reported only,
  // since this bench's capture paces them at twelve lanes.
  initial begin
    interval_limit[KIND_PAIRED] = TAPS / LANES;
    interval_limit[KIND_LONGER] = TAPS / LANES / 2;
    interval_limit[KIND_ALONE]  = 0;
  end

  always @(posedge clk) begin
    if (sym_ready && (sym_h_valid || sym_v_valid) && current < PAIRS) begin
      pair_t pair;
      int    kind;
      pair = pair_of(current);
      kind = !(pair.h_valid && pair.v_valid) ? KIND_ALONE
           : (sym_h_valid && sym_v_valid) ? KIND_PAIRED
           : KIND_LONGER;
      if (opened && kind == previous_kind && (flags_of(current) & STEADY_EXCLUDE) == 0) begin
        interval_total[kind] += longint'(cycle - previous_beat);
        interval_count[kind]++;
      end
      previous_beat <= cycle;
      previous_kind <= kind;
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  // counter clear and closed region after the last pair
  always @(posedge clk) begin
    if (current >= PAIRS && !finished) begin
      clear_req <= idle_cycles >= 10 && idle_cycles < 18;
      region_enable <= !(idle_cycles >= 30 && idle_cycles < 40);
      if (idle_cycles == 20 && cnt_overrun != 16'd0) begin
        $display("BENCH FAIL: overrun count %0d after a clear", cnt_overrun);
        errors++;
      end
      if (idle_cycles == 35 && (tap_ready || commit_ready || bank_rd_ready || flt_ready)) begin
        $display("BENCH FAIL: a ready is high in a closed region");
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (current >= PAIRS && !finished) begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles == 8) begin
        $display("bursts cut by overrun %0d", cnt_overrun);
        if (cnt_overrun != 16'(OVERRUNS)) begin
          $display("BENCH FAIL: %0d overruns counted, expected %0d", cnt_overrun, OVERRUNS);
          errors++;
        end
      end
      if (idle_cycles == 64) begin
        finished <= 1'b1;
        if (filter_busy || output_busy) begin
          $display("BENCH FAIL: busy after the last beat (filter %b, output %b)", filter_busy, output_busy);
          errors++;
        end
        if (pair_count == 0) begin
          $display("BENCH FAIL: no pair measured");
          errors++;
        end else begin
          $display("steady-state pairs %0d, mean %0d cycles, worst %0d cycles, limit %0d",
                   pair_count, pair_total / pair_count, pair_worst, PAIR_LIMIT);
          $display("FIGURE pair_cycles %0d", pair_worst);
          $display("FIGURE lanes %0d", LANES);
          if (pair_worst > PAIR_LIMIT) begin
            $display("BENCH FAIL: %0d cycles a pair is over the limit of %0d", pair_worst, PAIR_LIMIT);
            errors++;
          end
        end
        $display("solve reads checked %0d in %0d bursts and single reads, beats checked %0d", reads_done, bursts, beats_checked);
        for (int kind = 0; kind < 3; kind++) begin
          if (interval_count[kind] == 0) begin
            $display("BENCH FAIL: no beat interval of kind %s measured", interval_name[kind]);
            errors++;
          end else begin
            $display("beat interval %s: mean %0.3f cycles over %0d intervals, limit %0s",
                     interval_name[kind], real'(interval_total[kind]) / real'(interval_count[kind]),
                     interval_count[kind], interval_limit[kind] == 0 ? "none" : $sformatf("%0d", interval_limit[kind]));
            if (interval_limit[kind] != 0
                && 16 * interval_total[kind] > longint'(16 * interval_limit[kind] + 1) * longint'(interval_count[kind])) begin
              $display("BENCH FAIL: mean beat interval %s over %0d and 1/16 cycles", interval_name[kind], interval_limit[kind]);
              errors++;
            end
          end
        end
        if (bursts == 0) begin
          $display("BENCH FAIL: no burst of solve reads");
          errors++;
        end
        $display("cycles with the filter region closed %0d, output region closed %0d", filter_closed, output_closed);
        if (filter_closed == 0 || output_closed == 0) begin
          $display("BENCH FAIL: a region never closed");
          errors++;
        end
        if (reads_done == 0 || closed_requests == 0) begin
          $display("BENCH FAIL: %0d solve reads served, %0d requested into a closed region", reads_done, closed_requests);
          errors++;
        end
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
      end
    end
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL: watchdog at cycle %0d, pair %0d beat %0d", cycle, current, beat);
      $finish;
    end
  end

endmodule
