// -----------------------------------------------------------------------------
// xpic_field_delay.sv : arrival model of a bus crossing between clocks
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

// Each bit that changes reaches the far side after its own delay, up to
// MAX_DELAY. Half of the changes take the full delay on every bit, so that a
// register that samples the bus early sees the old value whole; the others
// take a random delay per bit and show a mix of old and new bits meanwhile.
module xpic_field_delay #(
  parameter int      WIDTH     = 1,
  parameter realtime MAX_DELAY = 10.0
) (
  input  logic [WIDTH-1:0] launch,
  output logic [WIDTH-1:0] arrive
);

  logic [WIDTH-1:0] last;
  int unsigned      change [WIDTH];

  initial begin
    last   = '0;
    arrive = '0;
    for (int b = 0; b < WIDTH; b++) change[b] = 0;
  end

  task automatic settle(input int b, input logic value, input int unsigned id, input realtime delay);
    #(delay);
    if (change[b] == id) arrive[b] = value;
  endtask

  always @(launch) begin
    bit      all_late;
    realtime delay;

    all_late = $urandom_range(0, 1) == 1;
    for (int b = 0; b < WIDTH; b++) begin
      if (launch[b] != last[b]) begin
        change[b] = change[b] + 1;
        delay     = all_late ? MAX_DELAY : MAX_DELAY * real'($urandom_range(0, 1000)) / 1000.0;
        fork
          automatic int          index = b;
          automatic logic        value = launch[b];
          automatic int unsigned id    = change[b];
          automatic realtime     lag   = delay;
          settle(index, value, id, lag);
        join_none
      end
    end
    last = launch;
  end

endmodule
