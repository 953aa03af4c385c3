// -----------------------------------------------------------------------------
// xpic_solve_corr.sv : unique-word correlation over the capture ring
// -----------------------------------------------------------------------------

module xpic_solve_corr (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   cancel,
  input  logic                   paired,
  input  logic                   alone_pol,
  input  logic [31:0]            h_start,
  input  logic [31:0]            v_start,

  // unique words, four table words per transmit polarization
  input  logic                   uw_load,
  input  logic [2:0]             uw_load_word,
  input  logic [31:0]            uw_load_data,

  // sample reads through the filter
  output logic                   bank_rd_req,
  output logic                   bank_rd_pol,
  output logic [10:0]            bank_rd_index,
  input  logic                   bank_rd_ready,
  input  logic                   bank_rd_valid,
  input  logic [3:0][23:0]       bank_rd_data,
  input  logic [31:0]            wr_index_h,
  input  logic [31:0]            wr_index_v,

  // correlations, one a cycle after each transmit and receive combination
  output logic                   c_write,
  output logic [3:0]             c_write_index,
  output logic [19:0]            c_write_re,
  output logic [19:0]            c_write_im,

  output logic                   done,
  output logic                   overrun,
  output logic                   idle
);

  // ---------------------------------------------------------------------------
  // Unique words
  // ---------------------------------------------------------------------------

  // One register a polarization and fixed slices, because synthesis reads a
  // variable part-select into a variable element of a packed array otherwise
  // than the simulator does.
  logic [127:0] uw_h_q;
  logic [127:0] uw_v_q;

  always_ff @(posedge clk) begin
    if (uw_load) begin
      case (uw_load_word)
        3'd0:    uw_h_q[31:0]   <= uw_load_data;
        3'd1:    uw_h_q[63:32]  <= uw_load_data;
        3'd2:    uw_h_q[95:64]  <= uw_load_data;
        3'd3:    uw_h_q[127:96] <= uw_load_data;
        3'd4:    uw_v_q[31:0]   <= uw_load_data;
        3'd5:    uw_v_q[63:32]  <= uw_load_data;
        3'd6:    uw_v_q[95:64]  <= uw_load_data;
        default: uw_v_q[127:96] <= uw_load_data;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Requests: samples s_q + 2k .. + 3 of polarization p, q outer, p inner
  // ---------------------------------------------------------------------------

  // Overrun margin: a request counts as overtaken when the capture write index
  // is within four samples of overwriting its first sample, which covers the
  // read latency. The request is still held until accepted.
  localparam logic [31:0] OVERRUN_AGE = 32'd2044;

  logic        issuing_q;
  logic [1:0]  issue_combo_q;
  logic [5:0]  issue_k_q;
  logic [31:0] request_index_q;
  logic [2:0]  outstanding_q;
  logic        accepted;
  logic        advance;
  logic        last_combo;
  logic        issue_p;
  logic        issue_q;
  logic [31:0] issue_start;
  logic [31:0] age;

  // Unique words captured
  // A pair is decided before the later burst's unique word has arrived, so
  // the requests wait until every sample they read is written. The compare is
  // registered and one cycle late, which only delays the first request.
  localparam logic [31:0] UW_SPAN = 32'd130;

  logic [31:0] later_start;
  logic [31:0] written_h_age;
  logic [31:0] written_v_age;
  logic        written_h;
  logic        written_v;
  logic        uw_written_q;

  assign later_start   = ($signed(v_start - h_start) > 0) ? v_start : h_start;
  assign written_h_age = wr_index_h - (paired ? later_start : h_start);
  assign written_v_age = wr_index_v - (paired ? later_start : v_start);
  assign written_h     = ~written_h_age[31] & (written_h_age >= UW_SPAN);
  assign written_v     = ~written_v_age[31] & (written_v_age >= UW_SPAN);

  always_ff @(posedge clk) begin
    uw_written_q <= paired ? (written_h & written_v) : (alone_pol ? written_v : written_h);
  end

  assign accepted    = bank_rd_req & bank_rd_ready;
  assign advance     = issuing_q & uw_written_q & (~bank_rd_req | bank_rd_ready);
  assign last_combo  = ~paired | (issue_combo_q == 2'd3);
  assign issue_p     = paired ? issue_combo_q[0] : alone_pol;
  assign issue_q     = paired ? issue_combo_q[1] : alone_pol;
  assign issue_start = issue_q ? v_start : h_start;
  assign age         = (bank_rd_pol ? wr_index_v : wr_index_h) - request_index_q;
  assign overrun     = bank_rd_req & (age >= OVERRUN_AGE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_rd_req   <= 1'b0;
      issuing_q     <= 1'b0;
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + 3'(accepted) - 3'(bank_rd_valid);
      if (start) begin
        issuing_q <= 1'b1;
      end else if (cancel | overrun) begin
        issuing_q <= 1'b0;
      end else if (advance & (issue_k_q == 6'd63) & last_combo) begin
        issuing_q <= 1'b0;
      end
      if (advance & ~cancel & ~overrun) begin
        bank_rd_req <= 1'b1;
      end else if (accepted) begin
        bank_rd_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_combo_q <= '0;
      issue_k_q     <= '0;
    end else if (advance) begin
      issue_k_q <= issue_k_q + 6'd1;
      if (issue_k_q == 6'd63) begin
        issue_combo_q <= issue_combo_q + 2'd1;
      end
    end
    if (advance) begin
      request_index_q <= issue_start + 32'({issue_k_q, 1'b0});
      bank_rd_pol     <= issue_p;
    end
  end

  assign bank_rd_index = request_index_q[10:0];

  // ---------------------------------------------------------------------------
  // Responses: c[tau] += conj(u[k]) r[tau]
  // ---------------------------------------------------------------------------

  logic                   response_q;
  logic [3:0][23:0]       response_data_q;
  logic [1:0]             response_combo_q;
  logic [5:0]             response_k_q;
  logic                   response_p;
  logic                   response_q_pol;
  logic [5:0]             symbol_k;
  logic [1:0]             symbol_combo;
  logic [127:0]           symbol_word;
  logic [1:0]             symbol_q;
  logic [3:0][19:0]       acc_re_q;
  logic [3:0][19:0]       acc_im_q;
  logic [3:0][19:0]       next_re;
  logic [3:0][19:0]       next_im;

  logic             combo_end;
  logic             writing_q;
  logic [1:0]       write_tau_q;
  logic             hold_p_q;
  logic             hold_q_q;
  logic             hold_last_q;
  logic [3:0][19:0] hold_re_q;
  logic [3:0][19:0] hold_im_q;

  assign combo_end = response_q & (response_k_q == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_q  <= 1'b0;
      writing_q   <= 1'b0;
      write_tau_q <= '0;
      done        <= 1'b0;
    end else begin
      response_q <= bank_rd_valid;
      done       <= writing_q & (write_tau_q == 2'd3) & hold_last_q;
      if (combo_end) begin
        writing_q   <= 1'b1;
        write_tau_q <= '0;
      end else if (writing_q) begin
        write_tau_q <= write_tau_q + 2'd1;
        if (write_tau_q == 2'd3) begin
          writing_q <= 1'b0;
        end
      end
    end
  end

  // the four sums of a combination, held while they are written out
  always_ff @(posedge clk) begin
    if (combo_end) begin
      hold_re_q   <= next_re;
      hold_im_q   <= next_im;
      hold_p_q    <= response_p;
      hold_q_q    <= response_q_pol;
      hold_last_q <= ~paired | (response_combo_q == 2'd3);
    end
  end

  assign c_write       = writing_q;
  assign c_write_index = {hold_p_q, hold_q_q, write_tau_q};
  assign c_write_re    = hold_re_q[write_tau_q];
  assign c_write_im    = hold_im_q[write_tau_q];

  always_ff @(posedge clk) begin
    if (bank_rd_valid) begin
      response_data_q <= bank_rd_data;
    end
  end

  assign response_p     = paired ? response_combo_q[0] : alone_pol;
  assign response_q_pol = paired ? response_combo_q[1] : alone_pol;

  // The symbol of a response is read from the unique word a cycle ahead, at
  // the count and combination that the response will have, so that the
  // select of the symbol is off the path into the sums. The unique words
  // are loaded before the correlation starts and held while it runs.
  assign symbol_k     = start ? 6'd0
                      : response_q ? response_k_q + 6'd1
                      : response_k_q;
  assign symbol_combo = start ? 2'd0
                      : (response_q & (response_k_q == 6'd63)) ? response_combo_q + 2'd1
                      : response_combo_q;
  assign symbol_word  = (paired ? symbol_combo[1] : alone_pol) ? uw_v_q : uw_h_q;

  always_ff @(posedge clk) begin
    symbol_q <= symbol_word[{symbol_k, 1'b0} +: 2];
  end

  always_comb begin
    for (int tau = 0; tau < 4; tau++) begin
      logic signed [19:0] sample_i;
      logic signed [19:0] sample_q;
      logic signed [19:0] term_re;
      logic signed [19:0] term_im;
      sample_i = 20'(signed'(response_data_q[tau][23:12]));
      sample_q = 20'(signed'(response_data_q[tau][11:0]));
      term_re  = (symbol_q[1] ? -sample_i : sample_i) + (symbol_q[0] ? -sample_q : sample_q);
      term_im  = (symbol_q[1] ? -sample_q : sample_q) - (symbol_q[0] ? -sample_i : sample_i);
      next_re[tau] = (response_k_q == 6'd0) ? term_re : acc_re_q[tau] + term_re;
      next_im[tau] = (response_k_q == 6'd0) ? term_im : acc_im_q[tau] + term_im;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_combo_q <= '0;
      response_k_q     <= '0;
    end else if (response_q) begin
      response_k_q <= response_k_q + 6'd1;
      if (response_k_q == 6'd63) begin
        response_combo_q <= response_combo_q + 2'd1;
      end
      acc_re_q <= next_re;
      acc_im_q <= next_im;
    end
  end

  assign idle = ~issuing_q & ~bank_rd_req & (outstanding_q == 3'd0) & ~response_q & ~writing_q;

endmodule
