// -----------------------------------------------------------------------------
// xpic_clocks.sv : reset synchronizers and regional clock gates
// -----------------------------------------------------------------------------

module xpic_clocks
  import xpic_pkg::*;
(
  input  logic               clk_core,
  input  logic               clk_smp,
  input  logic               pclk,
  input  logic               rst_core_n,
  input  logic               rst_smp_n,
  input  logic               rst_apb_n,
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [REGIONS-1:0] region_wake,
  output logic [REGIONS-1:0] region_on,
  output logic               clk_capture,
  output logic               clk_solve,
  output logic               clk_filter,
  output logic               clk_output,
  output logic               rst_core_sync_n,
  output logic               rst_smp_sync_n,
  output logic               rst_apb_sync_n,
  output logic               smp_in_reset
);

  logic [REGIONS-1:0] region_clk;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  xpic_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  xpic_reset_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_smp_sync_n)
  );

  xpic_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Regional enables and gates
  // ---------------------------------------------------------------------------

  // Sample reset status on the always-on clock, so that STATUS shows it
  // while the capture region is closed.
  logic smp_running;

  xpic_sync u_smp_running (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .async_in (rst_smp_sync_n),
    .sync_out (smp_running)
  );

  assign smp_in_reset = ~smp_running;

  // The enable registers reset to open, so that every region sees edges while
  // the core reset is held, flushes the pipelines that have no reset and
  // takes its reset on an edge. A two-state simulation that starts with the
  // synchronized reset already low applies an asynchronous reset only on a
  // clock edge.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      region_on <= '1;
    end else begin
      region_on <= region_wake;
    end
  end

  // A copy of each enable register drives its gate alone, with nothing
  // between, because the gate sits high in the tree and sees an early clock.
  // The units' load stays on region_on and never buffers this wire.
  logic [REGIONS-1:0] gate_enable_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      gate_enable_q <= '1;
    end else begin
      gate_enable_q <= region_wake;
    end
  end

  xpic_clock_gate u_gate_capture (
    .clk       (clk_core),
    .enable    (gate_enable_q[REGION_CAPTURE]),
    .scan_en   (scan_en),
    .gated_clk (region_clk[REGION_CAPTURE])
  );

  xpic_clock_gate u_gate_solve (
    .clk       (clk_core),
    .enable    (gate_enable_q[REGION_SOLVE]),
    .scan_en   (scan_en),
    .gated_clk (region_clk[REGION_SOLVE])
  );

  xpic_clock_gate u_gate_filter (
    .clk       (clk_core),
    .enable    (gate_enable_q[REGION_FILTER]),
    .scan_en   (scan_en),
    .gated_clk (region_clk[REGION_FILTER])
  );

  xpic_clock_gate u_gate_output (
    .clk       (clk_core),
    .enable    (gate_enable_q[REGION_OUTPUT]),
    .scan_en   (scan_en),
    .gated_clk (region_clk[REGION_OUTPUT])
  );

  assign clk_capture = region_clk[REGION_CAPTURE];
  assign clk_solve   = region_clk[REGION_SOLVE];
  assign clk_filter  = region_clk[REGION_FILTER];
  assign clk_output  = region_clk[REGION_OUTPUT];

  // ---------------------------------------------------------------------------
  // Wake to first regional edge
  // ---------------------------------------------------------------------------

  // The gated clocks are sampled on the falling edge of clk_core, where the
  // sampled value is the level of the high phase just ended. A wake seen at
  // edge k must give a regional pulse in the high phase after edge k+2.
  for (genvar r = 0; r < REGIONS; r++) begin : g_check
    assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
      region_wake[r] |=> region_on[r]);

    assert property (@(negedge clk_core) disable iff (!rst_core_sync_n)
      region_on[r] |=> region_clk[r]);

    assert property (@(negedge clk_core) disable iff (!rst_core_sync_n)
      !region_on[r] && !scan_en |=> !region_clk[r]);
  end

endmodule
