// -----------------------------------------------------------------------------
// xpic_apb_bus.sv : APB slave and request side of the crossing
// -----------------------------------------------------------------------------

module xpic_apb_bus (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        rst_core_n,

  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request_toggle,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] response_data
);

  logic core_running;
  logic ack_sync;
  logic ack_q;
  logic busy_q;
  logic ready_q;
  logic error_q;
  logic start;
  logic served;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  xpic_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_running (
    .clk      (pclk),
    .rst_n    (rst_apb_n),
    .async_in (rst_core_n),
    .sync_out (core_running)
  );

  xpic_sync u_ack (
    .clk      (pclk),
    .rst_n    (rst_apb_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // The acknowledge passes one stage more than the core reset flag. A core
  // reset clears the acknowledge toggle, and the flag must arrive no later, so
  // that the cleared toggle never ends an access as if it had been served.
  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------

  // An access starts in its setup phase, where address and data are already
  // valid, so apb_enable adds nothing and is left unused.
  assign start  = apb_sel & ~busy_q & ~ready_q;
  assign served = busy_q & (ack_q == request_toggle);

  always_ff @(posedge pclk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      request_toggle <= 1'b0;
      busy_q         <= 1'b0;
      ready_q        <= 1'b0;
      error_q        <= 1'b0;
      apb_rdata      <= '0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;

      // open a request
      if (start && core_running) begin
        request_toggle <= ~request_toggle;
        busy_q         <= 1'b1;
      end

      // answer from the core side
      if (served && core_running) begin
        busy_q    <= 1'b0;
        ready_q   <= 1'b1;
        apb_rdata <= response_data;
      end

      // core logic in reset: error, and return the toggle to its reset value
      if ((start || busy_q) && !core_running) begin
        busy_q    <= 1'b0;
        ready_q   <= 1'b1;
        error_q   <= 1'b1;
        apb_rdata <= '0;
      end
      if (!core_running) begin
        request_toggle <= 1'b0;
      end
    end
  end

  // request held while it is open
  // These registers have no reset. An APB reset then cannot change them under
  // a request that the core side is sampling, so a write lands whole or not at all.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_word  <= apb_addr[11:2];
      request_write <= apb_write;
      request_wdata <= apb_wdata;
    end
  end

  assign apb_ready  = ready_q;
  assign apb_slverr = error_q;

endmodule
