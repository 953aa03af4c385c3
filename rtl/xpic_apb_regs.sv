// -----------------------------------------------------------------------------
// xpic_apb_regs.sv : register file on the clk_core side of APB
// -----------------------------------------------------------------------------

module xpic_apb_regs
  import xpic_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,

  input  logic        request_toggle,
  input  logic [9:0]  request_word,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        ack_toggle,
  output logic [31:0] response_data,

  output logic        cfg_enable,
  output logic [23:0] cfg_frame_len,
  output logic [23:0] cfg_noise,
  output logic        clear_req,

  output logic        ls_req,
  output logic        ls_write,
  output logic [8:0]  ls_word,
  output logic [31:0] ls_wdata_apb,
  input  logic        ls_done,
  input  logic [31:0] ls_rdata_apb,

  output logic        swap_req,
  input  logic        swap_ack,
  input  logic        table_valid,
  input  logic        active_table,

  input  logic        time_valid,
  input  logic        time_lost,
  input  logic [3:0]  region_on,
  input  logic        sts_smp_in_reset,

  input  logic [15:0] cnt_pairs,
  input  logic [15:0] cnt_alone,
  input  logic [15:0] cnt_late,
  input  logic [15:0] cnt_overrun_queued,
  input  logic [15:0] cnt_overrun_solve,
  input  logic [15:0] cnt_overrun,
  input  logic [15:0] cnt_notime,
  input  logic [15:0] cnt_badframe,
  input  logic [15:0] cnt_notable,
  input  logic [15:0] cnt_flush,
  input  logic [15:0] cnt_fifo_overflow
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE      = 32'h5850_4943;
  localparam logic [31:0] VERSION_VALUE = {8'h00, 8'(LANES), 16'h0100};

  localparam logic [3:0] WORD_ID          = 4'h0;
  localparam logic [3:0] WORD_VERSION     = 4'h1;
  localparam logic [3:0] WORD_CTRL        = 4'h2;
  localparam logic [3:0] WORD_STATUS      = 4'h3;
  localparam logic [3:0] WORD_FRAME_LEN   = 4'h4;
  localparam logic [3:0] WORD_NOISE       = 4'h5;
  localparam logic [3:0] WORD_CNT_PAIRS   = 4'h8;
  localparam logic [3:0] WORD_CNT_ALONE   = 4'h9;
  localparam logic [3:0] WORD_CNT_LATE    = 4'ha;
  localparam logic [3:0] WORD_CNT_OVERRUN = 4'hb;
  localparam logic [3:0] WORD_CNT_NOTIME  = 4'hc;
  localparam logic [3:0] WORD_CNT_NOTABLE = 4'hd;
  localparam logic [3:0] WORD_CNT_FLUSH   = 4'he;
  localparam logic [3:0] WORD_CNT_FIFO    = 4'hf;

  localparam int CTRL_ENABLE     = 0;
  localparam int CTRL_SWAP       = 8;
  localparam int CTRL_CLEAR      = 9;
  localparam int STATUS_LOST     = 9;
  localparam int CLEAR_CYCLES    = 8;

  logic        apb_running;
  logic        request_sync;
  logic        request_q;
  logic [9:0]  word_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        start;
  logic        window;
  logic        register_write;
  logic        taken_q;
  logic        answer_q;
  logic        dropped_q;
  logic        ls_answer;
  logic [15:0] select_q;
  logic [31:0] read_value;
  logic        time_lost_q;
  logic [2:0]  clear_count_q;
  logic [17:0] overrun_total;
  logic [16:0] notime_total;
  logic [15:0] overrun_sum_q;
  logic [15:0] notime_sum_q;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  xpic_sync #(
    .RESET_VALUE (1'b1)
  ) u_apb_running (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rst_apb_n),
    .sync_out (apb_running)
  );

  xpic_sync u_request (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // The request passes one stage more than the APB reset flag. An APB reset
  // clears the request toggle, and the flag must arrive no later, so that the
  // cleared toggle is never taken for a new request.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Request capture and decode
  // ---------------------------------------------------------------------------

  // The request fields are taken into clk_core registers on the edge that
  // passes the new toggle to request_q, so that the crossing ends on a
  // register and the decode and read select are timed within clk_core. The
  // pclk side holds the fields from the toggle to the acknowledge, and the
  // toggle needs two clk_core edges to reach request_sync, so they have
  // settled by then.
  always_ff @(posedge clk_core) begin
    if (request_sync != request_q) begin
      word_q  <= request_word;
      write_q <= request_write;
      wdata_q <= request_wdata;
    end
  end

  assign start          = (request_q != taken_q) & apb_running & ~ls_req;
  assign window         = word_q[9];
  assign register_write = answer_q & write_q;
  assign ls_answer      = ls_req & ls_done & ~dropped_q & apb_running;

  // ---------------------------------------------------------------------------
  // Word select and read multiplexer
  // ---------------------------------------------------------------------------

  // The word decode is registered, one bit per word, and register writes and
  // the multiplexer use it a cycle later, because decode and multiplexer in
  // one cycle missed setup. word_q holds from the start cycle to the
  // acknowledge, so the select is valid in the answer cycle. A window access
  // or an unmapped word selects nothing and reads 0.
  always_ff @(posedge clk_core) begin
    select_q <= '0;
    if (word_q[9:4] == '0) begin
      select_q[word_q[3:0]] <= 1'b1;
    end
  end

  assign read_value = ({32{select_q[WORD_ID]}}          & ID_VALUE)
                    | ({32{select_q[WORD_VERSION]}}     & VERSION_VALUE)
                    | ({32{select_q[WORD_CTRL]}}        & {22'h0, 1'b0, swap_req, 7'h0, cfg_enable})
                    | ({32{select_q[WORD_STATUS]}}      & {22'h0, time_lost_q, sts_smp_in_reset, region_on, swap_req, active_table, table_valid, time_valid})
                    | ({32{select_q[WORD_FRAME_LEN]}}   & {8'h0, cfg_frame_len})
                    | ({32{select_q[WORD_NOISE]}}       & {8'h0, cfg_noise})
                    | ({32{select_q[WORD_CNT_PAIRS]}}   & {16'h0, cnt_pairs})
                    | ({32{select_q[WORD_CNT_ALONE]}}   & {16'h0, cnt_alone})
                    | ({32{select_q[WORD_CNT_LATE]}}    & {16'h0, cnt_late})
                    | ({32{select_q[WORD_CNT_OVERRUN]}} & {16'h0, overrun_sum_q})
                    | ({32{select_q[WORD_CNT_NOTIME]}}  & {16'h0, notime_sum_q})
                    | ({32{select_q[WORD_CNT_NOTABLE]}} & {16'h0, cnt_notable})
                    | ({32{select_q[WORD_CNT_FLUSH]}}   & {16'h0, cnt_flush})
                    | ({32{select_q[WORD_CNT_FIFO]}}    & {16'h0, cnt_fifo_overflow});

  // ---------------------------------------------------------------------------
  // Response and acknowledge
  // ---------------------------------------------------------------------------

  // taken_q follows the request toggle in the start cycle, so that an access
  // starts once. A register access is carried out and answered in the cycle
  // after its start, a window access is answered on ls_done. While APB logic
  // is in reset both toggles return to their reset value and a window access
  // still open is marked dropped, so it completes at the shadow table but is
  // not answered.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      taken_q    <= 1'b0;
      answer_q   <= 1'b0;
      ack_toggle <= 1'b0;
      dropped_q  <= 1'b0;
    end else begin
      if (start) begin
        taken_q <= request_q;
      end
      answer_q <= start & ~window;
      if (answer_q || ls_answer) begin
        ack_toggle <= ~ack_toggle;
      end
      if (!apb_running) begin
        taken_q    <= 1'b0;
        ack_toggle <= 1'b0;
      end

      if (ls_req && ls_done) begin
        dropped_q <= 1'b0;
      end else if (ls_req && !apb_running) begin
        dropped_q <= 1'b1;
      end
    end
  end

  // response data
  // No reset here. A core reset that arrives while an answered access is on
  // its way back to pclk must not change the data under it.
  always_ff @(posedge clk_core) begin
    if (answer_q) begin
      response_data <= write_q ? '0 : read_value;
    end else if (ls_answer) begin
      response_data <= ls_write ? '0 : ls_rdata_apb;
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow table window
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ls_req <= 1'b0;
    end else if (start && window) begin
      ls_req <= 1'b1;
    end else if (ls_done) begin
      ls_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ls_write     <= 1'b0;
      ls_word      <= '0;
      ls_wdata_apb <= '0;
    end else if (start && window) begin
      ls_write     <= write_q;
      ls_word      <= word_q[8:0];
      ls_wdata_apb <= wdata_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_enable    <= 1'b0;
      cfg_frame_len <= '0;
      cfg_noise     <= '0;
    end else if (register_write) begin
      if (select_q[WORD_CTRL]) begin
        cfg_enable <= wdata_q[CTRL_ENABLE];
      end
      if (select_q[WORD_FRAME_LEN]) begin
        cfg_frame_len <= wdata_q[23:0];
      end
      if (select_q[WORD_NOISE]) begin
        cfg_noise <= wdata_q[23:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Swap, clear and time-base status
  // ---------------------------------------------------------------------------

  // A swap written while one is pending joins it, also in the cycle of the
  // acknowledge, because the solve serves one swap per high period of swap_req.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      swap_req <= 1'b0;
    end else if (swap_ack) begin
      swap_req <= 1'b0;
    end else if (register_write && select_q[WORD_CTRL] && wdata_q[CTRL_SWAP]) begin
      swap_req <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_req     <= 1'b0;
      clear_count_q <= '0;
    end else if (register_write && select_q[WORD_CTRL] && wdata_q[CTRL_CLEAR]) begin
      clear_req     <= 1'b1;
      clear_count_q <= 3'(CLEAR_CYCLES - 1);
    end else if (clear_count_q != '0) begin
      clear_count_q <= clear_count_q - 3'd1;
    end else begin
      clear_req <= 1'b0;
    end
  end

  // A core reset loses the time base, so the sticky bit starts set.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_lost_q <= 1'b1;
    end else if (time_lost) begin
      time_lost_q <= 1'b1;
    end else if (register_write && select_q[WORD_STATUS] && wdata_q[STATUS_LOST]) begin
      time_lost_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Summed counters
  // ---------------------------------------------------------------------------

  assign overrun_total = 18'(cnt_overrun_queued) + 18'(cnt_overrun_solve) + 18'(cnt_overrun);
  assign notime_total  = 17'(cnt_notime) + 17'(cnt_badframe);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overrun_sum_q <= '0;
      notime_sum_q  <= '0;
    end else begin
      overrun_sum_q <= overrun_total[17:16] != 2'b00 ? 16'hffff : overrun_total[15:0];
      notime_sum_q  <= notime_total[16] ? 16'hffff : notime_total[15:0];
    end
  end

endmodule
