// -----------------------------------------------------------------------------
// xpic_aligner_engine.sv : burst ordering and pair decisions of the aligner
// -----------------------------------------------------------------------------

module xpic_aligner_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              decode_idle,
  input  logic [31:0]       wr_index_h,
  input  logic [15:0]       slot_open,
  input  logic [15:0][31:0] slot_start,
  input  logic [15:0][9:0]  slot_length,
  input  logic [15:0][13:0] slot_id,
  input  logic [15:0][1:0]  slot_uw,
  input  logic              output_request,
  input  logic [3:0]        output_index,
  output logic              output_grant,
  output logic [31:0]       read_start,
  output logic [9:0]        read_length,
  output logic [13:0]       read_id,
  output logic [1:0]        read_uw,
  input  logic              insert_valid,
  input  logic [3:0]        insert_slot,
  input  logic [31:0]       insert_start,
  input  logic [13:0]       insert_id,
  output logic              stall,
  output logic              busy,
  output logic              commit_valid,
  output logic [3:0]        commit_first,
  output logic              commit_paired,
  output logic [3:0]        commit_partner
);

  // Ready falls two cycles after the age of the earliest burst reaches 886,
  // so no descriptor is taken beyond start + 887. Decisions start at 896.
  localparam logic [31:0] STALL_AGE  = 32'd886;
  localparam logic [31:0] DECIDE_AGE = 32'd896;
  localparam logic [31:0] RANGE_MASK = 32'hffff_fc00;

  typedef enum logic [3:0] {
    WAIT,
    SCAN_HOLD,
    SCAN,
    SCAN_LAST,
    SET_FIRST,
    LOAD_FIRST,
    CANDIDATE,
    SET_PARTNER,
    LOAD_PARTNER,
    RIVAL,
    COMMIT
  } state_t;

  state_t      state_q;
  logic [3:0]  count_q;
  logic        settled_q;
  logic        stall_q;
  logic [31:0] age_q;
  logic        age_stale_q;

  // earliest undecided burst
  logic        next_valid_q;
  logic [3:0]  next_slot_q;
  logic [31:0] next_start_q;
  logic [13:0] next_id_q;

  // slot read port
  logic [3:0]  read_index;
  logic        read_request;
  logic [3:0]  port_index;
  logic        sel_valid_q;
  logic [3:0]  sel_slot_q;
  logic        sel_open_q;
  logic [31:0] sel_start_q;
  logic [9:0]  sel_length_q;
  logic [13:0] sel_id_q;
  logic [1:0]  sel_uw_q;

  // overlap reference
  logic [31:0] ref_start_q;
  logic [11:0] ref_span_q;

  // candidate and rival search
  logic        best_valid_q;
  logic [3:0]  best_slot_q;
  logic [12:0] best_overlap_q;
  logic [12:0] best_offset_q;
  logic [13:0] best_id_q;
  logic        rival_q;

  // ---------------------------------------------------------------------------
  // Slot read port
  // ---------------------------------------------------------------------------

  always_comb begin
    read_request = 1'b0;
    read_index   = count_q;
    case (state_q)
      SCAN: begin
        read_request = 1'b1;
      end
      SET_FIRST: begin
        read_request = 1'b1;
        read_index   = next_slot_q;
      end
      SET_PARTNER: begin
        read_request = 1'b1;
        read_index   = best_slot_q;
      end
      CANDIDATE: begin
        read_request = count_q[3] == 1'b0;
        read_index   = {~next_slot_q[3], count_q[2:0]};
      end
      RIVAL: begin
        read_request = count_q[3] == 1'b0;
        read_index   = {next_slot_q[3], count_q[2:0]};
      end
      default: begin
        read_request = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid_q <= 1'b0;
    end else begin
      sel_valid_q <= read_request;
    end
  end

  // the output stage of xpic_aligner reads through the same port when the
  // engine leaves it free
  assign output_grant = output_request & ~read_request;
  assign port_index   = read_request ? read_index : output_index;

  always_ff @(posedge clk) begin
    if (read_request || output_request) begin
      sel_slot_q   <= port_index;
      sel_open_q   <= slot_open[port_index];
      sel_start_q  <= slot_start[port_index];
      sel_length_q <= slot_length[port_index];
      sel_id_q     <= slot_id[port_index];
      sel_uw_q     <= slot_uw[port_index];
    end
  end

  assign read_start  = sel_start_q;
  assign read_length = sel_length_q;
  assign read_id     = sel_id_q;
  assign read_uw     = sel_uw_q;

  // ---------------------------------------------------------------------------
  // Earliest undecided burst: order by start, then H, then id, then slot
  // ---------------------------------------------------------------------------

  logic        order_valid;
  logic [3:0]  order_slot;
  logic [31:0] order_start;
  logic [13:0] order_id;
  logic [31:0] order_difference;
  logic        order_less;
  logic        insert_pending_q;
  logic [3:0]  insert_slot_q;
  logic [31:0] insert_start_q;
  logic [13:0] insert_id_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_pending_q <= 1'b0;
    end else begin
      insert_pending_q <= insert_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      insert_slot_q  <= insert_slot;
      insert_start_q <= insert_start;
      insert_id_q    <= insert_id;
    end
  end

  always_comb begin
    if (state_q == WAIT) begin
      order_valid = insert_pending_q;
      order_slot  = insert_slot_q;
      order_start = insert_start_q;
      order_id    = insert_id_q;
    end else begin
      order_valid = sel_valid_q & sel_open_q & (state_q == SCAN || state_q == SCAN_LAST);
      order_slot  = sel_slot_q;
      order_start = sel_start_q;
      order_id    = sel_id_q;
    end
  end

  assign order_difference = order_start - next_start_q;

  always_comb begin
    order_less = 1'b0;
    if (order_difference[31]) begin
      order_less = 1'b1;
    end else if (order_difference == '0) begin
      if (order_slot[3] != next_slot_q[3]) begin
        order_less = ~order_slot[3];
      end else if (order_id != next_id_q) begin
        order_less = order_id < next_id_q;
      end else begin
        order_less = order_slot < next_slot_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Overlap pipeline
  // ---------------------------------------------------------------------------

  logic [31:0] offset_full;
  logic        offset_near;
  logic        lap1_valid_q;
  logic        lap1_hit_q;
  logic [3:0]  lap1_slot_q;
  logic [12:0] lap1_offset_q;
  logic [11:0] lap1_span_q;
  logic [13:0] lap1_id_q;
  logic        lap2_valid_q;
  logic        lap2_hit_q;
  logic [3:0]  lap2_slot_q;
  logic [12:0] lap2_offset_q;
  logic [12:0] lap2_end_q;
  logic [12:0] lap2_begin_q;
  logic [13:0] lap2_id_q;
  logic [12:0] lap2_stop;
  logic [12:0] lap2_overlap;
  logic        lap3_valid_q;
  logic        lap3_hit_q;
  logic [3:0]  lap3_slot_q;
  logic [12:0] lap3_offset_q;
  logic [12:0] lap3_overlap_q;
  logic [13:0] lap3_id_q;
  logic        scanning;
  logic        lap_busy;

  assign scanning    = state_q == CANDIDATE || state_q == RIVAL;
  assign offset_full = sel_start_q - ref_start_q;
  assign offset_near = (offset_full & RANGE_MASK) == '0
                     || ((offset_full & RANGE_MASK) == RANGE_MASK && offset_full[9:0] != '0);

  // offset of the slot's burst from the reference, in samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lap1_valid_q <= 1'b0;
      lap2_valid_q <= 1'b0;
      lap3_valid_q <= 1'b0;
    end else begin
      lap1_valid_q <= sel_valid_q & scanning;
      lap2_valid_q <= lap1_valid_q;
      lap3_valid_q <= lap2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid_q && scanning) begin
      lap1_hit_q    <= sel_open_q & offset_near & ~(state_q == RIVAL && sel_slot_q == next_slot_q);
      lap1_slot_q   <= sel_slot_q;
      lap1_offset_q <= {{2{offset_full[10]}}, offset_full[10:0]};
      lap1_span_q   <= {1'b0, sel_length_q, 1'b0};
      lap1_id_q     <= sel_id_q;
    end

    if (lap1_valid_q) begin
      lap2_hit_q    <= lap1_hit_q;
      lap2_slot_q   <= lap1_slot_q;
      lap2_offset_q <= lap1_offset_q;
      lap2_end_q    <= lap1_offset_q + {1'b0, lap1_span_q};
      lap2_begin_q  <= lap1_offset_q[12] ? 13'd0 : lap1_offset_q;
      lap2_id_q     <= lap1_id_q;
    end

    if (lap2_valid_q) begin
      lap3_hit_q     <= lap2_hit_q & ~lap2_overlap[12] & (lap2_overlap != '0);
      lap3_slot_q    <= lap2_slot_q;
      lap3_offset_q  <= lap2_offset_q;
      lap3_overlap_q <= lap2_overlap;
      lap3_id_q      <= lap2_id_q;
    end
  end

  assign lap2_stop    = $signed(lap2_end_q) < $signed({1'b0, ref_span_q}) ? lap2_end_q : {1'b0, ref_span_q};
  assign lap2_overlap = lap2_stop - lap2_begin_q;
  assign lap_busy     = sel_valid_q | lap1_valid_q | lap2_valid_q | lap3_valid_q;

  // candidate: earliest start, then lower id, then the slot scanned first
  logic better;

  always_comb begin
    better = 1'b0;
    if (!best_valid_q) begin
      better = 1'b1;
    end else if (lap3_offset_q != best_offset_q) begin
      better = $signed(lap3_offset_q) < $signed(best_offset_q);
    end else begin
      better = lap3_id_q < best_id_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic due;
  logic near;

  // age_q lags a change of the earliest burst by one cycle
  assign due  = next_valid_q & ~age_stale_q & ~age_q[31] & (age_q >= DECIDE_AGE);
  assign near = next_valid_q & (age_stale_q | (~age_q[31] & (age_q >= STALL_AGE)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= WAIT;
      count_q        <= '0;
      settled_q      <= 1'b0;
      stall_q        <= 1'b1;
      age_q          <= '0;
      age_stale_q    <= 1'b0;
      next_valid_q   <= 1'b0;
      next_slot_q    <= '0;
      next_start_q   <= '0;
      next_id_q      <= '0;
      ref_start_q    <= '0;
      ref_span_q     <= '0;
      best_valid_q   <= 1'b0;
      best_slot_q    <= '0;
      best_overlap_q <= '0;
      best_offset_q  <= '0;
      best_id_q      <= '0;
      rival_q        <= 1'b0;
      commit_valid   <= 1'b0;
      commit_first   <= '0;
      commit_paired  <= 1'b0;
      commit_partner <= '0;
    end else begin
      age_q        <= wr_index_h - next_start_q;
      age_stale_q  <= 1'b0;
      commit_valid <= 1'b0;
      stall_q      <= state_q != WAIT || !settled_q || near;

      if (order_valid && (!next_valid_q || order_less)) begin
        next_valid_q <= 1'b1;
        age_stale_q  <= 1'b1;
        next_slot_q  <= order_slot;
        next_start_q <= order_start;
        next_id_q    <= order_id;
      end

      if (lap3_valid_q && lap3_hit_q) begin
        if (state_q == CANDIDATE && better) begin
          best_valid_q   <= 1'b1;
          best_slot_q    <= lap3_slot_q;
          best_overlap_q <= lap3_overlap_q;
          best_offset_q  <= lap3_offset_q;
          best_id_q      <= lap3_id_q;
        end
        if (state_q == RIVAL && lap3_overlap_q > best_overlap_q) begin
          rival_q <= 1'b1;
        end
      end

      if (flush) begin
        state_q      <= WAIT;
        settled_q    <= 1'b0;
        next_valid_q <= 1'b0;
        stall_q      <= 1'b1;
      end else begin
        case (state_q)
          WAIT: begin
            settled_q <= 1'b1;
            count_q   <= '0;
            if (settled_q && due && decode_idle && !insert_pending_q) begin
              state_q <= SET_FIRST;
            end
          end
          SCAN_HOLD: begin
            count_q      <= '0;
            next_valid_q <= 1'b0;
            if (decode_idle && !insert_pending_q) begin
              state_q <= SCAN;
            end
          end
          SCAN: begin
            count_q <= count_q + 1'b1;
            if (count_q == 4'd15) begin
              state_q <= SCAN_LAST;
            end
          end
          SCAN_LAST: begin
            state_q   <= WAIT;
            settled_q <= 1'b0;
          end
          SET_FIRST: begin
            state_q <= LOAD_FIRST;
          end
          LOAD_FIRST: begin
            ref_start_q  <= sel_start_q;
            ref_span_q   <= {1'b0, sel_length_q, 1'b0};
            best_valid_q <= 1'b0;
            rival_q      <= 1'b0;
            count_q      <= '0;
            state_q      <= CANDIDATE;
          end
          CANDIDATE: begin
            if (count_q[3] == 1'b0) begin
              count_q <= count_q + 1'b1;
            end else if (!lap_busy) begin
              state_q <= best_valid_q ? SET_PARTNER : COMMIT;
            end
          end
          SET_PARTNER: begin
            state_q <= LOAD_PARTNER;
          end
          LOAD_PARTNER: begin
            ref_start_q <= sel_start_q;
            ref_span_q  <= {1'b0, sel_length_q, 1'b0};
            count_q     <= '0;
            state_q     <= RIVAL;
          end
          RIVAL: begin
            if (count_q[3] == 1'b0) begin
              count_q <= count_q + 1'b1;
            end else if (!lap_busy) begin
              state_q <= COMMIT;
            end
          end
          default: begin
            commit_valid   <= 1'b1;
            commit_first   <= next_slot_q;
            commit_paired  <= best_valid_q & ~rival_q;
            commit_partner <= best_slot_q;
            state_q        <= SCAN_HOLD;
          end
        endcase
      end
    end
  end

  assign stall = stall_q;
  assign busy  = state_q != WAIT;

endmodule
