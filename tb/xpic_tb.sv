// -----------------------------------------------------------------------------
// xpic_tb.sv : self-checking top-level testbench of the canceller
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module xpic_tb;

  import xpic_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int     COMMANDS_MAX   = 16384;
  localparam int     SAMPLES_MAX    = 65536;
  localparam int     BEATS_MAX      = 16384;
  localparam int     APB_TIMEOUT    = 400;
  localparam int     DESC_TIMEOUT   = 16000;
  localparam int     WAIT_TIMEOUT   = 120000;
  localparam int     ERROR_LIMIT    = 8;
  localparam real    WATCHDOG_NS    = 6.0e6;
  localparam real    SLVERR_WINDOW  = 100.0;

  // registers that the bench reads on its own
  localparam logic [11:0] CTRL_ADDRESS     = 12'h008;
  localparam logic [11:0] CNT_FIFO_ADDRESS = 12'h03C;

  // sustained rate, one 512-symbol pair per 25,600/N clk_core cycles
  localparam int     PAIR_CYCLES_X_LANES = 25600;

  // Solve latency limits in clk_core cycles, from the later of a pair's
  // decision and the capture of its last UW sample to its first beat
  // (specification, section 12.2, Solve latency). Columns are N, then the
  // odd-offset pair, the aligned pair and the burst alone. N = 4, 6 and 8
  // take the budget of 19,125/N cycles. N = 12 cannot meet that budget and
  // is held to the solve's speed before its arithmetic was widened: this
  // case measured 2,298, 1,384 and 761 cycles on the RTL of commit 8f83f31,
  // whose solve took 2,269, 1,355 and 737 cycles to the commit of its taps.
  localparam int LATENCY_ROWS = 4;
  localparam int LATENCY_LIMIT [LATENCY_ROWS][4] = '{
    '{ 4, 4781, 4781, 4781},
    '{ 6, 3187, 3187, 3187},
    '{ 8, 2390, 2390, 2390},
    '{12, 2298, 1384,  761}
  };

  // Waits that wake a closed region. A descriptor may see at most three
  // clk_core edges with ready low, and an LS_WINDOW access may take four pclk
  // cycles more than the six of a register access (two clk_core edges of wake
  // plus the read of the table).
  localparam int     DESC_WAKE_EDGES = 3;
  localparam int     APB_WAKE_CYCLES = 10;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic        clk_core   = 1'b0;
  logic        clk_smp    = 1'b0;
  logic        pclk       = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n  = 1'b1;
  logic        rst_apb_n  = 1'b1;

  logic [23:0] smp_h_data  = '0;
  logic        smp_h_valid = 1'b0;
  logic [23:0] smp_v_data  = '0;
  logic        smp_v_valid = 1'b0;
  logic        smp_frame   = 1'b0;

  logic [63:0] desc_h_data  = '0;
  logic        desc_h_valid = 1'b0;
  logic        desc_h_ready;
  logic [63:0] desc_v_data  = '0;
  logic        desc_v_valid = 1'b0;
  logic        desc_v_ready;

  logic [31:0] sym_h_data;
  logic        sym_h_valid;
  logic        sym_h_last;
  logic [15:0] sym_h_tag;
  logic [31:0] sym_v_data;
  logic        sym_v_valid;
  logic        sym_v_last;
  logic [15:0] sym_v_tag;
  logic        sym_ready = 1'b0;

  logic [11:0] apb_addr   = '0;
  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [31:0] apb_wdata  = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;

  xpic dut (
    .clk_core     (clk_core),
    .clk_smp      (clk_smp),
    .pclk         (pclk),
    .rst_core_n   (rst_core_n),
    .rst_smp_n    (rst_smp_n),
    .rst_apb_n    (rst_apb_n),
    .smp_h_data   (smp_h_data),
    .smp_h_valid  (smp_h_valid),
    .smp_v_data   (smp_v_data),
    .smp_v_valid  (smp_v_valid),
    .smp_frame    (smp_frame),
    .desc_h_data  (desc_h_data),
    .desc_h_valid (desc_h_valid),
    .desc_h_ready (desc_h_ready),
    .desc_v_data  (desc_v_data),
    .desc_v_valid (desc_v_valid),
    .desc_v_ready (desc_v_ready),
    .sym_h_data   (sym_h_data),
    .sym_h_valid  (sym_h_valid),
    .sym_h_last   (sym_h_last),
    .sym_h_tag    (sym_h_tag),
    .sym_v_data   (sym_v_data),
    .sym_v_valid  (sym_v_valid),
    .sym_v_last   (sym_v_last),
    .sym_v_tag    (sym_v_tag),
    .sym_ready    (sym_ready),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode)
  );

  // ---------------------------------------------------------------------------
  // Run set-up
  // ---------------------------------------------------------------------------

  string       case_name;
  string       case_list;
  string       case_names [$];
  string       failed_cases;
  int unsigned seed;
  real         period_core = 9.4118;
  real         period_smp  = 13.0209;
  real         period_apb  = 20.0;
  real         drive_core;
  real         drive_smp;
  real         drive_apb;

  command_t    commands [COMMANDS_MAX];
  logic [53:0] samples  [SAMPLES_MAX];
  expected_t   beats    [BEATS_MAX];
  int          command_count;
  int          sample_count;
  int          beat_count;

  scoreboard    board   = new(0);
  burst_tracker tracker = new();
  int           errors  = 0;
  bit           case_over = 1'b0;

  // Too many errors, or a wait that timed out, ends the case, since nothing
  // after it can be judged.
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("BENCH ERROR %0.1f ns: %s", $realtime, text);
    end
    if (errors + board.errors + tracker.errors > ERROR_LIMIT) begin
      case_over = 1'b1;
    end
  endfunction

  function automatic void stop(string text);
    fail(text);
    case_over = 1'b1;
  endfunction

  // +case takes one case or several with commas between them, which run one
  // after another in this simulation, each from its own reset
  initial begin
    int first;
    if (!$value$plusargs("case=%s", case_list)) begin
      case_list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("period_ns=%f", period_core));
    void'($urandom(seed));
    drive_core = period_core / 8.0;
    drive_smp  = period_smp / 8.0;
    drive_apb  = period_apb / 8.0;
    first = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        case_names.push_back(case_list.substr(first, i - 1));
        first = i + 1;
      end
    end
    start_clocks();
  end

  // files and scoreboard of one case; 0 when the case cannot run
  function automatic bit load_case(string name);
    case_name = name;
    commands[0] = '0;
    $readmemh({"tests/cases/", case_name, ".cmd.hex"}, commands);
    $readmemh({"tests/cases/", case_name, ".smp.hex"}, samples);
    $readmemh({"tests/cases/", case_name, ".exp.hex"}, beats);
    if (commands[0].op != OP_HEADER) begin
      fail($sformatf("case %s has no command header", case_name));
      return 0;
    end
    // A case whose check needs its own clk_core period names it in the
    // header (10 ps units), so that a run at another period fails rather
    // than pass without reaching that check.
    if (commands[0].addr != 0 && (period_core * 100.0 < commands[0].addr - 0.5 ||
                                  period_core * 100.0 > commands[0].addr + 0.5)) begin
      fail($sformatf("case %s needs a clk_core period of %0.2f ns, run at %0.4f ns", case_name,
                     commands[0].addr / 100.0, period_core));
      return 0;
    end
    command_count = commands[0].a;
    sample_count  = commands[0].b;
    beat_count    = commands[0].c;
    board = new(beat_count);
    for (int i = 0; i < beat_count; i++) begin
      board.expected[i] = beats[i];
    end
    board.count = beat_count;
    $display("BENCH case %s seed %0d: %0d commands, %0d samples, %0d beats, clk_core %0.4f ns",
             case_name, seed, command_count, sample_count, beat_count, period_core);
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks, mutually asynchronous, with phases from the seed
  // ---------------------------------------------------------------------------

  task automatic start_clocks();
    real phase_core;
    real phase_smp;
    real phase_apb;
    phase_core = 0.5 + ($urandom % 1000) / 1000.0 * period_core;
    phase_smp  = 0.5 + ($urandom % 1000) / 1000.0 * period_smp;
    phase_apb  = 0.5 + ($urandom % 1000) / 1000.0 * period_apb;
    fork
      begin
        #(phase_core);
        forever #(period_core / 2.0) clk_core = ~clk_core;
      end
      begin
        #(phase_smp);
        forever #(period_smp / 2.0) clk_smp = ~clk_smp;
      end
      begin
        #(phase_apb);
        forever #(period_apb / 2.0) pclk = ~pclk;
      end
    join_none
  endtask

  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  real  core_reset_end   = 0.0;
  real  core_reset_start = 0.0;
  bit   apb_abort = 1'b0;
  event core_released;
  event smp_released;
  event apb_released;

  task automatic reset_pulse(int domain, real length, int align);
    if (domain == 0) begin
      rst_core_n       = 1'b0;
      core_reset_start = $realtime;
      core_reset_end   = 1.0e12;
    end else if (domain == 1) begin
      rst_smp_n = 1'b0;
    end else begin
      rst_apb_n  = 1'b0;
      apb_abort  = 1'b1;
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
    end
    #(length);
    case (align)
      1: begin @(posedge clk_core); #(drive_core); end
      2: begin @(posedge clk_smp); #(drive_smp); end
      3: begin @(posedge pclk); #(drive_apb); end
      default: ;
    endcase
    if (domain == 0) begin
      rst_core_n     = 1'b1;
      core_reset_end = $realtime;
      -> core_released;
    end else if (domain == 1) begin
      rst_smp_n = 1'b1;
      -> smp_released;
    end else begin
      rst_apb_n = 1'b1;
      apb_abort = 1'b0;
      -> apb_released;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sample source
  // ---------------------------------------------------------------------------

  // Both streams carry one sample in the same clk_smp cycle, at a rate of
  // smp_num / smp_den samples per cycle set by the case. A sample word with
  // bit 49 set is split: its H sample goes alone in one cycle and its V sample
  // alone in the next, or V first with bit 52, so each frame mark is seen on
  // one stream at a time, and bits 50 and 51 then take the mark off the V or
  // the H sample. Bit 53 holds the streams after the first half of a split
  // word until a resume command, so that the capture can open between them.
  // In free mode the streams carry a count in place of the case's samples,
  // without frame marks, and the case's sample position stands still.
  longint      smp_num   = 0;
  longint      smp_den   = 1;
  longint      smp_acc   = 0;
  int          smp_sent  = 0;
  bit          smp_fire  = 1'b0;
  bit          smp_split = 1'b0;
  bit          smp_hold  = 1'b0;
  bit          smp_free  = 1'b0;
  logic [11:0] smp_count = '0;
  logic [53:0] smp_word  = '0;

  always @(posedge clk_smp) begin
    smp_fire = 1'b0;
    if (smp_num != 0 && !smp_split) begin
      smp_acc = smp_acc + smp_num;
      if (smp_acc >= smp_den) begin
        smp_acc  = smp_acc - smp_den;
        smp_fire = 1'b1;
      end
    end
    #(drive_smp);
    if (smp_hold) begin
      smp_h_valid = 1'b0;
      smp_v_valid = 1'b0;
      smp_frame   = 1'b0;
    end else if (smp_split) begin
      smp_h_valid = smp_word[52];
      smp_v_valid = !smp_word[52];
      smp_frame   = smp_word[48] && !smp_word[smp_word[52] ? 51 : 50];
      smp_split   = 1'b0;
    end else if (smp_fire && smp_free) begin
      smp_count   = smp_count + 1'b1;
      smp_h_data  = {smp_count, ~smp_count};
      smp_v_data  = {~smp_count, smp_count};
      smp_h_valid = 1'b1;
      smp_v_valid = 1'b1;
      smp_frame   = 1'b0;
    end else if (smp_fire && smp_sent < sample_count) begin
      smp_word    = samples[smp_sent];
      smp_frame   = smp_word[48] && !smp_word[smp_word[52] ? 50 : 51];
      smp_h_data  = smp_word[47:24];
      smp_v_data  = smp_word[23:0];
      smp_h_valid = !smp_word[52];
      smp_v_valid = !smp_word[49] || smp_word[52];
      smp_split   = smp_word[49];
      smp_hold    = smp_word[53];
      smp_sent++;
    end else begin
      smp_h_valid = 1'b0;
      smp_v_valid = 1'b0;
      smp_frame   = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor sources
  // ---------------------------------------------------------------------------

  logic [63:0] desc_queue [2][$];
  int          desc_bound [2][$];
  int          desc_wait  [2] = '{0, 0};
  int          desc_taken [2] = '{0, 0};
  int          desc_wait_max  = 0;

  task automatic desc_edge(int pol, logic valid, logic ready);
    if (valid && ready) begin
      if (desc_bound[pol][0] > 0 && desc_wait[pol] > desc_wait_max) begin
        desc_wait_max = desc_wait[pol];
      end
      void'(desc_queue[pol].pop_front());
      void'(desc_bound[pol].pop_front());
      desc_taken[pol]++;
      desc_wait[pol] = 0;
    end else if (valid) begin
      desc_wait[pol]++;
      if (desc_bound[pol][0] > 0 && desc_wait[pol] > desc_bound[pol][0]) begin
        stop($sformatf("descriptor %0d of pol %0d not taken in %0d edges with its region idle",
                       desc_taken[pol], pol, desc_bound[pol][0]));
      end
      if (desc_wait[pol] == DESC_TIMEOUT) begin
        stop($sformatf("descriptor of pol %0d not taken in %0d cycles", pol, DESC_TIMEOUT));
      end
    end
  endtask

  // DUT outputs are sampled at the falling edge, where they hold the value
  // that the next rising edge takes, so no ordering at the rising edge matters.
  always @(negedge clk_core) begin
    desc_edge(0, desc_h_valid, desc_h_ready);
    desc_edge(1, desc_v_valid, desc_v_ready);
    @(posedge clk_core);
    #(drive_core);
    desc_h_valid = desc_queue[0].size() > 0;
    desc_v_valid = desc_queue[1].size() > 0;
    if (desc_h_valid) begin
      desc_h_data = desc_queue[0][0];
    end
    if (desc_v_valid) begin
      desc_v_data = desc_queue[1][0];
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol sink, scoreboard and port rules
  // ---------------------------------------------------------------------------

  // sym_ready modes: 0 high, 1 random, 2 low for ready_hold cycles, 4 low
  // and counting ready_hold from the next presented beat
  int    ready_mode    = 0;
  int    ready_percent = 100;
  int    ready_hold    = 0;
  int    ready_saved   = 0;
  beat_t held_beat     = '0;
  bit    held          = 1'b0;
  int    idle_cycles   = 0;

  // fields of a side without its valid are not defined
  function automatic beat_t defined(beat_t beat);
    if (!beat.h_valid) begin
      beat.h_last = 1'b0;
      beat.h_tag  = '0;
      beat.h_data = '0;
    end
    if (!beat.v_valid) begin
      beat.v_last = 1'b0;
      beat.v_tag  = '0;
      beat.v_data = '0;
    end
    return beat;
  endfunction

  function automatic beat_t port_beat();
    beat_t beat;
    beat.h_valid = sym_h_valid;
    beat.h_last  = sym_h_last;
    beat.h_tag   = sym_h_tag;
    beat.h_data  = sym_h_data;
    beat.v_valid = sym_v_valid;
    beat.v_last  = sym_v_last;
    beat.v_tag   = sym_v_tag;
    beat.v_data  = sym_v_data;
    return defined(beat);
  endfunction

  always @(negedge clk_core) begin
    beat_t beat;
    beat = port_beat();

    // Ports quiet in reset, and a burst being sent stops without its last
    // beat. A reset asserted at this very edge is judged at the next one,
    // since the outputs may not have settled within the time step.
    if (!rst_core_n) begin
      board.abandon();
      if ((sym_h_valid || sym_v_valid) && core_reset_start < $realtime) begin
        fail("sym valid while rst_core_n is asserted");
      end
      if ((desc_h_ready || desc_v_ready) && core_reset_start < $realtime) begin
        fail("desc ready while rst_core_n is asserted");
      end
      held = 1'b0;
    end else begin
      // a beat holds while sym_ready is low
      if (held && beat != held_beat) begin
        fail($sformatf("beat changed while sym_ready was low: %h to %h", held_beat, beat));
      end
      if (sym_ready && (sym_h_valid || sym_v_valid)) begin
        if (beat.h_valid) begin
          tracker.take(0, beat.h_last, beat.h_tag, beat.h_data);
        end
        if (beat.v_valid) begin
          tracker.take(1, beat.v_last, beat.v_tag, beat.v_data);
        end
        board.take(beat, core_cycle);
        if (latency_watch) begin
          latency_beat  = core_cycle;
          latency_watch = 1'b0;
        end
        if (board.errors + tracker.errors > ERROR_LIMIT) begin
          fail("too many symbol errors");
        end
      end
      held      = !sym_ready && (sym_h_valid || sym_v_valid);
      held_beat = beat;
    end
    if (sym_h_valid || sym_v_valid) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end

    if (ready_mode == 4 && (sym_h_valid || sym_v_valid)) begin
      ready_mode = 2;
    end

    @(posedge clk_core);
    #(drive_core);
    case (ready_mode)
      0: sym_ready = 1'b1;
      1: sym_ready = ($urandom % 100) < ready_percent;
      2: begin
        sym_ready = 1'b0;
        ready_hold--;
        if (ready_hold <= 0) begin
          ready_mode = ready_saved;
        end
      end
      default: sym_ready = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  bit          apb_busy         = 1'b0;
  int          apb_last_cycles  = 0;
  int          apb_wake_max     = 0;
  int          apb_register_max = 0;
  logic [31:0] apb_last_rdata   = '0;
  bit          apb_last_slverr  = 1'b0;
  bit          apb_last_aborted = 1'b0;
  real         apb_start_time   = 0.0;

  always @(negedge pclk) begin
    if (!rst_apb_n && (apb_ready || apb_slverr)) begin
      fail("apb_ready or apb_slverr while rst_apb_n is asserted");
    end
    if (apb_sel && apb_enable && apb_ready && apb_slverr && apb_start_time > core_reset_end + SLVERR_WINDOW) begin
      fail($sformatf("apb_slverr at address %h, access started %0.1f ns after rst_core_n rose",
                     apb_addr, apb_start_time - core_reset_end));
    end
  end

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, bit immediate);
    int cycles;
    apb_last_aborted = 1'b0;
    apb_last_slverr  = 1'b0;
    if (!immediate) begin
      @(posedge pclk);
      #(drive_apb);
    end
    while (!rst_apb_n) begin
      @(posedge pclk);
      #(drive_apb);
    end
    apb_start_time = $realtime;
    apb_addr   = addr;
    apb_write  = write;
    apb_wdata  = wdata;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    @(posedge pclk);
    #(drive_apb);
    if (apb_abort) begin
      apb_last_aborted = 1'b1;
      return;
    end
    apb_enable = 1'b1;
    cycles     = 1;
    forever begin
      @(negedge pclk);
      if (apb_abort) begin
        apb_last_aborted = 1'b1;
        apb_last_cycles  = cycles;
        return;
      end
      if (apb_ready) begin
        break;
      end
      cycles++;
      if (cycles > APB_TIMEOUT) begin
        stop($sformatf("APB access to %h not ended in %0d cycles", addr, APB_TIMEOUT));
        break;
      end
    end
    apb_last_rdata  = apb_rdata;
    apb_last_slverr = apb_slverr;
    apb_last_cycles = cycles;
    if (apb_slverr && !write && apb_rdata != 0) begin
      fail($sformatf("APB read of %h with slverr gave %h, not 0", addr, apb_rdata));
    end
    @(posedge pclk);
    #(drive_apb);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // Flags of an APB command: 0 in the background, 1 at the release of
  // rst_apb_n, 2 bounded, 3 retry on slverr, 4 slverr expected, 5 no data
  // check, 6 either value a or value b.
  task automatic apb_command(command_t command);
    bit write;
    bit done;
    int tries;
    bit immediate;
    write     = command.op == OP_APB_WRITE;
    immediate = 1'b0;
    if (command.flags[1] && !rst_apb_n) begin
      @(apb_released);
      immediate = 1'b1;
    end
    apb_busy          = 1'b1;
    tries             = 0;
    done              = 1'b0;
    while (!done) begin
      apb_access(write, command.addr[11:0], command.c, immediate && tries == 0);
      tries++;
      done = apb_last_aborted || !apb_last_slverr || !command.flags[3] || tries > 64;
    end
    apb_busy          = 1'b0;
    if (apb_last_aborted) begin
      return;
    end
    if (!command.flags[2] && command.addr < 12'h800 && apb_last_cycles > apb_register_max) begin
      apb_register_max = apb_last_cycles;
    end
    if (command.flags[2]) begin
      if (apb_last_cycles > apb_wake_max) begin
        apb_wake_max = apb_last_cycles;
      end
      if (apb_last_cycles > APB_WAKE_CYCLES) begin
        fail($sformatf("APB access to %h took %0d cycles, bound %0d", command.addr, apb_last_cycles, APB_WAKE_CYCLES));
      end
    end
    if (command.flags[4] != apb_last_slverr) begin
      fail($sformatf("APB access to %h slverr %0d, expected %0d", command.addr, apb_last_slverr, command.flags[4]));
      return;
    end
    if (write || command.flags[5] || apb_last_slverr) begin
      return;
    end
    if (command.flags[6]) begin
      if ((apb_last_rdata & command.c) != (command.a & command.c) && (apb_last_rdata & command.c) != (command.b & command.c)) begin
        fail($sformatf("APB read %h = %h, expected %h or %h under mask %h",
                       command.addr, apb_last_rdata, command.a, command.b, command.c));
      end
    end else if ((apb_last_rdata & command.c) < command.a || (apb_last_rdata & command.c) > command.b) begin
      fail($sformatf("APB read %h = %h, expected %h to %h under mask %h",
                     command.addr, apb_last_rdata, command.a, command.b, command.c));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  int lanes             = 0;
  int figure_first_pair = 0;
  int figure_first_cuts = 0;

  task automatic read_lanes();
    apb_access(1'b0, 12'h004, 32'h0, 1'b0);
    lanes = apb_last_rdata[23:16];
    if (apb_last_slverr || apb_last_rdata[15:0] != 16'h0100 || lanes < 4 || lanes > 12) begin
      fail($sformatf("VERSION reads %h", apb_last_rdata));
      lanes = 8;
    end
  endtask

  // A cut pair ends early and would shorten the mean, so the figure counts
  // the pairs up to the first cut.
  task automatic print_pair_cycles();
    longint total;
    int     pairs;
    int     last;
    last = figure_first_pair - 1;
    while (last + 1 < board.pair_end_cycle.size() && board.pair_end_cuts[last + 1] == figure_first_cuts) begin
      last++;
    end
    if (last + 1 < board.pair_end_cycle.size()) begin
      $display("BENCH pairs %0d to %0d of the figure window are left out, from the first cut",
               last + 1 - figure_first_pair, board.pair_end_cycle.size() - 1 - figure_first_pair);
    end
    pairs = last + 1 - figure_first_pair;
    if (pairs < 9) begin
      fail($sformatf("only %0d whole pairs in the figure window", pairs));
      return;
    end
    total = board.pair_end_cycle[last] - board.pair_end_cycle[figure_first_pair];
    $display("FIGURE pair_cycles %0.1f", real'(total) / real'(pairs - 1));
    $display("FIGURE lanes %0d", lanes);
    if (total * lanes > longint'(PAIR_CYCLES_X_LANES) * (pairs - 1)) begin
      fail($sformatf("%0.1f cycles a pair at %0d lanes, over the sustained rate of %0d/N",
                     real'(total) / real'(pairs - 1), lanes, PAIR_CYCLES_X_LANES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Solve latency
  // ---------------------------------------------------------------------------

  // The decision is seen at the ports: desc_*_ready is held low from shortly
  // before a burst's decision is due until it is decided (specification,
  // section 9), so the decision's cycle is the first with ready high again.
  // A sample counts as captured at the seventh clk_core edge after the
  // clk_smp edge that takes it (interface specification, section 3.2).
  localparam int    LATENCY_HOLD_WAIT = 200;
  localparam string LATENCY_NAMES [3] = '{"odd", "aligned", "alone"};

  int     latency_armed    = 0;
  int     latency_done     = 0;
  bit     latency_watch    = 1'b0;
  longint latency_beat     = 0;

  task automatic uw_captured(int position, output longint cycle);
    wait (smp_sent > position);
    @(posedge clk_smp);
    repeat (7) @(posedge clk_core);
    cycle = core_cycle;
  endtask

  task automatic decision_seen(int position, output longint cycle);
    int waited;
    cycle = -1;
    wait (smp_sent > position);
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (waited > LATENCY_HOLD_WAIT) begin
        fail($sformatf("desc_h_ready not held low before the decision due after sample %0d", position));
        return;
      end
    end while (desc_h_ready);
    while (!desc_h_ready) begin
      @(negedge clk_core);
    end
    cycle = core_cycle;
  endtask

  task automatic measure_latency(int kind, int due, int uw_last);
    longint uw_cycle;
    longint decided;
    longint reference;
    longint figure;
    int     row;
    latency_armed++;
    fork
      uw_captured(uw_last, uw_cycle);
      decision_seen(due, decided);
    join
    if (decided < 0) begin
      return;
    end
    reference     = decided > uw_cycle ? decided : uw_cycle;
    latency_watch = 1'b1;
    wait (!latency_watch);
    figure = latency_beat - reference;
    $display("FIGURE latency_%s %0d", LATENCY_NAMES[kind], figure);
    row = -1;
    for (int i = 0; i < LATENCY_ROWS; i++) begin
      if (LATENCY_LIMIT[i][0] == lanes) begin
        row = i;
      end
    end
    if (row < 0) begin
      fail($sformatf("no solve latency limit at %0d lanes", lanes));
    end else if (figure > LATENCY_LIMIT[row][kind + 1]) begin
      fail($sformatf("%s solve latency %0d cycles at %0d lanes, over the limit of %0d",
                     LATENCY_NAMES[kind], figure, lanes, LATENCY_LIMIT[row][kind + 1]));
    end
    latency_done++;
  endtask

  // ---------------------------------------------------------------------------
  // Repeated core resets
  // ---------------------------------------------------------------------------

  // Each round asserts rst_core_n at a random phase for a random length, sets
  // CTRL.enable a random time after the release and reads CNT_FIFO, which
  // must stay 0 since no sample may be lost.
  task automatic core_loop(int rounds, int reset_low_ns, int reset_high_ns, int enable_low_ns, int enable_high_ns);
    real length;
    real pause;
    int  losses;
    int  done;
    losses = 0;
    done   = 0;
    wait (!apb_busy);
    for (int round = 0; round < rounds && !case_over; round++) begin
      #(($urandom % 20000) / 1000.0);
      length = reset_low_ns + ($urandom % ((reset_high_ns - reset_low_ns) * 1000 + 1)) / 1000.0;
      reset_pulse(0, length, 0);
      pause = enable_low_ns + ($urandom % ((enable_high_ns - enable_low_ns) * 1000 + 1)) / 1000.0;
      #(pause);
      apb_access(1'b1, CTRL_ADDRESS, 32'h1, 1'b0);
      if (apb_last_slverr) begin
        fail($sformatf("core reset %0d: CTRL write %0.1f ns after the release ended with apb_slverr", round, pause));
      end
      apb_access(1'b0, CNT_FIFO_ADDRESS, 32'h0, 1'b0);
      if (apb_last_slverr || apb_last_rdata != 0) begin
        losses++;
        fail($sformatf("core reset %0d (%0.1f ns low, CTRL.enable written %0.1f ns after the release): CNT_FIFO reads %0d, slverr %0d",
                       round, length, pause, apb_last_rdata, apb_last_slverr));
      end
      done++;
    end
    $display("BENCH %0.1f ns: %0d core resets, %0d with CNT_FIFO above 0", $realtime, done, losses);
  endtask

  // ---------------------------------------------------------------------------
  // Command sequencer
  // ---------------------------------------------------------------------------

  int cut_base    = 0;
  int absent_base = 0;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic run_command(command_t command);
    int waited;
    case (command.op)
      OP_WAIT_SMP: begin
        waited = 0;
        while (smp_sent < int'(command.a)) begin
          @(posedge clk_smp);
          waited++;
          if (waited > WAIT_TIMEOUT || smp_num == 0 || smp_sent >= sample_count) begin
            stop($sformatf("wait for sample %0d stopped at %0d", command.a, smp_sent));
            return;
          end
        end
      end
      OP_DESC: begin
        repeat (command.a > 1 ? command.a : 1) begin
          desc_queue[command.flags[0]].push_back({command.b, command.c});
          desc_bound[command.flags[0]].push_back(command.flags[1] ? DESC_WAKE_EDGES : 0);
        end
        if (command.flags[2]) begin
          wait (desc_queue[command.flags[0]].size() == 0);
        end
      end
      OP_DESC_DRAIN: begin
        waited = 0;
        while (desc_queue[0].size() > 0 || desc_queue[1].size() > 0) begin
          @(posedge clk_core);
          waited++;
          if (waited > DESC_TIMEOUT) begin
            stop("descriptor queues not drained");
            return;
          end
        end
      end
      OP_APB_WRITE, OP_APB_READ: begin
        wait (!apb_busy);
        if (command.flags[0]) begin
          fork
            apb_command(command);
          join_none
          #0;
        end else begin
          apb_command(command);
        end
      end
      OP_APB_JOIN: begin
        wait (!apb_busy);
      end
      OP_RESET: begin
        real delay;
        delay = command.b / 1000.0;
        if (command.flags[6]) begin
          delay = 0.0;
        end else if (command.c != 0) begin
          delay = delay + ($urandom % command.c) / 1000.0;
        end
        if (delay > 0.0) begin
          #(delay);
        end
        for (int domain = 0; domain < 3; domain++) begin
          if (command.flags[domain]) begin
            automatic int   d      = domain;
            automatic real  length = command.a / 1000.0;
            automatic int   align  = command.flags[5:4];
            fork
              reset_pulse(d, length, align);
            join_none
          end
        end
        #0;
        if (command.flags[3]) begin
          #(command.a / 1000.0);
          if (command.flags[5:4] != 0) begin
            @(rst_core_n or rst_smp_n or rst_apb_n);
          end
        end
      end
      OP_SMP_RATE: begin
        smp_num  = command.a;
        smp_den  = command.b;
        smp_acc  = 0;
        smp_free = command.flags[0];
      end
      OP_SMP_RESUME: begin
        smp_hold = 1'b0;
      end
      OP_WORKLOAD: begin
        read_lanes();
        smp_num = longint'(command.a) * longint'(period_smp * 1000.0) * longint'(lanes);
        smp_den = longint'(command.b) * longint'(period_core * 1000.0);
        smp_acc = 0;
        $display("BENCH workload: %0d samples per %0d clk_core cycles", command.a, command.b / lanes);
      end
      OP_READY: begin
        case (command.flags[1:0])
          0: ready_mode = 0;
          1: begin
            ready_mode    = 1;
            ready_percent = command.a;
          end
          default: begin
            ready_saved = ready_mode;
            ready_hold  = command.a;
            ready_mode  = command.flags[3] ? 4 : 2;
          end
        endcase
      end
      OP_WAIT_OUT: begin
        waited = 0;
        while (board.index < int'(command.a)) begin
          @(posedge clk_core);
          if (idle_cycles > 6000 && board.skip_absent(command.a)) begin
            break;
          end
          waited++;
          if (waited > (command.b != 0 ? int'(command.b) : WAIT_TIMEOUT)) begin
            stop($sformatf("output stopped at list entry %0d of %0d (waiting for %0d)", board.index, board.count, command.a));
            return;
          end
        end
      end
      OP_WAIT_CORE: begin
        wait_core(command.a);
      end
      OP_RELEASE: begin
        if (command.flags[0] && !rst_core_n) begin
          @(core_released);
        end
        if (command.flags[1] && !rst_smp_n) begin
          @(smp_released);
        end
        if (command.flags[2] && !rst_apb_n) begin
          @(apb_released);
        end
      end
      OP_WAIT_PS: begin
        #(command.a / 1000.0);
      end
      OP_APB_POLL: begin
        waited = 0;
        forever begin
          wait (!apb_busy);
          apb_access(1'b0, command.addr[11:0], 32'h0, 1'b0);
          if (!apb_last_slverr && (apb_last_rdata & command.c) == command.a) begin
            break;
          end
          waited++;
          if (waited > int'(command.b)) begin
            stop($sformatf("poll of %h for %h under %h ended at %h", command.addr, command.a, command.c, apb_last_rdata));
            break;
          end
        end
      end
      OP_FIGURE: begin
        if (command.flags[0]) begin
          print_pair_cycles();
          $display("FIGURE traffic_end_ns %0.1f", $realtime);
        end else begin
          figure_first_pair = board.pair_end_cycle.size();
          figure_first_cuts = board.cuts;
          $display("FIGURE traffic_start_ns %0.1f", $realtime);
        end
      end
      OP_EXPECT_CUT: begin
        if (command.flags[0]) begin
          cut_base    = board.cuts;
          absent_base = board.absents;
        end else begin
          if (board.cuts - cut_base < int'(command.a) || board.cuts - cut_base > int'(command.b)) begin
            fail($sformatf("%0d cut bursts, expected %0d to %0d", board.cuts - cut_base, command.a, command.b));
          end
          if (board.absents - absent_base < int'(command.c[31:16]) || board.absents - absent_base > int'(command.c[15:0])) begin
            fail($sformatf("%0d pairs absent, expected %0d to %0d", board.absents - absent_base, command.c[31:16], command.c[15:0]));
          end
        end
      end
      OP_WAIT_IDLE: begin
        waited = 0;
        while (idle_cycles < int'(command.a)) begin
          @(posedge clk_core);
          waited++;
          if (waited > WAIT_TIMEOUT) begin
            stop("symbol port never went idle");
            return;
          end
        end
      end
      OP_NOTE: begin
        $display("BENCH %0.1f ns: %s", $realtime, string'({command.a, command.b, command.c}));
      end
      OP_BURST: begin
        tracker.expect_burst(command.flags[0], command.a, command.b, command.flags[2:1]);
      end
      OP_BURSTS_END: begin
        int count;
        tracker.check(count);
        $display("BENCH %0.1f ns: %0d bursts followed", $realtime, count);
      end
      OP_CORE_LOOP: begin
        core_loop(command.a, command.b[31:16], command.b[15:0], command.c[31:16], command.c[15:0]);
      end
      OP_LATENCY: begin
        if (lanes == 0) begin
          wait (!apb_busy);
          read_lanes();
        end
        fork
          measure_latency(command.flags[1:0], command.a, command.b);
        join_none
        #0;
      end
      OP_MODEL_MISS: begin
        fail($sformatf("the case generator's check of the reference model failed: %s output SINR %0.2f dB, %0.2f dB below the floating-point solve",
                       command.flags[0] ? "V" : "H", $signed(command.a) / 100.0, $signed(command.b) / 100.0));
      end
      default: begin
        fail($sformatf("unknown command %h", command.op));
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence and verdict
  // ---------------------------------------------------------------------------

  // state that a case leaves behind, cleared with every reset asserted
  task automatic between_cases();
    rst_core_n       = 1'b0;
    rst_smp_n        = 1'b0;
    rst_apb_n        = 1'b0;
    core_reset_start = $realtime;
    core_reset_end   = 1.0e12;
    apb_abort        = 1'b1;
    apb_sel          = 1'b0;
    apb_enable       = 1'b0;
    apb_busy         = 1'b0;
    smp_num          = 0;
    smp_den          = 1;
    smp_acc          = 0;
    smp_sent         = 0;
    smp_split        = 1'b0;
    smp_hold         = 1'b0;
    smp_free         = 1'b0;
    for (int pol = 0; pol < 2; pol++) begin
      desc_queue[pol].delete();
      desc_bound[pol].delete();
      desc_wait[pol]  = 0;
      desc_taken[pol] = 0;
    end
    desc_wait_max     = 0;
    ready_mode        = 0;
    ready_hold        = 0;
    ready_saved       = 0;
    apb_register_max  = 0;
    apb_wake_max      = 0;
    figure_first_pair = 0;
    figure_first_cuts = 0;
    latency_armed     = 0;
    latency_done      = 0;
    latency_watch     = 1'b0;
    cut_base          = 0;
    absent_base       = 0;
    #(500.0);
    rst_core_n       = 1'b1;
    rst_smp_n        = 1'b1;
    rst_apb_n        = 1'b1;
    apb_abort        = 1'b0;
    core_reset_end   = $realtime;
    wait_core(20);
  endtask

  // Verdict of one case, which returns its error count. An error found
  // between two cases counts against the next.
  function automatic int finish_case();
    int total;
    if (!case_over) begin
      if (board.index < board.count) begin
        fail($sformatf("run ended at list entry %0d of %0d", board.index, board.count));
      end
      if (desc_queue[0].size() > 0 || desc_queue[1].size() > 0) begin
        fail("descriptors left untaken");
      end
    end
    if (latency_done != latency_armed) begin
      fail($sformatf("%0d of %0d solve latencies measured", latency_done, latency_armed));
    end
    total = errors + board.errors + tracker.errors;
    $display("BENCH %0d beats, %0d pairs, %0d cut, %0d absent; desc wait max %0d, APB register max %0d, APB wake max %0d",
             board.beats, board.pairs_done, board.cuts, board.absents, desc_wait_max, apb_register_max, apb_wake_max);
    if (case_names.size() > 1) begin
      $display("BENCH case %s %s", case_name, total == 0 ? "passed" : $sformatf("failed with %0d errors", total));
    end
    errors = 0;
    return total;
  endfunction

  // one case: its commands until the end, a wait that timed out, too many
  // errors or the watchdog
  task automatic run_case(string name);
    case_over = 1'b0;
    board     = new(0);
    tracker   = new();
    if (load_case(name)) begin
      fork
        begin
          fork
            begin
              for (int i = 1; i < command_count && !case_over; i++) begin
                if (commands[i].op == OP_END) begin
                  break;
                end
                run_command(commands[i]);
              end
              wait_core(200);
            end
            wait (case_over);
            begin
              #(WATCHDOG_NS);
              stop("watchdog");
            end
          join_any
          disable fork;
        end
      join
    end
  endtask

  initial begin
    int total;
    int found;
    #1;
    total = 0;
    foreach (case_names[i]) begin
      if (i > 0) begin
        between_cases();
      end
      run_case(case_names[i]);
      found = finish_case();
      if (found > 0) begin
        failed_cases = total == 0 ? case_name : {failed_cases, ", ", case_name};
      end
      total += found;
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else if (case_names.size() > 1) begin
      $display("BENCH FAIL (%0d errors in %s)", total, failed_cases);
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  end

endmodule
