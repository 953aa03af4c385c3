// -----------------------------------------------------------------------------
// xpic_apb_tb.sv : unit testbench of the APB register unit
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xpic_apb_tb;

  localparam realtime CORE_HALF  = 4.7059;
  localparam realtime APB_HALF   = 10.0;
  localparam realtime RESET_TIME = 320.0;
  localparam int      LANES      = xpic_pkg::LANES;

  // ---------------------------------------------------------------------------
  // Clocks, resets and unit ports
  // ---------------------------------------------------------------------------

  logic        pclk          = 1'b0;
  logic        clk_core      = 1'b0;
  logic        rst_apb_raw_n = 1'b0;
  logic        rst_core_raw_n = 1'b0;
  logic        rst_apb_n;
  logic        rst_core_n;

  logic [11:0] apb_addr   = '0;
  logic        apb_sel    = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write  = 1'b0;
  logic [31:0] apb_wdata  = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        cfg_enable;
  logic [23:0] cfg_frame_len;
  logic [23:0] cfg_noise;
  logic        clear_req;
  logic        ls_req;
  logic        ls_write;
  logic [8:0]  ls_word;
  logic [31:0] ls_wdata_apb;
  logic        ls_done;
  logic [31:0] ls_rdata_apb;
  logic        swap_req;
  logic        swap_ack;

  logic        table_valid       = 1'b0;
  logic        active_table      = 1'b0;
  logic        time_valid        = 1'b0;
  logic        time_lost         = 1'b0;
  logic [3:0]  region_on         = 4'h0;
  logic        sts_smp_in_reset  = 1'b0;
  logic [15:0] cnt [11]          = '{default: '0};

  always #(APB_HALF)  pclk     = ~pclk;
  always #(CORE_HALF) clk_core = ~clk_core;

  xpic_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (rst_apb_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_apb_n)
  );

  xpic_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_raw_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  xpic_apb dut (
    .pclk               (pclk),
    .rst_apb_n          (rst_apb_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .apb_addr           (apb_addr),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .cfg_enable         (cfg_enable),
    .cfg_frame_len      (cfg_frame_len),
    .cfg_noise          (cfg_noise),
    .clear_req          (clear_req),
    .ls_req             (ls_req),
    .ls_write           (ls_write),
    .ls_word            (ls_word),
    .ls_wdata_apb       (ls_wdata_apb),
    .ls_done            (ls_done),
    .ls_rdata_apb       (ls_rdata_apb),
    .swap_req           (swap_req),
    .swap_ack           (swap_ack),
    .table_valid        (table_valid),
    .active_table       (active_table),
    .time_valid         (time_valid),
    .time_lost          (time_lost),
    .region_on          (region_on),
    .sts_smp_in_reset   (sts_smp_in_reset),
    .cnt_pairs          (cnt[0]),
    .cnt_alone          (cnt[1]),
    .cnt_late           (cnt[2]),
    .cnt_overrun_queued (cnt[3]),
    .cnt_overrun_solve  (cnt[4]),
    .cnt_overrun        (cnt[5]),
    .cnt_notime         (cnt[6]),
    .cnt_badframe       (cnt[7]),
    .cnt_notable        (cnt[8]),
    .cnt_flush          (cnt[9]),
    .cnt_fifo_overflow  (cnt[10])
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("BENCH FAIL at %0t: %s", $realtime, what);
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Shadow table responder
  // ---------------------------------------------------------------------------

  // Answers ls_req after ls_delay cycles, or holds it while ls_hold is set, as
  // a closed solve region would.
  logic [31:0] ls_mem    [512];
  int          ls_writes [512];
  int          ls_delay = 0;
  bit          ls_hold  = 1'b0;
  int          ls_count;
  logic        ls_req_q;
  logic        ls_done_q;
  logic [41:0] ls_cmd_q;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ls_done      <= 1'b0;
      ls_rdata_apb <= '0;
      ls_count     <= 0;
    end else begin
      ls_done <= 1'b0;
      if (ls_req && !ls_done && !ls_hold) begin
        if (ls_count >= ls_delay) begin
          ls_done  <= 1'b1;
          ls_count <= 0;
          if (ls_write) begin
            ls_mem[ls_word]    <= ls_wdata_apb;
            ls_writes[ls_word] <= ls_writes[ls_word] + 1;
          end else begin
            ls_rdata_apb <= ls_mem[ls_word];
          end
        end else begin
          ls_count <= ls_count + 1;
        end
      end
    end
  end

  // request held and unchanged until ls_done
  always @(posedge clk_core) begin
    if (rst_core_n && ls_req_q && !ls_done_q && !ls_req) fail("ls_req fell before ls_done");
    if (rst_core_n && ls_req_q && !ls_done_q && ls_cmd_q != {ls_write, ls_word, ls_wdata_apb})
      fail("window request changed while open");
    ls_req_q  <= ls_req;
    ls_done_q <= ls_done;
    ls_cmd_q  <= {ls_write, ls_word, ls_wdata_apb};
  end

  // ---------------------------------------------------------------------------
  // Swap responder and clear monitor
  // ---------------------------------------------------------------------------

  bit swap_hold = 1'b1;
  int swaps     = 0;
  int clear_run = 0;
  int clear_len = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      swap_ack <= 1'b0;
    end else begin
      swap_ack <= swap_req && !swap_ack && !swap_hold;
      if (swap_req && !swap_ack && !swap_hold) swaps++;
    end
  end

  always @(posedge clk_core) begin
    if (clear_req === 1'b1) begin
      clear_run++;
    end else if (clear_run != 0) begin
      clear_len = clear_run;
      clear_run = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Access lengths
  // ---------------------------------------------------------------------------

  // clk_core edges from the request toggle to the edge that returns the
  // acknowledge, that edge included
  int core_edges   = 0;
  int request_edge = 0;
  int ack_edges    = 0;

  always @(posedge clk_core) core_edges++;
  always @(dut.request_toggle) request_edge = core_edges;
  always @(dut.ack_toggle) ack_edges = core_edges - request_edge;

  typedef struct {
    int count;
    int pclk_min;
    int pclk_max;
    int core_min;
    int core_max;
  } span_t;

  bit    measuring     = 1'b0;
  span_t register_span = '{0, 1000, 0, 1000, 0};
  span_t window_span   = '{0, 1000, 0, 1000, 0};

  function automatic span_t widen(input span_t span, input int pclk_cycles, input int core_cycles);
    span.count++;
    if (pclk_cycles < span.pclk_min) span.pclk_min = pclk_cycles;
    if (pclk_cycles > span.pclk_max) span.pclk_max = pclk_cycles;
    if (core_cycles < span.core_min) span.core_min = core_cycles;
    if (core_cycles > span.core_max) span.core_max = core_cycles;
    return span;
  endfunction

  function automatic string span_text(input span_t span);
    return $sformatf("%0d accesses, pclk cycles %0d to %0d, clk_core edges from request to acknowledge %0d to %0d",
                     span.count, span.pclk_min, span.pclk_max, span.core_min, span.core_max);
  endfunction

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // Drives just after the rising edge and samples apb_ready at the falling edge,
  // which shows the level that the next rising edge takes. An APB reset ends
  // the access at once when abort_on_reset is set.
  bit          abort_on_reset = 1'b0;
  logic [31:0] last_rdata;
  logic        last_error;
  int          last_cycles;
  bit          last_aborted;

  task automatic apb_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata);
    bit served;
    bit window_open;

    served       = 1'b0;
    window_open  = ls_delay == 0 && !ls_hold;
    ack_edges    = 0;
    last_aborted = 1'b0;
    last_error   = 1'b0;
    last_rdata   = 'x;
    apb_addr     = addr;
    apb_write    = write;
    apb_wdata    = wdata;
    apb_sel      = 1'b1;
    apb_enable   = 1'b0;
    last_cycles  = 1;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    forever begin
      last_cycles++;
      @(negedge pclk);
      if (abort_on_reset && !rst_apb_raw_n) begin
        last_aborted = 1'b1;
        break;
      end
      if (apb_ready === 1'b1) begin
        last_rdata = apb_rdata;
        last_error = apb_slverr;
        served     = 1'b1;
        @(posedge pclk);
        #1;
        break;
      end
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0) fail("apb_ready or apb_slverr unknown or early");
      if (last_cycles > 400) begin
        fail($sformatf("access to 0x%03h hangs", addr));
        break;
      end
    end
    apb_sel    = 1'b0;
    apb_enable = 1'b0;

    // lengths of accesses served without a reset
    if (measuring && served && last_error === 1'b0) begin
      if (!addr[11]) register_span = widen(register_span, last_cycles, ack_edges);
      else if (!write && window_open) window_span = widen(window_span, last_cycles, ack_edges);
    end
  endtask

  task automatic apb_write_word(input logic [11:0] addr, input logic [31:0] wdata);
    apb_access(addr, 1'b1, wdata);
    if (last_error !== 1'b0) fail($sformatf("write 0x%03h ended with slverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    apb_access(addr, 1'b0, '0);
    if (last_error !== 1'b0) fail($sformatf("%s: read 0x%03h ended with slverr", what, addr));
    else if (last_rdata !== expected)
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, addr, last_rdata, expected));
  endtask

  task automatic pclk_step(input int count);
    repeat (count) @(posedge pclk);
    #1;
  endtask

  task automatic core_step(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic pulse_apb_reset();
    rst_apb_raw_n = 1'b0;
    #(RESET_TIME);
    rst_apb_raw_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    rst_core_raw_n = 1'b0;
    #(RESET_TIME);
    rst_core_raw_n = 1'b1;
  endtask

  // to the first pclk cycle in which the synchronized APB reset is released
  task automatic first_apb_cycle();
    @(posedge rst_apb_n);
    #1;
  endtask

  task automatic wait_window_idle();
    int guard;
    guard = 0;
    while (ls_req === 1'b1 && guard < 1000) begin
      core_step(1);
      guard++;
    end
    if (ls_req !== 1'b0) fail("ls_req never fell");
    core_step(2);
  endtask

  // ---------------------------------------------------------------------------
  // Register tests
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE      = 32'h5850_4943;
  localparam logic [31:0] VERSION_VALUE = {8'h00, 8'(LANES), 16'h0100};
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_VERSION  = 12'h004;
  localparam logic [11:0] ADDR_CTRL     = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h00c;
  localparam logic [11:0] ADDR_FRAME    = 12'h010;
  localparam logic [11:0] ADDR_NOISE    = 12'h014;
  localparam logic [11:0] ADDR_CNT      = 12'h020;
  localparam logic [11:0] ADDR_WINDOW   = 12'h800;

  function automatic logic [15:0] saturate(input int value);
    return value > 16'hffff ? 16'hffff : 16'(value);
  endfunction

  function automatic logic [31:0] counter_value(input int index);
    case (index)
      3:       return {16'h0, saturate(int'(cnt[3]) + int'(cnt[4]) + int'(cnt[5]))};
      4:       return {16'h0, saturate(int'(cnt[6]) + int'(cnt[7]))};
      5:       return {16'h0, cnt[8]};
      6:       return {16'h0, cnt[9]};
      7:       return {16'h0, cnt[10]};
      default: return {16'h0, cnt[index]};
    endcase
  endfunction

  task automatic check_reset_values(input string what);
    apb_expect(ADDR_ID,      ID_VALUE,      {what, " ID"});
    apb_expect(ADDR_VERSION, VERSION_VALUE, {what, " VERSION"});
    apb_expect(ADDR_CTRL,    32'h0,         {what, " CTRL"});
    apb_expect(ADDR_STATUS,  32'h200,       {what, " STATUS"});
    apb_expect(ADDR_FRAME,   32'h0,         {what, " FRAME_LEN"});
    apb_expect(ADDR_NOISE,   32'h0,         {what, " NOISE"});
    if (cfg_enable !== 1'b0 || cfg_frame_len !== '0 || cfg_noise !== '0 || clear_req !== 1'b0 ||
        swap_req !== 1'b0 || ls_req !== 1'b0)
      fail({what, ": outputs not at reset values"});
  endtask

  task automatic test_registers();
    logic [31:0] pattern;

    check_reset_values("reset");
    for (int i = 0; i < 8; i++) cnt[i] = 16'(i + 1) * 16'h0111;
    for (int i = 8; i < 11; i++) cnt[i] = 16'(i + 1) * 16'h0111;
    for (int i = 0; i < 8; i++) apb_expect(ADDR_CNT + 12'(4 * i), counter_value(i), $sformatf("counter %0d", i));

    // unmapped words read 0 and ignore writes
    foreach (pattern_addr[i]) begin
      apb_write_word(pattern_addr[i], 32'hffff_ffff);
      apb_expect(pattern_addr[i], 32'h0, "unmapped");
    end

    // read/write registers
    apb_write_word(ADDR_FRAME, 32'hffff_ffff);
    apb_expect(ADDR_FRAME, 32'h00ff_ffff, "FRAME_LEN ones");
    if (cfg_frame_len !== 24'hff_ffff) fail("cfg_frame_len");
    apb_write_word(ADDR_FRAME, 32'h5a12_3456);
    apb_expect(ADDR_FRAME, 32'h0012_3456, "FRAME_LEN pattern");
    if (cfg_frame_len !== 24'h12_3456) fail("cfg_frame_len pattern");
    apb_write_word(ADDR_NOISE, 32'hffff_ffff);
    apb_expect(ADDR_NOISE, 32'h00ff_ffff, "NOISE ones");
    apb_write_word(ADDR_NOISE, 32'h1234_a5c3);
    apb_expect(ADDR_NOISE, 32'h0034_a5c3, "NOISE pattern");
    if (cfg_noise !== 24'h34a5c3) fail("cfg_noise");
    apb_write_word(ADDR_CTRL, 32'hffff_fcff);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL enable");
    if (cfg_enable !== 1'b1 || swap_req !== 1'b0 || clear_req !== 1'b0) fail("CTRL write touched swap or clear");
    apb_write_word(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL cleared");
    if (cfg_enable !== 1'b0) fail("cfg_enable not cleared");
    apb_write_word(ADDR_CTRL, 32'h1);

    // read-only registers ignore writes
    apb_write_word(ADDR_ID, 32'h0);
    apb_write_word(ADDR_VERSION, 32'h0);
    for (int i = 0; i < 8; i++) apb_write_word(ADDR_CNT + 12'(4 * i), 32'h0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after write");
    apb_expect(ADDR_VERSION, VERSION_VALUE, "VERSION after write");
    for (int i = 0; i < 8; i++) apb_expect(ADDR_CNT + 12'(4 * i), counter_value(i), $sformatf("counter %0d after write", i));
    apb_write_word(ADDR_STATUS, 32'hffff_fdff);
    apb_expect(ADDR_STATUS, 32'h200, "STATUS after write without bit 9");

    // status fields
    apb_write_word(ADDR_STATUS, 32'h200);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS time_lost cleared");
    time_valid = 1'b1;
    apb_expect(ADDR_STATUS, 32'h001, "STATUS time_valid");
    time_valid  = 1'b0;
    table_valid = 1'b1;
    apb_expect(ADDR_STATUS, 32'h002, "STATUS table_valid");
    table_valid  = 1'b0;
    active_table = 1'b1;
    apb_expect(ADDR_STATUS, 32'h004, "STATUS active_table");
    active_table = 1'b0;
    for (int r = 0; r < 4; r++) begin
      region_on = 4'(1 << r);
      apb_expect(ADDR_STATUS, 32'(16 << r), $sformatf("STATUS region_on %0d", r));
    end
    region_on        = 4'h0;
    sts_smp_in_reset = 1'b1;
    apb_expect(ADDR_STATUS, 32'h100, "STATUS smp_in_reset");
    sts_smp_in_reset = 1'b0;
    @(posedge clk_core);
    #1;
    time_lost = 1'b1;
    @(posedge clk_core);
    #1;
    time_lost = 1'b0;
    apb_expect(ADDR_STATUS, 32'h200, "STATUS time_lost sticky");
    apb_write_word(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, 32'h200, "STATUS time_lost kept by a write of 0");
    apb_write_word(ADDR_STATUS, 32'h200);
    apb_expect(ADDR_STATUS, 32'h000, "STATUS time_lost write 1 to clear");

    // counter sums saturate
    cnt[3] = 16'hffff;
    cnt[4] = 16'h0001;
    cnt[5] = 16'h0000;
    apb_expect(12'h02c, 32'hffff, "CNT_OVERRUN saturates");
    cnt[3] = 16'h7fff;
    cnt[4] = 16'h4000;
    cnt[5] = 16'h3fff;
    apb_expect(12'h02c, 32'hfffe, "CNT_OVERRUN below saturation");
    cnt[5] = 16'h4001;
    apb_expect(12'h02c, 32'hffff, "CNT_OVERRUN at the limit");
    cnt[6] = 16'h8000;
    cnt[7] = 16'h8000;
    apb_expect(12'h030, 32'hffff, "CNT_NOTIME saturates");
    cnt[7] = 16'h7fff;
    apb_expect(12'h030, 32'hffff, "CNT_NOTIME at the limit");
    cnt[6] = 16'h0003;
    cnt[7] = 16'h0004;
    apb_expect(12'h030, 32'h0007, "CNT_NOTIME sum");
  endtask

  logic [11:0] pattern_addr [6] = '{12'h018, 12'h01c, 12'h040, 12'h100, 12'h400, 12'h7fc};

  // ---------------------------------------------------------------------------
  // Swap and clear
  // ---------------------------------------------------------------------------

  task automatic test_swap_clear();
    int swaps_before;

    swaps_before = swaps;
    swap_hold    = 1'b1;
    apb_write_word(ADDR_CTRL, 32'h101);
    if (swap_req !== 1'b1) fail("swap_req not raised");
    apb_expect(ADDR_CTRL, 32'h101, "CTRL swap pending");
    apb_expect(ADDR_STATUS, 32'h008, "STATUS swap_pending");
    core_step(20);
    if (swap_req !== 1'b1) fail("swap_req not held until swap_ack");
    swap_hold = 1'b0;
    core_step(3);
    if (swap_req !== 1'b0) fail("swap_req not cleared by swap_ack");
    if (swaps != swaps_before + 1) fail($sformatf("%0d swaps for one request", swaps - swaps_before));
    apb_expect(ADDR_CTRL, 32'h1, "CTRL swap done");
    apb_expect(ADDR_STATUS, 32'h000, "STATUS swap done");

    // a second write while a swap is pending joins it
    swaps_before = swaps;
    swap_hold    = 1'b1;
    apb_write_word(ADDR_CTRL, 32'h101);
    apb_write_word(ADDR_CTRL, 32'h101);
    swap_hold = 1'b0;
    core_step(6);
    if (swap_req !== 1'b0) fail("swap_req left high after a joined swap");
    if (swaps != swaps_before + 1) fail($sformatf("%0d swaps for two joined requests", swaps - swaps_before));

    clear_len = 0;
    apb_write_word(ADDR_CTRL, 32'h201);
    core_step(12);
    if (clear_len != 8) fail($sformatf("clear_req high for %0d cycles, expected 8", clear_len));
    apb_expect(ADDR_CTRL, 32'h1, "CTRL clear reads 0");
  endtask

  // ---------------------------------------------------------------------------
  // Shadow table window
  // ---------------------------------------------------------------------------

  task automatic test_window();
    logic [8:0]  word  [20];
    logic [31:0] value [20];
    int          hold_cycles;

    for (int i = 0; i < 20; i++) begin
      word[i]  = i == 0 ? 9'd0 : i == 1 ? 9'd511 : 9'($urandom_range(0, 511));
      value[i] = $urandom;
      for (int j = 0; j < i; j++) if (word[j] == word[i]) word[i] = word[i] ^ 9'h100;
    end
    for (int i = 0; i < 20; i++) begin
      ls_delay = $urandom_range(0, 6);
      ls_writes[word[i]] = 0;
      apb_write_word(ADDR_WINDOW | {word[i], 2'b00}, value[i]);
      if (ls_writes[word[i]] != 1) fail($sformatf("window word %0d written %0d times", word[i], ls_writes[word[i]]));
    end
    for (int i = 19; i >= 0; i--) begin
      ls_delay = $urandom_range(0, 6);
      apb_expect(ADDR_WINDOW | {word[i], 2'b00}, value[i], $sformatf("window word %0d", word[i]));
      if (ls_mem[word[i]] !== value[i]) fail($sformatf("shadow word %0d holds 0x%08h", word[i], ls_mem[word[i]]));
    end

    // closed region: apb_ready stays low until the responder answers
    ls_delay = 0;
    ls_hold  = 1'b1;
    fork
      apb_access(ADDR_WINDOW | 12'h010, 1'b0, '0);
      begin
        core_step(60);
        hold_cycles = last_cycles;
        ls_hold = 1'b0;
      end
    join
    if (hold_cycles < 20) fail("window access ended while the region was closed");
    if (last_error !== 1'b0 || last_rdata !== ls_mem[4]) fail("window read after a closed region");
  endtask

  // ---------------------------------------------------------------------------
  // Latency
  // ---------------------------------------------------------------------------

  task automatic report_latency();
    int read_cycles;
    int write_cycles;
    int window_cycles;

    ls_delay = 0;
    apb_access(ADDR_ID, 1'b0, '0);
    read_cycles = last_cycles;
    apb_access(ADDR_NOISE, 1'b1, 32'h0);
    write_cycles = last_cycles;
    apb_access(ADDR_WINDOW, 1'b0, '0);
    window_cycles = last_cycles;
    $display("latency in pclk cycles, setup phase included: register read %0d, register write %0d, window read with an open region %0d",
             read_cycles, write_cycles, window_cycles);
    $display("latency of register reads and writes: %s", span_text(register_span));
    $display("latency of window reads with an open region: %s", span_text(window_span));
    if (register_span.count == 0 || window_span.count == 0) fail("no access lengths measured");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    int slverr_seen;
    int served_seen;

    // access while clk_core logic is in reset
    rst_core_raw_n = 1'b0;
    pclk_step(6);
    apb_access(ADDR_ID, 1'b0, '0);
    if (last_error !== 1'b1 || last_rdata !== 32'h0) fail("read in core reset without slverr");
    if (last_cycles != 2) fail($sformatf("slverr took %0d cycles", last_cycles));
    ls_writes[7] = 0;
    apb_access(ADDR_WINDOW | 12'h01c, 1'b1, 32'h1234_5678);
    if (last_error !== 1'b1) fail("window write in core reset without slverr");
    if (ls_writes[7] != 0 || ls_req !== 1'b0) fail("window write in core reset reached the table");
    pclk_step(10);
    rst_core_raw_n = 1'b1;

    // access in the first pclk cycle after the synchronized core reset ends
    @(posedge rst_core_n);
    @(posedge pclk);
    #1;
    apb_access(ADDR_ID, 1'b0, '0);
    if (!(last_error === 1'b1 && last_rdata === 32'h0) && !(last_error === 1'b0 && last_rdata === ID_VALUE))
      fail("first access after core reset");
    $display("first access after the core reset: %s in %0d cycles", last_error ? "slverr" : "served", last_cycles);
    apb_expect(ADDR_ID, ID_VALUE, "second access after core reset");

    // core reset arriving at every point of an access in flight
    slverr_seen = 0;
    served_seen = 0;
    for (int offset = 0; offset < 260; offset += 7) begin
      for (int kind = 0; kind < 2; kind++) begin
        ls_delay = 6;
        apb_write_word(ADDR_FRAME, 32'h77);
        fork
          apb_access(kind == 0 ? ADDR_FRAME : ADDR_WINDOW | 12'h020, 1'b0, '0);
          begin
            #(offset);
            pulse_core_reset();
          end
        join
        if (last_error === 1'b1) begin
          slverr_seen++;
          if (last_rdata !== 32'h0) fail("slverr with data");
        end else if (last_error === 1'b0) begin
          served_seen++;
          if (kind == 0 && last_rdata !== 32'h77) fail($sformatf("core reset at %0d ns: read gave 0x%08h", offset, last_rdata));
          if (kind == 1 && last_rdata !== ls_mem[8]) fail($sformatf("core reset at %0d ns: window read gave 0x%08h", offset, last_rdata));
        end else begin
          fail("access ended with unknown slverr");
        end
        @(posedge rst_core_n);
        pclk_step(4);
        apb_expect(ADDR_FRAME, 32'h0, $sformatf("FRAME_LEN after core reset at %0d ns", offset));
        apb_write_word(ADDR_STATUS, 32'h200);
      end
    end
    $display("core reset in flight: %0d accesses ended with slverr, %0d served before the reset", slverr_seen, served_seen);
    if (slverr_seen == 0 || served_seen == 0) fail("core reset sweep missed one of the outcomes");
    ls_delay = 0;
  endtask

  // ---------------------------------------------------------------------------
  // APB reset alone
  // ---------------------------------------------------------------------------

  task automatic test_apb_reset();
    int landed;
    int lost;
    logic [31:0] value;

    landed = 0;
    lost   = 0;
    abort_on_reset = 1'b1;
    for (int offset = 0; offset < 260; offset += 5) begin
      for (int kind = 0; kind < 2; kind++) begin
        value = 32'(offset * 2 + kind + 1);
        ls_delay = 4;
        ls_writes[9] = 0;
        apb_write_word(ADDR_FRAME, 32'h0);
        fork
          if (kind == 0) apb_access(ADDR_FRAME, 1'b1, value);
          else apb_access(ADDR_WINDOW | 12'h024, 1'b1, value);
          begin
            #(offset);
            pulse_apb_reset();
          end
        join

        // access in the first cycle after the APB reset ends
        first_apb_cycle();
        apb_expect(ADDR_ID, ID_VALUE, $sformatf("first access after APB reset at %0d ns", offset));
        wait_window_idle();
        if (kind == 0) begin
          apb_access(ADDR_FRAME, 1'b0, '0);
          if (last_rdata === value) landed++;
          else if (last_rdata === 32'h0) lost++;
          else fail($sformatf("APB reset at %0d ns: FRAME_LEN holds 0x%08h", offset, last_rdata));
        end else begin
          if (ls_writes[9] == 1 && ls_mem[9] === value) landed++;
          else if (ls_writes[9] == 0) lost++;
          else fail($sformatf("APB reset at %0d ns: window write landed %0d times", offset, ls_writes[9]));
        end
        apb_expect(ADDR_CTRL, 32'h1, "CTRL kept through an APB reset");
      end
    end
    abort_on_reset = 1'b0;
    $display("APB reset in flight: %0d writes landed once, %0d dropped", landed, lost);
    if (landed == 0 || lost == 0) fail("APB reset sweep missed one of the outcomes");
  endtask

  // ---------------------------------------------------------------------------
  // Both resets together
  // ---------------------------------------------------------------------------

  task automatic test_both_resets();
    fork
      pulse_apb_reset();
      pulse_core_reset();
    join
    first_apb_cycle();
    apb_access(ADDR_ID, 1'b0, '0);
    if (!(last_error === 1'b1 && last_rdata === 32'h0) && !(last_error === 1'b0 && last_rdata === ID_VALUE))
      fail("first access after both resets");
    pclk_step(4);
    check_reset_values("both resets");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    for (int i = 0; i < 512; i++) begin
      ls_mem[i]    = 32'h1000_0000 + 32'(i);
      ls_writes[i] = 0;
    end
    #(RESET_TIME);
    rst_apb_raw_n  = 1'b1;
    rst_core_raw_n = 1'b1;
    first_apb_cycle();
    apb_expect(ADDR_ID, ID_VALUE, "first access after reset");
    pclk_step(2);

    measuring = 1'b1;
    test_registers();
    test_swap_clear();
    test_window();
    report_latency();
    measuring = 1'b0;
    test_apb_reset();
    test_core_reset();
    test_both_resets();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
