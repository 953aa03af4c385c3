// -----------------------------------------------------------------------------
// xpic_aligner.sv : descriptor queues, pair decisions and pair queue
// -----------------------------------------------------------------------------

module xpic_aligner
  import xpic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        region_on,
  input  logic [63:0] desc_h_data,
  input  logic        desc_h_valid,
  output logic        desc_h_ready,
  input  logic [63:0] desc_v_data,
  input  logic        desc_v_valid,
  output logic        desc_v_ready,
  input  logic        time_valid,
  input  logic        time_lost,
  input  logic [31:0] wr_index_h,
  input  logic [31:0] wr_index_v,
  input  logic [1:0]  frame_count,
  input  logic [31:0] frame_base,
  input  logic [23:0] cfg_frame_len,
  input  logic        clear_req,
  output logic        pair_valid,
  output pair_t       pair_data,
  input  logic        pair_ready,
  output logic        aligner_busy,
  output logic [15:0] cnt_late,
  output logic [15:0] cnt_notime,
  output logic [15:0] cnt_flush,
  output logic [15:0] cnt_overrun_queued,
  output logic [15:0] cnt_badframe
);

  // late from start + 864, intact while no more than 1792 samples old
  localparam logic [31:0] LATE_AGE   = 32'd864;
  localparam logic [31:0] INTACT_AGE = 32'd1792;

  // ---------------------------------------------------------------------------
  // Slots: 0..7 H, 8..15 V
  // ---------------------------------------------------------------------------

  logic [15:0]       slot_valid_q;
  logic [15:0]       slot_ready_q;
  logic [15:0]       slot_decided_q;
  logic [15:0][31:0] slot_start_q;
  logic [15:0][9:0]  slot_length_q;
  logic [15:0][13:0] slot_id_q;
  logic [15:0][1:0]  slot_uw_q;
  logic [15:0]       slot_open;
  logic [2:0]        free_h_q;
  logic [2:0]        free_v_q;

  assign slot_open = slot_ready_q & ~slot_decided_q;

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------

  logic        ready_h_q;
  logic        ready_v_q;
  logic        stall;
  logic        accept_h;
  logic        accept_v;
  logic        flush;

  logic        in_h_valid_q;
  logic        in_v_valid_q;
  logic        in_v_flushed_q;
  logic [51:0] in_h_field_q;
  logic [51:0] in_v_field_q;
  logic [2:0]  in_h_slot_q;
  logic [2:0]  in_v_slot_q;
  logic [31:0] in_age_base_q;
  logic        in_time_valid_q;
  logic [1:0]  in_frame_count_q;
  logic [31:0] in_frame_base_q;
  logic        in_h_valid_next;
  logic        in_v_valid_next;

  assign flush        = time_lost;
  assign desc_h_ready = region_on & ready_h_q & ~stall;
  assign desc_v_ready = region_on & ready_v_q & ~stall;
  assign accept_h     = desc_h_valid & desc_h_ready;
  assign accept_v     = desc_v_valid & desc_v_ready;

  // H leaves the input stage first, V one cycle later
  assign in_h_valid_next = accept_h;
  assign in_v_valid_next = accept_v | (in_v_valid_q & in_h_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_h_q      <= 1'b0;
      ready_v_q      <= 1'b0;
      in_h_valid_q   <= 1'b0;
      in_v_valid_q   <= 1'b0;
      in_v_flushed_q <= 1'b0;
    end else begin
      ready_h_q      <= (slot_valid_q[7:0] != 8'hff) & ~accept_h & ~accept_v & ~in_v_valid_next;
      ready_v_q      <= (slot_valid_q[15:8] != 8'hff) & ~accept_h & ~accept_v & ~in_v_valid_next;
      in_h_valid_q   <= in_h_valid_next;
      in_v_valid_q   <= in_v_valid_next;
      in_v_flushed_q <= (in_v_valid_q & in_h_valid_q) & (in_v_flushed_q | flush);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_h || accept_v) begin
      in_age_base_q    <= wr_index_h - frame_base;
      in_time_valid_q  <= time_valid;
      in_frame_count_q <= frame_count;
      in_frame_base_q  <= frame_base;
    end
    if (accept_h) begin
      in_h_field_q <= desc_h_data[51:0];
      in_h_slot_q  <= free_h_q;
    end
    if (accept_v) begin
      in_v_field_q <= desc_v_data[51:0];
      in_v_slot_q  <= free_v_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode: continuous start and age, then action
  // ---------------------------------------------------------------------------

  logic        pick_v;
  logic [51:0] pick_field;
  logic [2:0]  pick_slot;
  logic        pick_flushed;
  logic [1:0]  pick_distance;
  logic [31:0] pick_shift;
  logic [31:0] pick_start;
  logic [31:0] pick_age;

  logic        dec1_valid_q;
  logic        dec1_flushed_q;
  logic [3:0]  dec1_slot_q;
  logic        dec1_notime_q;
  logic        dec1_badframe_q;
  logic [31:0] dec1_start_q;
  logic [31:0] dec1_age_q;
  logic [25:0] dec1_rest_q;

  assign pick_v        = ~in_h_valid_q;
  assign pick_field    = pick_v ? in_v_field_q : in_h_field_q;
  assign pick_slot     = pick_v ? in_v_slot_q : in_h_slot_q;
  assign pick_flushed  = pick_v & in_v_flushed_q;
  assign pick_distance = pick_field[25:24] - in_frame_count_q;

  // next frame adds FRAME_LEN, previous frame subtracts it
  always_comb begin
    case (pick_distance)
      2'd1:    pick_shift = {8'd0, cfg_frame_len};
      2'd3:    pick_shift = -{8'd0, cfg_frame_len};
      default: pick_shift = '0;
    endcase
  end

  // age = arrival - start, with arrival - frame_base formed at acceptance
  assign pick_start = in_frame_base_q + {8'd0, pick_field[23:0]} + pick_shift;
  assign pick_age   = in_age_base_q - {8'd0, pick_field[23:0]} - pick_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec1_valid_q <= 1'b0;
    end else begin
      dec1_valid_q <= in_h_valid_q | in_v_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_h_valid_q || in_v_valid_q) begin
      dec1_flushed_q  <= pick_flushed | flush;
      dec1_slot_q     <= {pick_v, pick_slot};
      dec1_notime_q   <= ~in_time_valid_q;
      dec1_badframe_q <= pick_distance == 2'd2;
      dec1_start_q    <= pick_start;
      dec1_age_q      <= pick_age;
      dec1_rest_q     <= pick_field[51:26];
    end
  end

  logic        act_notime;
  logic        act_badframe;
  logic        act_late;
  logic        act_intact;
  logic        act_flush;
  logic        act_drop_late;
  logic        act_alone;
  logic        act_queue;
  logic        act_keep;
  logic        decode_idle;

  assign act_late      = ~dec1_age_q[31] & (dec1_age_q >= LATE_AGE);
  assign act_intact    = ~dec1_age_q[31] & (dec1_age_q <= INTACT_AGE);
  assign act_notime    = dec1_valid_q & dec1_notime_q;
  assign act_badframe  = dec1_valid_q & ~dec1_notime_q & dec1_badframe_q;
  assign act_keep      = dec1_valid_q & ~dec1_notime_q & ~dec1_badframe_q & (~act_late | act_intact);
  assign act_flush     = act_keep & (dec1_flushed_q | flush);
  assign act_drop_late = dec1_valid_q & ~dec1_notime_q & ~dec1_badframe_q & act_late & ~act_intact;
  assign act_alone     = act_keep & ~act_flush & act_late;
  assign act_queue     = act_keep & ~act_flush & ~act_late;
  assign decode_idle   = ~(in_h_valid_q | in_v_valid_q | dec1_valid_q);

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------

  logic        out_request;
  logic [3:0]  out_index;
  logic        out_grant;
  logic [31:0] read_start;
  logic [9:0]  read_length;
  logic [13:0] read_id;
  logic [1:0]  read_uw;
  logic        commit_valid;
  logic [3:0] commit_first;
  logic       commit_paired;
  logic [3:0] commit_partner;
  logic       engine_busy;

  xpic_aligner_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .decode_idle    (decode_idle),
    .wr_index_h     (wr_index_h),
    .slot_open      (slot_open),
    .slot_start     (slot_start_q),
    .slot_length    (slot_length_q),
    .slot_id        (slot_id_q),
    .slot_uw        (slot_uw_q),
    .output_request (out_request),
    .output_index   (out_index),
    .output_grant   (out_grant),
    .read_start     (read_start),
    .read_length    (read_length),
    .read_id        (read_id),
    .read_uw        (read_uw),
    .insert_valid   (act_queue),
    .insert_slot    (dec1_slot_q),
    .insert_start   (dec1_start_q),
    .insert_id      (dec1_rest_q[25:12]),
    .stall          (stall),
    .busy           (engine_busy),
    .commit_valid   (commit_valid),
    .commit_first   (commit_first),
    .commit_paired  (commit_paired),
    .commit_partner (commit_partner)
  );

  // ---------------------------------------------------------------------------
  // Order of decided items: {H present, H slot, V present, V slot}
  // ---------------------------------------------------------------------------

  logic [7:0] order_q [16];
  logic [4:0] order_head_q;
  logic [4:0] order_tail_q;
  logic       order_push;
  logic [7:0] order_item;
  logic       order_pop;
  logic       order_empty;

  // A commit and a late descriptor never meet: a decision starts only with the
  // decode stages empty, and no descriptor is taken while one is due.
  always_comb begin
    order_push = 1'b0;
    order_item = '0;
    if (commit_valid) begin
      order_push = 1'b1;
      if (commit_first[3]) begin
        order_item = {commit_paired, commit_partner[2:0], 1'b1, commit_first[2:0]};
      end else begin
        order_item = {1'b1, commit_first[2:0], commit_paired, commit_partner[2:0]};
      end
    end else if (act_alone) begin
      order_push = 1'b1;
      if (dec1_slot_q[3]) begin
        order_item = {4'b0000, 1'b1, dec1_slot_q[2:0]};
      end else begin
        order_item = {1'b1, dec1_slot_q[2:0], 4'b0000};
      end
    end
  end

  assign order_empty = order_head_q == order_tail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head_q <= '0;
      order_tail_q <= '0;
    end else if (flush) begin
      order_head_q <= '0;
      order_tail_q <= '0;
    end else begin
      if (order_push) begin
        order_tail_q <= order_tail_q + 1'b1;
      end
      if (order_pop) begin
        order_head_q <= order_head_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_q[order_tail_q[3:0]] <= order_item;
    end
  end

  // ---------------------------------------------------------------------------
  // Output: read slots, check overrun, present the pair
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_FETCH,
    OUT_LOAD,
    OUT_CHECK,
    OUT_ACT,
    OUT_HOLD
  } out_state_t;

  out_state_t  out_state_q;
  logic [7:0]  out_item_q;
  logic        out_pol_q;
  logic        out_over_q;
  logic        out_check_q;
  logic [31:0] free_index_q;
  logic [4:0]  waiting_q;
  logic        pair_valid_q;
  pair_t       pair_q;
  logic [3:0]  out_h_slot;
  logic [3:0]  out_v_slot;
  logic        out_present;
  logic [31:0] out_age_h;
  logic [31:0] out_age_v;
  logic        out_free;
  logic        out_drop;
  logic        taken;

  assign out_h_slot  = {1'b0, out_item_q[6:4]};
  assign out_v_slot  = {1'b1, out_item_q[2:0]};
  assign out_present = out_pol_q ? out_item_q[3] : out_item_q[7];
  assign out_index   = out_pol_q ? out_v_slot : out_h_slot;
  assign out_request = out_state_q == OUT_FETCH && out_present && !flush;
  assign out_age_h   = free_index_q - pair_q.h_start;
  assign out_age_v   = free_index_q - pair_q.v_start;
  assign order_pop   = out_state_q == OUT_IDLE && !order_empty && !flush;
  assign out_free    = out_state_q == OUT_ACT && !flush;
  assign out_drop    = out_free & out_over_q;
  assign taken       = pair_valid_q & pair_ready;

  // Only items that were waiting when the previous pair was taken are checked,
  // against the write index of that take. An item that finds the output free
  // is younger than the ring margin when it is decided or queued, and taking
  // the index of the take keeps the outcome independent of the cycles spent
  // waiting for the slot port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_index_q <= '0;
      waiting_q    <= '0;
      out_check_q  <= 1'b0;
    end else if (flush) begin
      waiting_q   <= '0;
      out_check_q <= 1'b0;
    end else if (taken) begin
      free_index_q <= wr_index_h;
      waiting_q    <= order_tail_q - order_head_q;
    end else if (order_pop) begin
      out_check_q <= waiting_q != '0;
      if (waiting_q != '0) begin
        waiting_q <= waiting_q - 1'b1;
      end
    end
  end

  // slots are read through the engine's port, H then V
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state_q  <= OUT_IDLE;
      out_item_q   <= '0;
      out_pol_q    <= 1'b0;
      out_over_q   <= 1'b0;
      pair_valid_q <= 1'b0;
      pair_q       <= '0;
    end else if (flush) begin
      out_state_q  <= OUT_IDLE;
      pair_valid_q <= 1'b0;
    end else begin
      case (out_state_q)
        OUT_IDLE: begin
          out_pol_q <= 1'b0;
          if (!order_empty) begin
            out_item_q  <= order_q[order_head_q[3:0]];
            pair_q      <= '0;
            out_state_q <= OUT_FETCH;
          end
        end
        OUT_FETCH: begin
          if (!out_present) begin
            out_pol_q   <= 1'b1;
            out_state_q <= out_pol_q ? OUT_CHECK : OUT_FETCH;
          end else if (out_grant) begin
            out_state_q <= OUT_LOAD;
          end
        end
        OUT_LOAD: begin
          if (out_pol_q) begin
            pair_q.v_valid  <= 1'b1;
            pair_q.v_start  <= read_start;
            pair_q.v_length <= read_length;
            pair_q.v_id     <= read_id;
            pair_q.v_uw     <= read_uw;
            out_state_q     <= OUT_CHECK;
          end else begin
            pair_q.h_valid  <= 1'b1;
            pair_q.h_start  <= read_start;
            pair_q.h_length <= read_length;
            pair_q.h_id     <= read_id;
            pair_q.h_uw     <= read_uw;
            out_pol_q       <= 1'b1;
            out_state_q     <= OUT_FETCH;
          end
        end
        OUT_CHECK: begin
          out_over_q  <= out_check_q
                       & ((pair_q.h_valid & ~out_age_h[31] & (out_age_h > INTACT_AGE))
                       | (pair_q.v_valid & ~out_age_v[31] & (out_age_v > INTACT_AGE)));
          out_state_q <= OUT_ACT;
        end
        OUT_ACT: begin
          if (out_over_q) begin
            out_state_q <= OUT_IDLE;
          end else begin
            pair_valid_q <= 1'b1;
            out_state_q  <= OUT_HOLD;
          end
        end
        default: begin
          if (taken) begin
            pair_valid_q <= 1'b0;
            out_state_q  <= OUT_IDLE;
          end
        end
      endcase
    end
  end

  assign pair_valid = pair_valid_q;
  assign pair_data  = pair_q;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [15:0] reserve;
  logic [15:0] release_slots;
  logic [15:0] finish;
  logic [15:0] decide;

  always_comb begin
    reserve       = '0;
    release_slots = '0;
    finish        = '0;
    decide        = '0;
    if (accept_h) begin
      reserve[{1'b0, free_h_q}] = 1'b1;
    end
    if (accept_v) begin
      reserve[{1'b1, free_v_q}] = 1'b1;
    end
    if (dec1_valid_q) begin
      if (act_queue || act_alone) begin
        finish[dec1_slot_q] = 1'b1;
      end else begin
        release_slots[dec1_slot_q] = 1'b1;
      end
      if (act_alone) begin
        decide[dec1_slot_q] = 1'b1;
      end
    end
    if (commit_valid) begin
      decide[commit_first] = 1'b1;
      if (commit_paired) begin
        decide[commit_partner] = 1'b1;
      end
    end
    if (out_free) begin
      if (out_item_q[7]) begin
        release_slots[out_h_slot] = 1'b1;
      end
      if (out_item_q[3]) begin
        release_slots[out_v_slot] = 1'b1;
      end
    end
    // a time-base loss frees every slot outside the decode pipeline
    if (flush) begin
      release_slots = release_slots | slot_ready_q;
      finish        = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q   <= '0;
      slot_ready_q   <= '0;
      slot_decided_q <= '0;
    end else begin
      slot_valid_q   <= (slot_valid_q | reserve) & ~release_slots;
      slot_ready_q   <= (slot_ready_q | finish) & ~release_slots;
      slot_decided_q <= (slot_decided_q | decide) & ~release_slots & ~reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (act_queue || act_alone) begin
      slot_start_q[dec1_slot_q]  <= dec1_start_q;
      slot_uw_q[dec1_slot_q]     <= dec1_rest_q[1:0];
      slot_length_q[dec1_slot_q] <= dec1_rest_q[11:2];
      slot_id_q[dec1_slot_q]     <= dec1_rest_q[25:12];
    end
  end

  // lowest free slot of each polarization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_h_q <= '0;
      free_v_q <= '0;
    end else begin
      for (int s = 7; s >= 0; s--) begin
        if (!slot_valid_q[s]) begin
          free_h_q <= 3'(s);
        end
        if (!slot_valid_q[8 + s]) begin
          free_v_q <= 3'(s);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [4:0] flush_slots;
  logic [4:0] flush_pending_q;
  logic [1:0] flush_pair;

  always_comb begin
    flush_slots = '0;
    for (int s = 0; s < 16; s++) begin
      flush_slots = flush_slots + {4'd0, slot_ready_q[s]};
    end
  end

  assign flush_pair = (pair_valid_q && !pair_ready) ? {1'b0, pair_q.h_valid} + {1'b0, pair_q.v_valid} : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending_q <= '0;
    end else begin
      flush_pending_q <= flush ? flush_slots + {3'd0, flush_pair} : 5'd0;
    end
  end

  xpic_aligner_counter u_count_late (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_req),
    .increment ({4'd0, act_drop_late}),
    .count     (cnt_late)
  );

  xpic_aligner_counter u_count_notime (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_req),
    .increment ({4'd0, act_notime}),
    .count     (cnt_notime)
  );

  xpic_aligner_counter u_count_badframe (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_req),
    .increment ({4'd0, act_badframe}),
    .count     (cnt_badframe)
  );

  xpic_aligner_counter u_count_flush (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_req),
    .increment (flush_pending_q + {4'd0, act_flush}),
    .count     (cnt_flush)
  );

  xpic_aligner_counter u_count_overrun (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear_req),
    .increment (out_drop ? {3'd0, {1'b0, out_item_q[7]} + {1'b0, out_item_q[3]}} : 5'd0),
    .count     (cnt_overrun_queued)
  );

  assign aligner_busy = (slot_valid_q != '0) | ~decode_idle | ~order_empty | (out_state_q != OUT_IDLE)
                      | pair_valid_q | (flush_pending_q != '0) | engine_busy;

endmodule
