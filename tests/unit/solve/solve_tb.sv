// -----------------------------------------------------------------------------
// solve_tb.sv : unit testbench of the tap-solve array
// -----------------------------------------------------------------------------

module solve_tb;
  import xpic_pkg::*;

  `include "sizes.svh"

  parameter int LANE_COUNT = SOLVE_LANES;

  localparam real PERIOD   = 9.4118;
  localparam int  RING_LEN = 2048;
  localparam int  WATCHDOG = 40000;
  localparam int  LOSE_AT  = 300;

  localparam int EXPECT_TAPS = 1 << 0;
  localparam int NO_TABLE    = 1 << 1;
  localparam int OVERRUN     = 1 << 2;
  localparam int LOSE_TIME   = 1 << 3;
  localparam int LOAD_B      = 1 << 4;
  localparam int SWAP_DURING = 1 << 5;
  localparam int TABLE_B     = 1 << 6;
  localparam int PRESSURE    = 1 << 7;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [119:0] pair_mem [ITEMS];
  logic [127:0] meta_mem [ITEMS];
  logic [23:0]  ring_h_mem [ITEMS * RING_LEN];
  logic [23:0]  ring_v_mem [ITEMS * RING_LEN];
  logic [31:0]  table_a [512];
  logic [31:0]  table_b [512];
  logic [31:0]  tap_mem [ITEMS * 48];

  initial begin
    $readmemh("tests/unit/solve/vectors/pairs.hex", pair_mem);
    $readmemh("tests/unit/solve/vectors/meta.hex", meta_mem);
    $readmemh("tests/unit/solve/vectors/ring_h.hex", ring_h_mem);
    $readmemh("tests/unit/solve/vectors/ring_v.hex", ring_v_mem);
    $readmemh("tests/unit/solve/vectors/table_a.hex", table_a);
    $readmemh("tests/unit/solve/vectors/table_b.hex", table_b);
    $readmemh("tests/unit/solve/vectors/taps.hex", tap_mem);
  end

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG * ITEMS) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  logic             pair_valid = 1'b0;
  pair_t            pair_data;
  logic             pair_ready;
  logic             bank_rd_req;
  logic             bank_rd_pol;
  logic [10:0]      bank_rd_index;
  logic             bank_rd_ready;
  logic             bank_rd_valid;
  logic [3:0][23:0] bank_rd_data;
  logic [1:0]       ls_en;
  logic [1:0]       ls_we;
  logic [3:0]       ls_wmask;
  logic [1:0][8:0]  ls_addr;
  logic [31:0]      ls_wdata;
  logic [1:0][31:0] ls_rdata;
  logic [1:0]       chol_en0;
  logic [1:0]       chol_we0;
  logic [1:0][3:0]  chol_wmask0;
  logic [1:0][8:0]  chol_addr0;
  logic [1:0][31:0] chol_wdata0;
  logic [1:0][31:0] chol_rdata0;
  logic [1:0]       chol_en1;
  logic [1:0][8:0]  chol_addr1;
  logic [1:0][31:0] chol_rdata1;
  logic             ls_req = 1'b0;
  logic             ls_write = 1'b0;
  logic [8:0]       ls_word = '0;
  logic [31:0]      ls_wdata_apb = '0;
  logic             ls_done;
  logic [31:0]      ls_rdata_apb;
  logic             swap_req = 1'b0;
  logic             swap_ack;
  logic             table_valid;
  logic             active_table;
  logic [23:0]      cfg_noise = '0;
  logic             time_lost = 1'b0;
  logic [31:0]      wr_index_h = '0;
  logic [31:0]      wr_index_v = '0;
  logic             clear_req = 1'b0;
  logic             tap_valid;
  logic [5:0]       tap_index;
  logic [31:0]      tap_data;
  logic             tap_ready = 1'b1;
  logic             commit_valid;
  pair_t            commit_pair;
  logic             commit_ready = 1'b0;
  logic             solve_busy;
  logic [15:0]      cnt_pairs;
  logic [15:0]      cnt_alone;
  logic [15:0]      cnt_notable;
  logic [15:0]      cnt_overrun_solve;

  xpic_solve #(
    .LANE_COUNT (LANE_COUNT)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .region_on         (1'b1),
    .pair_valid        (pair_valid),
    .pair_data         (pair_data),
    .pair_ready        (pair_ready),
    .bank_rd_req       (bank_rd_req),
    .bank_rd_pol       (bank_rd_pol),
    .bank_rd_index     (bank_rd_index),
    .bank_rd_ready     (bank_rd_ready),
    .bank_rd_valid     (bank_rd_valid),
    .bank_rd_data      (bank_rd_data),
    .ls_en             (ls_en),
    .ls_we             (ls_we),
    .ls_wmask          (ls_wmask),
    .ls_addr           (ls_addr),
    .ls_wdata          (ls_wdata),
    .ls_rdata          (ls_rdata),
    .chol_en0          (chol_en0),
    .chol_we0          (chol_we0),
    .chol_wmask0       (chol_wmask0),
    .chol_addr0        (chol_addr0),
    .chol_wdata0       (chol_wdata0),
    .chol_rdata0       (chol_rdata0),
    .chol_en1          (chol_en1),
    .chol_addr1        (chol_addr1),
    .chol_rdata1       (chol_rdata1),
    .ls_req            (ls_req),
    .ls_write          (ls_write),
    .ls_word           (ls_word),
    .ls_wdata_apb      (ls_wdata_apb),
    .ls_done           (ls_done),
    .ls_rdata_apb      (ls_rdata_apb),
    .swap_req          (swap_req),
    .swap_ack          (swap_ack),
    .table_valid       (table_valid),
    .active_table      (active_table),
    .cfg_noise         (cfg_noise),
    .time_lost         (time_lost),
    .wr_index_h        (wr_index_h),
    .wr_index_v        (wr_index_v),
    .clear_req         (clear_req),
    .tap_valid         (tap_valid),
    .tap_index         (tap_index),
    .tap_data          (tap_data),
    .tap_ready         (tap_ready),
    .commit_valid      (commit_valid),
    .commit_pair       (commit_pair),
    .commit_ready      (commit_ready),
    .solve_busy        (solve_busy),
    .cnt_pairs         (cnt_pairs),
    .cnt_alone         (cnt_alone),
    .cnt_notable       (cnt_notable),
    .cnt_overrun_solve (cnt_overrun_solve)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  for (genvar x = 0; x < 2; x++) begin : g_memory
    xpic_sram #(.READ1(1'b0)) u_ls (
      .clk0   (clk),
      .en0    (ls_en[x]),
      .we0    (ls_we[x]),
      .wmask0 (ls_wmask),
      .addr0  (ls_addr[x]),
      .wdata0 (ls_wdata),
      .rdata0 (ls_rdata[x]),
      .clk1   (1'b0),
      .en1    (1'b0),
      .addr1  (9'd0),
      .rdata1 ()
    );

    xpic_sram u_chol (
      .clk0   (clk),
      .en0    (chol_en0[x]),
      .we0    (chol_we0[x]),
      .wmask0 (chol_wmask0[x]),
      .addr0  (chol_addr0[x]),
      .wdata0 (chol_wdata0[x]),
      .rdata0 (chol_rdata0[x]),
      .clk1   (clk),
      .en1    (chol_en1[x]),
      .addr1  (chol_addr1[x]),
      .rdata1 (chol_rdata1[x])
    );
  end

  // ---------------------------------------------------------------------------
  // Sample read service: accepted at edge k, valid in the cycle after edge k+3
  // ---------------------------------------------------------------------------

  int          item = 0;
  logic        pressure = 1'b0;
  logic [3:0]  service_valid = '0;
  logic        service_pol [4];
  logic [10:0] service_index [4];

  always @(negedge clk) begin
    bank_rd_ready <= pressure ? ($urandom % 3 != 0) : 1'b1;
  end

  always @(posedge clk) begin
    service_valid    <= rst_n ? {service_valid[2:0], bank_rd_req & bank_rd_ready} : 4'd0;
    service_pol[0]   <= bank_rd_pol;
    service_index[0] <= bank_rd_index;
    for (int s = 1; s < 4; s++) begin
      service_pol[s]   <= service_pol[s - 1];
      service_index[s] <= service_index[s - 1];
    end
  end

  assign bank_rd_valid = service_valid[3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int slot;
      slot = item * RING_LEN + int'((service_index[3] + 11'(k)));
      bank_rd_data[k] = service_pol[3] ? ring_v_mem[slot] : ring_h_mem[slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d item %0d: %s", cycle, item, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register window and swap
  // ---------------------------------------------------------------------------

  task automatic window_access(input logic write, input int word, input logic [31:0] data,
                               output logic [31:0] read_back);
    @(negedge clk);
    ls_req       = 1'b1;
    ls_write     = write;
    ls_word      = 9'(word);
    ls_wdata_apb = data;
    do begin
      @(posedge clk);
    end while (!ls_done);
    read_back = ls_rdata_apb;
    @(negedge clk);
    ls_req = 1'b0;
  endtask

  task automatic load_table(input logic use_b);
    logic [31:0] value;
    for (int w = 0; w < 512; w++) begin
      window_access(1'b1, w, use_b ? table_b[w] : table_a[w], value);
    end
    for (int w = 0; w < 512; w += 37) begin
      window_access(1'b0, w, '0, value);
      check(value == (use_b ? table_b[w] : table_a[w]), $sformatf("window read back of word %0d", w));
    end
  endtask

  task automatic swap();
    @(negedge clk);
    swap_req = 1'b1;
    do begin
      @(posedge clk);
    end while (!swap_ack);
    @(negedge clk);
    swap_req = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Tap collector
  // ---------------------------------------------------------------------------

  int taps_seen = 0;
  int first_tap_cycle = 0;

  always @(negedge clk) begin
    tap_ready <= pressure ? ($urandom % 4 != 0) : 1'b1;
  end

  always @(posedge clk) begin
    if (tap_valid && tap_ready) begin
      if (taps_seen == 0) begin
        first_tap_cycle <= cycle;
      end
      check(tap_index == 6'(taps_seen), $sformatf("tap index %0d, expected %0d", tap_index, taps_seen));
      check(tap_data == tap_mem[item * 48 + taps_seen],
            $sformatf("tap %0d = %08x, expected %08x", taps_seen, tap_data, tap_mem[item * 48 + taps_seen]));
      taps_seen <= taps_seen + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Items
  // ---------------------------------------------------------------------------

  int expect_pairs = 0;
  int expect_alone = 0;
  int expect_notable = 0;
  int expect_overrun = 0;

  task automatic run_item(input int number);
    int    flags;
    int    accept_cycle;
    pair_t pair;
    logic  swap_seen;

    pair     = pair_t'(pair_mem[number][$bits(pair_t)-1:0]);
    flags    = int'(meta_mem[number][127:96]);
    item     = number;
    pressure = (flags & PRESSURE) != 0;

    if ((flags & LOAD_B) != 0) begin
      load_table(1'b1);
    end

    @(negedge clk);
    taps_seen  = 0;
    cfg_noise  = meta_mem[number][87:64];
    wr_index_h = meta_mem[number][63:32];
    wr_index_v = meta_mem[number][31:0];
    pair_data  = pair;
    pair_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!pair_ready);
    accept_cycle = cycle;
    @(negedge clk);
    pair_valid = 1'b0;

    if ((flags & NO_TABLE) != 0) begin
      expect_notable += (pair.h_valid && pair.v_valid) ? 2 : 1;
      repeat (4) @(posedge clk);
      check(!solve_busy, "solve idle after a pair without a table");
    end else if ((flags & OVERRUN) != 0) begin
      expect_overrun += 2;
      do begin
        @(posedge clk);
      end while (solve_busy);
      check(!commit_valid && taps_seen == 0, "overrun pair left no taps");
    end else if ((flags & LOSE_TIME) != 0) begin
      repeat (LOSE_AT) @(posedge clk);
      @(negedge clk);
      time_lost = 1'b1;
      @(negedge clk);
      time_lost = 1'b0;
      do begin
        @(posedge clk);
      end while (solve_busy);
      check(!commit_valid && taps_seen == 0, "abandoned pair left no taps");
    end else begin
      swap_seen = 1'b0;
      if ((flags & SWAP_DURING) != 0) begin
        repeat (200) @(posedge clk);
        @(negedge clk);
        swap_req = 1'b1;
      end
      do begin
        @(posedge clk);
        swap_seen |= swap_ack;
      end while (!commit_valid);
      check(!swap_seen, "swap held back until the pair boundary");
      repeat (3) @(posedge clk);
      @(negedge clk);
      commit_ready = 1'b1;
      @(posedge clk);
      check(commit_pair == pair, "commit carries the pair record");
      check(taps_seen == 48, $sformatf("48 taps before the commit, saw %0d", taps_seen));
      @(negedge clk);
      commit_ready = 1'b0;
      if (pair.h_valid && pair.v_valid) begin
        expect_pairs++;
      end else begin
        expect_alone++;
      end
      $display("FIGURE solve_cycles item %0d %s %0d first tap %0d %s", number,
               (pair.h_valid && pair.v_valid) ? ((pair.h_start == pair.v_start) ? "aligned" :
               (((pair.h_start ^ pair.v_start) & 1) != 0) ? "odd" : "even") : "alone",
               cycle - accept_cycle, first_tap_cycle - accept_cycle, pressure ? "stalled" : "free");
      if ((flags & SWAP_DURING) != 0) begin
        do begin
          @(posedge clk);
        end while (!swap_ack);
        @(negedge clk);
        swap_req = 1'b0;
        check(active_table == 1'b0, "swap after the pair made table 0 active");
      end
    end
    repeat (5) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Loss of the time base with a restarted write index
  // ---------------------------------------------------------------------------

  // The pair of item `number` again, lost while the correlator requests a V
  // sample. In the edge of the loss the V write index restarts at 0, as the
  // capture's does when it takes the other stream's frame mark as the first
  // of a new time base. The pair is abandoned and no overrun is counted.
  task automatic run_restart(input int number);
    pair_t pair;
    int    counted;

    pair     = pair_t'(pair_mem[number][$bits(pair_t)-1:0]);
    item     = number;
    pressure = 1'b0;
    counted  = int'(cnt_overrun_solve);

    @(negedge clk);
    taps_seen  = 0;
    wr_index_h = meta_mem[number][63:32];
    wr_index_v = meta_mem[number][31:0];
    pair_data  = pair;
    pair_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!pair_ready);
    @(negedge clk);
    pair_valid = 1'b0;

    while (!(bank_rd_req && bank_rd_pol)) begin
      @(negedge clk);
    end
    time_lost  = 1'b1;
    wr_index_v = '0;
    @(negedge clk);
    time_lost = 1'b0;
    do begin
      @(posedge clk);
    end while (solve_busy);
    check(!commit_valid && taps_seen == 0, "pair lost with a restarted index left no taps");
    check(int'(cnt_overrun_solve) == counted,
          $sformatf("cnt_overrun_solve %0d after a loss with a restarted index, expected %0d",
                    cnt_overrun_solve, counted));
    repeat (5) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    check(!table_valid, "no valid table after reset");

    run_item(0);
    load_table(1'b0);
    swap();
    check(table_valid && active_table == 1'b1, "first swap makes table 1 valid and active");
    for (int number = 1; number < ITEMS; number++) begin
      run_item(number);
    end
    for (int number = 0; number < ITEMS; number++) begin
      if ((int'(meta_mem[number][127:96]) & LOSE_TIME) != 0) begin
        run_restart(number);
      end
    end

    check(cnt_pairs == 16'(expect_pairs), $sformatf("cnt_pairs %0d, expected %0d", cnt_pairs, expect_pairs));
    check(cnt_alone == 16'(expect_alone), $sformatf("cnt_alone %0d, expected %0d", cnt_alone, expect_alone));
    check(cnt_notable == 16'(expect_notable), $sformatf("cnt_notable %0d, expected %0d", cnt_notable, expect_notable));
    check(cnt_overrun_solve == 16'(expect_overrun),
          $sformatf("cnt_overrun_solve %0d, expected %0d", cnt_overrun_solve, expect_overrun));
    @(negedge clk);
    clear_req = 1'b1;
    @(negedge clk);
    clear_req = 1'b0;
    check(cnt_pairs == 0 && cnt_alone == 0 && cnt_notable == 0 && cnt_overrun_solve == 0,
          "counters cleared");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
