// -----------------------------------------------------------------------------
// xpic_sample_fifo.sv : sample FIFO from clk_smp to clk_core
// -----------------------------------------------------------------------------

module xpic_sample_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        write_enable,
  input  logic        write_valid,
  input  logic [24:0] write_entry,
  output logic        write_settled,
  input  logic        clk_read,
  input  logic        rst_read_n,
  input  logic        read_flush,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [28:0] read_entry
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  logic [28:0]      storage_q [DEPTH];
  logic [PTR_W-1:0] write_ptr_q;
  logic [PTR_W-1:0] write_gray_q;
  logic [PTR_W-1:0] read_gray_sync;
  logic [PTR_W-1:0] read_gray_view_q;
  logic [3:0]       gap_q;
  logic             full;
  logic             push;
  logic             drop;
  logic [PTR_W-1:0] write_ptr_next;

  logic [PTR_W-1:0] read_ptr_q;
  logic [PTR_W-1:0] read_gray_q;
  logic [PTR_W-1:0] write_gray_sync;
  logic [PTR_W-1:0] write_gray_view_q;
  logic [PTR_W-1:0] write_ptr_view;
  logic [PTR_W-1:0] read_ptr_next;

  // ---------------------------------------------------------------------------
  // Pointer crossings
  // ---------------------------------------------------------------------------

  // Each pointer takes one register more than the peer reset flags in
  // xpic_capture, so that the pointer jump of a peer reset is never seen
  // before the flag that stops the side seeing it.
  for (genvar b = 0; b < PTR_W; b++) begin : g_sync
    xpic_sync u_read_gray (
      .clk      (clk_write),
      .rst_n    (rst_write_n),
      .async_in (read_gray_q[b]),
      .sync_out (read_gray_sync[b])
    );

    xpic_sync u_write_gray (
      .clk      (clk_read),
      .rst_n    (rst_read_n),
      .async_in (write_gray_q[b]),
      .sync_out (write_gray_sync[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // The write side stands still while it is closed, so a read pointer seen
  // equal to its own is the one that the read side flushed to.
  assign write_settled  = read_gray_view_q == write_gray_q;
  assign full           = write_gray_q == {~read_gray_view_q[PTR_W-1:PTR_W-2], read_gray_view_q[PTR_W-3:0]};
  assign push           = write_enable & write_valid & ~full;
  assign drop           = write_enable & write_valid & full;
  assign write_ptr_next = write_ptr_q + 1'b1;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      read_gray_view_q <= '0;
      write_ptr_q      <= '0;
      write_gray_q     <= '0;
      gap_q            <= '0;
    end else begin
      read_gray_view_q <= read_gray_sync;
      if (push) begin
        write_ptr_q  <= write_ptr_next;
        write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
      end
      if (!write_enable || push) begin
        gap_q <= '0;
      end else if (drop && gap_q != 4'hf) begin
        gap_q <= gap_q + 1'b1;
      end
    end
  end

  // entry: dropped samples before it, frame mark, sample
  always_ff @(posedge clk_write) begin
    if (push) begin
      storage_q[write_ptr_q[PTR_W-2:0]] <= {gap_q, write_entry};
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < PTR_W; b++) begin : g_gray_to_binary
    assign write_ptr_view[b] = ^write_gray_view_q[PTR_W-1:b];
  end

  assign read_valid    = write_gray_view_q != read_gray_q;
  assign read_entry    = storage_q[read_ptr_q[PTR_W-2:0]];
  assign read_ptr_next = read_ptr_q + 1'b1;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      write_gray_view_q <= '0;
      read_ptr_q        <= '0;
      read_gray_q       <= '0;
    end else begin
      write_gray_view_q <= write_gray_sync;
      if (read_flush) begin
        read_ptr_q  <= write_ptr_view;
        read_gray_q <= write_gray_view_q;
      end else if (read_pop && read_valid) begin
        read_ptr_q  <= read_ptr_next;
        read_gray_q <= read_ptr_next ^ (read_ptr_next >> 1);
      end
    end
  end

endmodule
