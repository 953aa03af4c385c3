// -----------------------------------------------------------------------------
// xpic_capture.sv : sample crossing, time base and capture bank writes
// -----------------------------------------------------------------------------

module xpic_capture (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_on,
  input  logic [23:0] smp_h_data,
  input  logic        smp_h_valid,
  input  logic [23:0] smp_v_data,
  input  logic        smp_v_valid,
  input  logic        smp_frame,
  input  logic        cfg_enable,
  input  logic [23:0] cfg_frame_len,
  input  logic        clear_req,
  output logic [3:0]  cap_h_en,
  output logic [8:0]  cap_h_addr,
  output logic [31:0] cap_h_wdata,
  output logic [3:0]  cap_v_en,
  output logic [8:0]  cap_v_addr,
  output logic [31:0] cap_v_wdata,
  output logic        time_valid,
  output logic        time_lost,
  output logic [31:0] wr_index_h,
  output logic [31:0] wr_index_v,
  output logic [1:0]  frame_count,
  output logic [31:0] frame_base,
  output logic        capture_busy,
  output logic [15:0] cnt_fifo_overflow,
  output logic        sts_smp_in_reset
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    RUN
  } state_t;

  state_t      state_q;
  logic [1:0]  settle_q;
  logic        accept_q;
  logic        write_enable;
  logic        write_open;
  logic        write_open_q;
  logic        write_settled_h;
  logic        write_settled_v;
  logic        smp_running;
  logic        smp_in_reset;
  logic        enable_echo_sync;
  logic        enable_echo_q;
  logic        flush;

  logic        fifo_h_valid;
  logic        fifo_v_valid;
  logic [28:0] fifo_h_entry;
  logic [28:0] fifo_v_entry;
  logic        pop_h;
  logic        pop_v;

  logic        a_h_valid_q;
  logic        a_v_valid_q;
  logic [28:0] a_h_entry_q;
  logic [28:0] a_v_entry_q;

  logic        armed_h_q;
  logic        armed_v_q;
  logic [23:0] since_h_q;
  logic [23:0] since_v_q;
  logic        b_h_valid_q;
  logic        b_v_valid_q;
  logic        b_h_step_q;
  logic        time_valid_q;
  logic        time_lost_q;
  logic [31:0] wr_index_h_q;
  logic [31:0] wr_index_v_q;
  logic [1:0]  frame_count_q;
  logic [31:0] frame_base_q;
  logic [15:0] overflow_q;
  logic [6:0]  pair_limit_q;

  // ---------------------------------------------------------------------------
  // Domain handshake
  // ---------------------------------------------------------------------------

  // The clk_smp side pushes only while the core accepts. Core reset clears
  // accept_q, so the write side sees the core's reset through this flag.
  xpic_sync u_accept_sync (
    .clk      (clk_smp),
    .rst_n    (rst_smp_n),
    .async_in (accept_q),
    .sync_out (write_enable)
  );

  // The write side opens once both FIFOs show it the read pointer that the
  // core flushed to. After a core reset that pointer can arrive later than
  // accept_q, and a stale read pointer 16 entries behind reads as full.
  assign write_open = write_enable & (write_open_q | (write_settled_h & write_settled_v));

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      write_open_q <= 1'b0;
    end else begin
      write_open_q <= write_open;
    end
  end

  xpic_sync #(
    .RESET_VALUE (1'b1)
  ) u_smp_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (rst_smp_n),
    .sync_out (smp_running)
  );

  assign smp_in_reset = ~smp_running;

  xpic_sync u_enable_echo_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_enable),
    .sync_out (enable_echo_sync)
  );

  // ---------------------------------------------------------------------------
  // Sample FIFOs
  // ---------------------------------------------------------------------------

  assign flush = state_q != RUN;
  assign pop_h = state_q == RUN;
  assign pop_v = state_q == RUN;

  xpic_sample_fifo u_fifo_h (
    .clk_write     (clk_smp),
    .rst_write_n   (rst_smp_n),
    .write_enable  (write_open),
    .write_valid   (smp_h_valid),
    .write_entry   ({smp_frame, smp_h_data}),
    .write_settled (write_settled_h),
    .clk_read      (clk),
    .rst_read_n    (rst_n),
    .read_flush    (flush),
    .read_pop      (pop_h),
    .read_valid    (fifo_h_valid),
    .read_entry    (fifo_h_entry)
  );

  xpic_sample_fifo u_fifo_v (
    .clk_write     (clk_smp),
    .rst_write_n   (rst_smp_n),
    .write_enable  (write_open),
    .write_valid   (smp_v_valid),
    .write_entry   ({smp_frame, smp_v_data}),
    .write_settled (write_settled_v),
    .clk_read      (clk),
    .rst_read_n    (rst_n),
    .read_flush    (flush),
    .read_pop      (pop_v),
    .read_valid    (fifo_v_valid),
    .read_entry    (fifo_v_entry)
  );

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  // SETTLE keeps flushing for three cycles after the write side stopped, the
  // depth of the write pointer's crossing, so that the read side flushes to
  // the write side's own pointer and no sample pushed before the enable is
  // read after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      settle_q      <= '0;
      accept_q      <= 1'b0;
      enable_echo_q <= 1'b0;
    end else begin
      enable_echo_q <= enable_echo_sync;
      case (state_q)
        IDLE: begin
          settle_q <= '0;
          if (cfg_enable && !smp_in_reset && !enable_echo_q) begin
            state_q <= SETTLE;
          end
        end
        SETTLE: begin
          settle_q <= settle_q + 1'b1;
          if (!cfg_enable || smp_in_reset) begin
            state_q <= IDLE;
          end else if (settle_q == 2'd2) begin
            state_q  <= RUN;
            accept_q <= 1'b1;
          end
        end
        default: begin
          if (!cfg_enable || smp_in_reset) begin
            state_q  <= IDLE;
            accept_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_h_valid_q <= 1'b0;
      a_v_valid_q <= 1'b0;
    end else begin
      a_h_valid_q <= pop_h & fifo_h_valid & cfg_enable & ~smp_in_reset;
      a_v_valid_q <= pop_v & fifo_v_valid & cfg_enable & ~smp_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_h && fifo_h_valid) begin
      a_h_entry_q <= fifo_h_entry;
    end
    if (pop_v && fifo_v_valid) begin
      a_v_entry_q <= fifo_v_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Pairing limit
  // ---------------------------------------------------------------------------

  // Marks of one frame pair only while the stream marked first has written at
  // most this many samples, 64 or (FRAME_LEN - 1) / 2 if smaller. Staying
  // below half a frame keeps a stream whose first mark was missed from
  // pairing with the other stream's next mark.
  logic       frame_len_short;
  logic [7:0] frame_len_less;

  assign frame_len_short = cfg_frame_len != '0 && cfg_frame_len <= 24'd128;
  assign frame_len_less  = cfg_frame_len[7:0] - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_limit_q <= 7'd64;
    end else begin
      pair_limit_q <= frame_len_short ? frame_len_less[7:1] : 7'd64;
    end
  end

  // ---------------------------------------------------------------------------
  // Time base, H sample then V sample
  // ---------------------------------------------------------------------------

  logic        running;
  logic        frame_check;
  logic        h_gap;
  logic        h_mark;
  logic        h_first;
  logic        h_bad;
  logic        h_loss;
  logic        h_write;
  logic        h_step;
  logic [23:0] since_h_next;
  logic        since_h_over;
  logic        since_h_reach;
  logic        since_h_far;
  logic        since_v_far;
  logic        armed_h_1;
  logic        armed_v_1;
  logic        v_gap;
  logic        v_mark;
  logic        v_first;
  logic        v_bad;
  logic        v_loss;
  logic        v_write;
  logic [23:0] since_v_next;
  logic        armed_h_2;
  logic        armed_v_2;
  logic [10:0] h_index;
  logic [10:0] v_index;

  assign running     = state_q == RUN && cfg_enable && !smp_in_reset;
  assign frame_check = cfg_frame_len != '0;

  // A sample that follows samples lost to a full FIFO loses the time base,
  // because every later index of its stream would be short by the loss.
  assign h_gap   = a_h_entry_q[28:25] != '0;
  assign h_mark  = a_h_entry_q[24];
  assign h_first = a_h_valid_q & ~h_gap & ~(armed_h_q & armed_v_q) & h_mark & ~h_bad;
  assign h_bad   = a_h_valid_q & ~h_gap & armed_h_q & h_mark & frame_check & (since_h_q != cfg_frame_len);
  assign h_loss  = a_h_valid_q & (h_gap | h_bad);
  assign h_write = a_h_valid_q & ~h_gap & ((armed_h_q & ~h_bad) | h_first);
  assign h_step  = h_write & armed_h_q & armed_v_q & h_mark;

  // distance counters saturate at 2^24 - 1
  always_comb begin
    since_h_next = since_h_q;
    if (h_first || h_step) begin
      since_h_next = 24'd1;
    end else if (h_write && since_h_q != '1) begin
      since_h_next = since_h_q + 1'b1;
    end
  end

  // since_h_next > pair_limit_q, taken from the registered count so that
  // the increment stays off this path
  assign since_h_over  = since_h_q > {17'd0, pair_limit_q};
  assign since_h_reach = since_h_q >= {17'd0, pair_limit_q};
  assign since_h_far   = (h_first | h_step) ? (pair_limit_q == '0) : h_write ? since_h_reach : since_h_over;
  assign since_v_far   = since_v_q > {17'd0, pair_limit_q};

  assign armed_h_1 = ~h_loss & (armed_h_q | h_first);
  assign armed_v_1 = ~h_loss & armed_v_q & ~(h_first & since_v_far);

  assign v_gap   = a_v_entry_q[28:25] != '0;
  assign v_mark  = a_v_entry_q[24];
  assign v_first = a_v_valid_q & ~v_gap & ~(armed_v_1 & armed_h_1) & v_mark & ~v_bad;
  assign v_bad   = a_v_valid_q & ~v_gap & armed_v_1 & v_mark & frame_check & (since_v_q != cfg_frame_len);
  assign v_loss  = a_v_valid_q & (v_gap | v_bad);
  assign v_write = a_v_valid_q & ~v_gap & ((armed_v_1 & ~v_bad) | v_first);

  always_comb begin
    since_v_next = since_v_q;
    if (v_first || (v_write && v_mark)) begin
      since_v_next = 24'd1;
    end else if (v_write && since_v_q != '1) begin
      since_v_next = since_v_q + 1'b1;
    end
  end

  assign armed_h_2 = ~v_loss & armed_h_1 & ~(v_first & armed_h_1 & since_h_far);
  assign armed_v_2 = ~v_loss & (armed_v_1 | v_first);

  // ring position of the sample in the read stage
  assign h_index = h_first ? 11'd0 : wr_index_h_q[10:0] + {10'd0, b_h_valid_q};
  assign v_index = v_first ? 11'd0 : wr_index_v_q[10:0] + {10'd0, b_v_valid_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_h_q     <= 1'b0;
      armed_v_q     <= 1'b0;
      since_h_q     <= '0;
      since_v_q     <= '0;
      time_valid_q  <= 1'b0;
      time_lost_q   <= 1'b0;
      b_h_valid_q   <= 1'b0;
      b_v_valid_q   <= 1'b0;
      b_h_step_q    <= 1'b0;
      wr_index_h_q  <= '0;
      wr_index_v_q  <= '0;
      frame_count_q <= '0;
      frame_base_q  <= '0;
    end else begin
      b_h_valid_q <= running & h_write;
      b_v_valid_q <= running & v_write;
      b_h_step_q  <= running & h_step;

      if (!running) begin
        armed_h_q    <= 1'b0;
        armed_v_q    <= 1'b0;
        time_valid_q <= 1'b0;
        time_lost_q  <= time_valid_q;
      end else begin
        armed_h_q    <= armed_h_2;
        armed_v_q    <= armed_v_2;
        since_h_q    <= since_h_next;
        since_v_q    <= since_v_next;
        time_valid_q <= armed_h_2 & armed_v_2;
        time_lost_q  <= time_valid_q & ~(armed_h_2 & armed_v_2);
      end

      // indices and frame state move with the bank write
      if (running && h_first) begin
        wr_index_h_q  <= '0;
        frame_count_q <= '0;
        frame_base_q  <= '0;
      end else begin
        if (b_h_valid_q) begin
          wr_index_h_q <= wr_index_h_q + 1'b1;
        end
        if (b_h_step_q) begin
          frame_count_q <= frame_count_q + 1'b1;
          frame_base_q  <= wr_index_h_q;
        end
      end

      if (running && v_first) begin
        wr_index_v_q <= '0;
      end else if (b_v_valid_q) begin
        wr_index_v_q <= wr_index_v_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (h_write) begin
      cap_h_addr  <= h_index[10:2];
      cap_h_wdata <= {8'h00, a_h_entry_q[23:0]};
    end
    if (v_write) begin
      cap_v_addr  <= v_index[10:2];
      cap_v_wdata <= {8'h00, a_v_entry_q[23:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_h_en <= '0;
      cap_v_en <= '0;
    end else begin
      cap_h_en <= {4{running & h_write}} & (4'b0001 << h_index[1:0]);
      cap_v_en <= {4{running & v_write}} & (4'b0001 << v_index[1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO overflow count
  // ---------------------------------------------------------------------------

  logic [4:0]  gap_sum;
  logic [16:0] overflow_sum;

  assign gap_sum      = ({1'b0, a_h_valid_q ? a_h_entry_q[28:25] : 4'd0})
                      + ({1'b0, a_v_valid_q ? a_v_entry_q[28:25] : 4'd0});
  assign overflow_sum = {1'b0, overflow_q} + {12'd0, gap_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= '0;
    end else if (clear_req) begin
      overflow_q <= running ? {11'd0, gap_sum} : 16'd0;
    end else if (running) begin
      overflow_q <= overflow_sum[16] ? 16'hffff : overflow_sum[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign time_valid        = time_valid_q;
  assign time_lost         = time_lost_q;
  assign wr_index_h        = wr_index_h_q;
  assign wr_index_v        = wr_index_v_q;
  assign frame_count       = frame_count_q;
  assign frame_base        = frame_base_q;
  assign cnt_fifo_overflow = overflow_q;
  assign sts_smp_in_reset  = smp_in_reset;
  assign capture_busy      = (state_q != IDLE) | time_lost_q | enable_echo_q | fifo_h_valid | fifo_v_valid
                           | a_h_valid_q | a_v_valid_q | b_h_valid_q | b_v_valid_q;

endmodule
