// -----------------------------------------------------------------------------
// xpic_tb_pkg.sv : testbench commands, beats and symbol scoreboard
// -----------------------------------------------------------------------------

package xpic_tb_pkg;

  // ---------------------------------------------------------------------------
  // Command words of tests/cases/*.cmd.hex
  // ---------------------------------------------------------------------------

  typedef enum logic [7:0] {
    OP_END        = 8'h00,
    OP_WAIT_SMP   = 8'h01,
    OP_DESC       = 8'h02,
    OP_DESC_DRAIN = 8'h03,
    OP_APB_WRITE  = 8'h04,
    OP_APB_READ   = 8'h05,
    OP_RESET      = 8'h06,
    OP_SMP_RATE   = 8'h07,
    OP_READY      = 8'h08,
    OP_WAIT_OUT   = 8'h09,
    OP_WAIT_CORE  = 8'h0B,
    OP_APB_POLL   = 8'h0C,
    OP_FIGURE     = 8'h0D,
    OP_EXPECT_CUT = 8'h0E,
    OP_WAIT_IDLE  = 8'h0F,
    OP_NOTE       = 8'h10,
    OP_APB_JOIN   = 8'h11,
    OP_RELEASE    = 8'h12,
    OP_WAIT_PS    = 8'h13,
    OP_WORKLOAD   = 8'h15,
    OP_SMP_RESUME = 8'h16,
    OP_BURST      = 8'h17,
    OP_BURSTS_END = 8'h18,
    OP_CORE_LOOP  = 8'h19,
    OP_MODEL_MISS = 8'h1A,
    OP_LATENCY    = 8'h1B,
    OP_HEADER     = 8'hFF
  } op_t;

  // command fields
  typedef struct packed {
    op_t         op;
    logic [7:0]  flags;
    logic [15:0] addr;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
  } command_t;

  // one beat at the symbol port
  typedef struct packed {
    logic        h_valid;
    logic        h_last;
    logic [15:0] h_tag;
    logic [31:0] h_data;
    logic        v_valid;
    logic        v_last;
    logic [15:0] v_tag;
    logic [31:0] v_data;
  } beat_t;

  // expected beat with its tolerance flags
  typedef struct packed {
    logic        cut_ok;
    logic        absent_ok;
    logic        first;
    logic        final_beat;
    logic [23:0] unused;
    beat_t       beat;
  } expected_t;

  localparam int TAG_DROP  = 15;
  localparam int TAG_ALONE = 14;

  // outcome of one burst at the symbol port
  localparam int BURST_WHOLE  = 0;
  localparam int BURST_ABSENT = 1;
  localparam int BURST_CUT    = 2;

  // ---------------------------------------------------------------------------
  // Symbol scoreboard
  // ---------------------------------------------------------------------------

  // Compares every beat with the model's list. A pair marked absent_ok may be
  // missing (flushed or dropped at a time-base loss), and a burst marked cut_ok
  // may end early in a beat with last, the drop flag and data 0.
  class scoreboard;
    expected_t expected[];
    int        count;
    int        index;
    bit        h_done;
    bit        v_done;
    int        errors;
    int        beats;
    int        cuts;
    int        absents;
    int        pairs_done;
    longint    pair_end_cycle[$];
    int        pair_end_cuts[$];

    function new(int size);
      expected   = new[size];
      count      = 0;
      index      = 0;
      h_done     = 1'b0;
      v_done     = 1'b0;
      errors     = 0;
      beats      = 0;
      cuts       = 0;
      absents    = 0;
      pairs_done = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 12) begin
        $display("BENCH ERROR %s", text);
      end
    endfunction

    function bit same_burst(expected_t item, beat_t seen);
      if (item.beat.h_valid && seen.h_valid) begin
        return item.beat.h_tag[13:0] == seen.h_tag[13:0];
      end
      if (item.beat.v_valid && seen.v_valid) begin
        return item.beat.v_tag[13:0] == seen.v_tag[13:0];
      end
      return 0;
    endfunction

    function void skip_pair();
      do begin
        index++;
      end while (index < count && !expected[index].first);
    endfunction

    // one polarization of one beat
    function void check_side(string side, int k, bit exp_valid, bit exp_last,
                             logic [15:0] exp_tag, logic [31:0] exp_data, bit cut_ok,
                             bit got_valid, bit got_last, logic [15:0] got_tag,
                             logic [31:0] got_data, ref bit done);
      bit want;
      want = exp_valid && !done;
      if (got_valid != want) begin
        error($sformatf("beat %0d (list %0d) %s valid %0d, model %0d", beats, k, side, got_valid, want));
        return;
      end
      if (!got_valid) begin
        return;
      end
      if (got_tag[TAG_DROP] && !exp_tag[TAG_DROP]) begin
        if (!cut_ok) begin
          error($sformatf("beat %0d (list %0d) %s tag %h has the drop flag, model %h", beats, k, side, got_tag, exp_tag));
        end
        if (got_tag[14:0] != exp_tag[14:0] || !got_last || got_data != 0) begin
          error($sformatf("beat %0d (list %0d) %s cut beat last %0d tag %h data %h, model tag %h",
                          beats, k, side, got_last, got_tag, got_data, exp_tag));
        end
        cuts++;
        done = 1;
        return;
      end
      if (got_tag != exp_tag || got_last != exp_last || got_data != exp_data) begin
        error($sformatf("beat %0d (list %0d) %s last %0d tag %h data %h, model last %0d tag %h data %h",
                        beats, k, side, got_last, got_tag, got_data, exp_last, exp_tag, exp_data));
      end
      if (exp_last) begin
        done = 1;
      end
    endfunction

    function void take(beat_t seen, longint cycle);
      expected_t item;
      beats++;
      while (index < count && expected[index].first && expected[index].absent_ok
             && !same_burst(expected[index], seen)) begin
        absents++;
        skip_pair();
      end
      if (index >= count) begin
        error($sformatf("beat %0d with tags %h %h beyond the model's %0d beats", beats, seen.h_tag, seen.v_tag, count));
        return;
      end
      item = expected[index];
      if (item.first) begin
        h_done = !item.beat.h_valid;
        v_done = !item.beat.v_valid;
      end
      check_side("H", index, item.beat.h_valid, item.beat.h_last, item.beat.h_tag, item.beat.h_data,
                 item.cut_ok, seen.h_valid, seen.h_last, seen.h_tag, seen.h_data, h_done);
      check_side("V", index, item.beat.v_valid, item.beat.v_last, item.beat.v_tag, item.beat.v_data,
                 item.cut_ok, seen.v_valid, seen.v_last, seen.v_tag, seen.v_data, v_done);
      if (h_done && v_done) begin
        pairs_done++;
        pair_end_cycle.push_back(cycle);
        pair_end_cuts.push_back(cuts);
        if (!item.final_beat) begin
          skip_pair();
        end else begin
          index++;
        end
      end else begin
        if (item.final_beat) begin
          error($sformatf("list %0d ends a pair with a burst still open", index));
        end
        index++;
      end
    endfunction

    // Pairs from the current index up to `limit` that may all be missing:
    // they are skipped once the port has gone quiet.
    function bit skip_absent(int limit);
      int at;
      at = index;
      while (at < limit) begin
        if (!expected[at].first || !expected[at].absent_ok) begin
          return 0;
        end
        do begin
          at++;
        end while (at < count && !expected[at].first);
      end
      while (index < limit) begin
        absents++;
        skip_pair();
      end
      return 1;
    endfunction

    // a pair left open by a reset of clk_core logic
    function void abandon();
      if (index < count && !expected[index].first) begin
        skip_pair();
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Burst tracker
  // ---------------------------------------------------------------------------

  // Follows each listed burst by polarization and id, whatever pair it leaves
  // in: a whole burst sends all its beats with no drop flag, an absent burst
  // sends nothing, and a cut burst ends in a beat with the drop flag.
  class burst_tracker;
    int          outcome  [int];
    int          length   [int];
    int          sent     [int];
    bit          ended    [int];
    bit          dropped  [int];
    int          errors;

    function new();
      errors = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 12) begin
        $display("BENCH ERROR %s", text);
      end
    endfunction

    function string name(int key);
      return $sformatf("%s burst %0d", key >> 14 ? "V" : "H", key & 16'h3FFF);
    endfunction

    function void expect_burst(int pol, int id, int size, int kind);
      int key;
      key          = pol << 14 | id;
      outcome[key] = kind;
      length[key]  = size;
      sent[key]    = 0;
      ended[key]   = 1'b0;
      dropped[key] = 1'b0;
    endfunction

    // one valid side of a taken beat
    function void take(int pol, bit last, logic [15:0] tag, logic [31:0] data);
      int key;
      key = pol << 14 | tag[13:0];
      if (!outcome.exists(key)) begin
        return;
      end
      if (outcome[key] == BURST_ABSENT && sent[key] == 0) begin
        error($sformatf("%s sends a beat (last %0d, tag %h, data %h), but it must send nothing",
                        name(key), last, tag, data));
      end
      if (ended[key]) begin
        error($sformatf("%s sends beat %0d after its last", name(key), sent[key]));
      end else if (tag[TAG_DROP]) begin
        ended[key]   = 1'b1;
        dropped[key] = 1'b1;
        if (outcome[key] == BURST_WHOLE) begin
          error($sformatf("%s is cut: beat %0d of %0d has the drop flag", name(key), sent[key], length[key]));
        end
        if (!last) begin
          error($sformatf("%s beat %0d has the drop flag without last", name(key), sent[key]));
        end
      end else if (last) begin
        ended[key] = 1'b1;
        if (sent[key] + 1 != length[key]) begin
          error($sformatf("%s has last at beat %0d of %0d", name(key), sent[key], length[key]));
        end
      end else if (sent[key] + 1 >= length[key]) begin
        error($sformatf("%s has no last at beat %0d of %0d", name(key), sent[key], length[key]));
      end
      sent[key]++;
    endfunction

    // every listed burst against its outcome, then the list is emptied; a
    // cut or a beat of an absent burst was reported when it was seen
    function void check(output int count);
      count = 0;
      foreach (outcome[key]) begin
        count++;
        case (outcome[key])
          BURST_WHOLE: begin
            if (!dropped[key] && (!ended[key] || sent[key] != length[key])) begin
              error($sformatf("%s sent %0d of %0d beats", name(key), sent[key], length[key]));
            end
          end
          BURST_CUT: begin
            if (!dropped[key]) begin
              error($sformatf("%s sent %0d of %0d beats and no drop beat, but it must be cut",
                              name(key), sent[key], length[key]));
            end
          end
          default: ;
        endcase
      end
      outcome.delete();
      length.delete();
      sent.delete();
      ended.delete();
      dropped.delete();
    endfunction
  endclass

endpackage
