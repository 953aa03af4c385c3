// -----------------------------------------------------------------------------
// xpic_sram.sv : 512x32 two-port SRAM with registered read data
// -----------------------------------------------------------------------------

module xpic_sram #(
  parameter bit READ0 = 1'b1,
  parameter bit READ1 = 1'b1
) (
  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_q;
  logic        read1_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // read data registers
  // The macro drives dout after the falling edge, so each bit goes straight
  // into its register with no logic between, and the register holds the word
  // until the next read of its port.
  if (READ0) begin : g_read0
    always_ff @(posedge clk0) begin
      read0_q <= en0 & ~we0;
    end

    always_ff @(posedge clk0) begin
      if (read0_q) begin
        rdata0 <= dout0;
      end
    end
  end else begin : g_write_only0
    assign read0_q = 1'b0;
    assign rdata0  = '0;
  end

  if (READ1) begin : g_read1
    always_ff @(posedge clk1) begin
      read1_q <= en1;
    end

    always_ff @(posedge clk1) begin
      if (read1_q) begin
        rdata1 <= dout1;
      end
    end
  end else begin : g_unused1
    assign read1_q = 1'b0;
    assign rdata1  = '0;
  end

endmodule
