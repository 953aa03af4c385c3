// -----------------------------------------------------------------------------
// xpic_filter_window.sv : sliding sample window of one filter path
// -----------------------------------------------------------------------------

module xpic_filter_window
  import xpic_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  start,
  input  logic [TIME_W-1:0]                     start_index,
  input  logic [8:0]                            start_reads,
  input  logic                                  enable,
  input  logic                                  shift,
  input  logic                                  grant,
  input  logic                                  land,
  input  logic [3:0][2*SAMPLE_W-1:0]            land_data,
  input  logic [TIME_W-1:0]                     wr_index,
  output logic                                  request,
  output logic [RING_W-1:0]                     read_index,
  output logic                                  overrun,
  output logic                                  holds,
  output logic                                  holds_more,
  output logic                                  idle,
  output logic [PATH_TAPS-1:0][2*SAMPLE_W-1:0]  window
);

  localparam int PAIRS    = DEPTH / 2;
  localparam int COUNT_W  = $clog2(PAIRS + 1);
  localparam int FLIGHT_W = $clog2(DEPTH / 4 + 1);
  localparam int STEP     = PATH_TAPS / 2;

  // A read waits until the capture index is two samples past its last sample,
  // because a capture write reaches the macro one edge after its index steps.
  localparam int WRITE_LAG = 2;

  // The overrun check fires this many samples before the capture reaches the
  // next unread sample, which covers the one-cycle-old distance and the read
  // still on its way to the macro.
  localparam int OVERRUN_MARGIN = 16;

  logic [2*SAMPLE_W-1:0] samples [DEPTH];
  logic [COUNT_W-1:0]    count;
  logic [PAIRS:0]        at_count;
  logic [COUNT_W-1:0]    count_next;
  logic [FLIGHT_W-1:0]   flight;
  logic [TIME_W-1:0]     next_read;
  logic [8:0]            reads_left;
  logic [TIME_W-1:0]     distance;
  logic                  available;
  logic                  too_old;
  logic                  settled;
  logic                  pending;
  logic                  space;

  // fill level in sample pairs
  // A one-hot copy of the count places landing samples without an adder.
  assign count_next = count - COUNT_W'(shift) + (land ? COUNT_W'(2) : COUNT_W'(0));
  assign holds      = count >= COUNT_W'(STEP);
  assign holds_more = count >= COUNT_W'(STEP + 1);
  assign idle       = flight == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      at_count <= (PAIRS + 1)'(1);
    end else if (start) begin
      count    <= '0;
      at_count <= (PAIRS + 1)'(1);
    end else begin
      count <= count_next;
      for (int j = 0; j <= PAIRS; j++) begin
        at_count[j] <= count_next == COUNT_W'(j);
      end
    end
  end

  // sample registers
  // Two new pairs land behind the held ones while the window may shift by one.
  for (genvar i = 0; i < DEPTH; i++) begin : g_sample
    logic [2*SAMPLE_W-1:0] shifted;
    logic                  first;
    logic                  second;

    if (i + 2 < DEPTH) begin : g_shift
      assign shifted = samples[i + 2];
    end else begin : g_end
      assign shifted = samples[i];
    end

    assign first = land && (shift ? at_count[i / 2 + 1] : at_count[i / 2]);
    if (i >= 2) begin : g_second
      assign second = land && (shift ? at_count[i / 2] : at_count[i / 2 - 1]);
    end else begin : g_first_pair
      assign second = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (first) begin
        samples[i] <= land_data[i % 2];
      end else if (second) begin
        samples[i] <= land_data[i % 2 + 2];
      end else if (shift) begin
        samples[i] <= shifted;
      end
    end
  end

  for (genvar t = 0; t < PATH_TAPS; t++) begin : g_window
    assign window[t] = samples[t];
  end

  // read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_read  <= '0;
      reads_left <= '0;
      flight     <= '0;
    end else if (start) begin
      next_read  <= start_index;
      reads_left <= start_reads;
      flight     <= '0;
    end else begin
      if (grant) begin
        next_read  <= next_read + TIME_W'(4);
        reads_left <= reads_left - 9'd1;
      end
      flight <= flight + FLIGHT_W'(grant) - FLIGHT_W'(land);
    end
  end

  assign read_index = next_read[RING_W-1:0];

  // distance to the capture
  // The comparisons are registered, so a read is not requested in the cycle
  // after its pointer moves, when they still describe the old pointer.
  assign distance = wr_index - next_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= 1'b0;
      too_old   <= 1'b0;
      settled   <= 1'b0;
    end else begin
      available <= !distance[TIME_W-1] && distance >= TIME_W'(4 + WRITE_LAG);
      too_old   <= !distance[TIME_W-1] && distance > TIME_W'(RING - OVERRUN_MARGIN);
      settled   <= !(grant || start);
    end
  end

  // read request
  // The pair that a shift drops in this cycle counts as free, so a read
  // issued at a step boundary lands in time for the step after next.
  assign pending = enable && reads_left != '0;
  assign space   = 8'(count) + 8'(2 * flight) + 8'd2 <= 8'(PAIRS) + 8'(shift);
  assign request = pending && settled && available && !too_old && space;
  assign overrun = pending && settled && too_old;

endmodule
