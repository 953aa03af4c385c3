// -----------------------------------------------------------------------------
// xpic_solve_table.sv : LS correction tables, active and shadow copies
// -----------------------------------------------------------------------------

module xpic_solve_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             region_on,

  // register window onto the shadow copy
  input  logic             ls_req,
  input  logic             ls_write,
  input  logic [8:0]       ls_word,
  input  logic [31:0]      ls_wdata_apb,
  output logic             ls_done,
  output logic [31:0]      ls_rdata_apb,

  // swap
  input  logic             swap_req,
  output logic             swap_ack,
  output logic             swap_pending,
  output logic             table_valid,
  output logic             active_table,
  input  logic             solve_idle,

  // reads of the active copy, data three cycles after read_en
  input  logic             read_en,
  input  logic [8:0]       read_addr,
  output logic [31:0]      read_data,

  // port 0 of ls0 and ls1
  output logic [1:0]       ls_en,
  output logic [1:0]       ls_we,
  output logic [3:0]       ls_wmask,
  output logic [1:0][8:0]  ls_addr,
  output logic [31:0]      ls_wdata,
  input  logic [1:0][31:0] ls_rdata,

  output logic             busy
);

  // ---------------------------------------------------------------------------
  // Register window access
  // ---------------------------------------------------------------------------

  // An access is served once per high period of ls_req, because the request
  // stays high for a cycle or two after the done pulse.
  logic       access_start;
  logic [2:0] access_stage_q;
  logic       access_served_q;
  logic       access_busy;
  logic       swap_go;
  logic       swap_served_q;

  assign access_busy  = |access_stage_q;
  assign access_start = ls_req & region_on & ~access_served_q & ~access_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage_q  <= '0;
      access_served_q <= 1'b0;
      ls_done         <= 1'b0;
    end else begin
      access_stage_q <= {access_stage_q[1:0], access_start};
      ls_done        <= access_stage_q[2];
      if (access_stage_q[2]) begin
        access_served_q <= 1'b1;
      end else if (!ls_req) begin
        access_served_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_stage_q[2]) begin
      ls_rdata_apb <= ls_rdata[~active_table];
    end
  end

  // ---------------------------------------------------------------------------
  // Swap
  // ---------------------------------------------------------------------------

  assign swap_pending = swap_req & ~swap_served_q;
  assign swap_go      = swap_pending & region_on & solve_idle & ~access_busy & ~access_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table  <= 1'b0;
      table_valid   <= 1'b0;
      swap_ack      <= 1'b0;
      swap_served_q <= 1'b0;
    end else begin
      swap_ack <= swap_go;
      if (swap_go) begin
        active_table  <= ~active_table;
        table_valid   <= 1'b1;
        swap_served_q <= 1'b1;
      end else if (!swap_req) begin
        swap_served_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ls_en <= '0;
      ls_we <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (x == int'(active_table)) begin
          ls_en[x] <= read_en;
          ls_we[x] <= 1'b0;
        end else begin
          ls_en[x] <= access_start;
          ls_we[x] <= access_start & ls_write;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (x == int'(active_table)) begin
        ls_addr[x] <= read_addr;
      end else begin
        ls_addr[x] <= ls_word;
      end
    end
    ls_wdata <= ls_wdata_apb;
  end

  assign ls_wmask  = 4'hf;
  assign read_data = ls_rdata[active_table];
  assign busy      = access_busy | ls_done | swap_ack;

endmodule
