// -----------------------------------------------------------------------------
// xpic_filter_reader.sv : capture bank reads of one polarization
// -----------------------------------------------------------------------------

module xpic_filter_reader
  import xpic_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        solve_request,
  input  logic [RING_W-1:0]           solve_index,
  input  logic [1:0]                  window_request,
  input  logic [1:0][RING_W-1:0]      window_index,
  output logic [1:0]                  window_grant,
  output logic [3:0]                  bank_en,
  output logic [3:0][8:0]             bank_addr,
  input  logic [3:0][31:0]            bank_rdata,
  output logic [3:0][2*SAMPLE_W-1:0]  read_data,
  output logic [1:0]                  window_land,
  output logic                        solve_valid,
  output logic                        busy
);

  logic                turn;
  logic [RING_W-1:0]   index;
  logic [RING_W-1:0]   index_q;
  logic [8:0]          word;
  logic [8:0]          word_next;
  logic                read;
  logic                read_q;
  logic [1:0]          rotate_a;
  logic [1:0]          rotate_b;
  logic [1:0]          rotate_c;
  logic [1:0]          rotate_d;
  logic [2:0]          dest_a;
  logic [2:0]          dest_b;
  logic [2:0]          dest_c;
  logic [2:0]          dest_d;
  logic [2:0]          dest_e;

  // arbitration, solve first, windows in turn
  assign window_grant[0] = !solve_request && window_request[0] && (!window_request[1] || !turn);
  assign window_grant[1] = !solve_request && window_request[1] && (!window_request[0] || turn);
  assign read            = solve_request || window_grant != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (window_grant != 2'b00) begin
      turn <= window_grant[0];
    end
  end

  // request stage
  // The granted index is registered beside the windows, and the bank
  // addresses once more beside the banks, since the outer banks lie over
  // 1 mm from the windows.
  assign index = solve_request   ? solve_index
               : window_grant[1] ? window_index[1]
               : window_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      index_q <= index;
    end
  end

  // bank addresses
  // Four consecutive samples sit in four banks, and the banks below the first
  // sample's bank hold theirs in the next word.
  assign word      = index_q[RING_W-1:2];
  assign word_next = word + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= '0;
    end else begin
      bank_en <= {4{read_q}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      for (int b = 0; b < 4; b++) begin
        bank_addr[b] <= (2'(b) < index_q[1:0]) ? word_next : word;
      end
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dest_a <= '0;
      dest_b <= '0;
      dest_c <= '0;
      dest_d <= '0;
      dest_e <= '0;
    end else begin
      dest_a <= {solve_request, window_grant};
      dest_b <= dest_a;
      dest_c <= dest_b;
      dest_d <= dest_c;
      dest_e <= dest_d;
    end
  end

  always_ff @(posedge clk) begin
    rotate_a <= index[1:0];
    rotate_b <= rotate_a;
    rotate_c <= rotate_b;
    rotate_d <= rotate_c;
  end

  // sample order
  always_ff @(posedge clk) begin
    if (dest_d != '0) begin
      for (int j = 0; j < 4; j++) begin
        read_data[j] <= bank_rdata[2'(rotate_d + 2'(j))][2*SAMPLE_W-1:0];
      end
    end
  end

  assign window_land = dest_e[1:0];
  assign solve_valid = dest_e[2];
  assign busy        = dest_a != '0 || dest_b != '0 || dest_c != '0 || dest_d != '0 || dest_e != '0;

endmodule
