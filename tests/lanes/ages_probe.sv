// -----------------------------------------------------------------------------
// ages_probe.sv : window read ages and descriptor takes
// -----------------------------------------------------------------------------

// The age of a window is the capture index less the window's next unread
// sample, the distance that the window's overrun check compares.

module xpic_window_probe
  import xpic_pkg::*;
(
  input logic              clk,
  input logic              start,
  input logic              grant,
  input logic              overrun,
  input logic [TIME_W-1:0] start_index,
  input logic [TIME_W-1:0] distance
);

  logic              armed = 1'b0;
  logic [TIME_W-1:0] first = '0;

  always_ff @(posedge clk) begin
    if (start) begin
      armed <= 1'b1;
      first <= start_index;
    end else if (armed && grant) begin
      $display("AGE %0.1f ns %m start %0d age %0d", $realtime, first, distance);
      armed <= 1'b0;
    end else if (armed && overrun) begin
      $display("OVERTAKEN %0.1f ns %m start %0d age %0d", $realtime, first, distance);
      armed <= 1'b0;
    end
  end

endmodule

module xpic_take_probe
  import xpic_pkg::*;
(
  input logic              clk,
  input logic              h_take,
  input logic              v_take,
  input logic [TIME_W-1:0] index,
  input logic              beat,
  input logic              last
);

  longint cycle = 0;
  longint first = 0;
  int     beats = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (h_take || v_take) begin
      $display("TAKE %0.1f ns pol %s index %0d", $realtime, h_take ? "H" : "V", index);
    end

    // beats of each pair, to the last beat of its longer burst
    if (beat) begin
      if (beats == 0) begin
        first <= cycle;
      end
      beats <= beats + 1;
      if (last) begin
        $display("BEATS %0.1f ns %0d beats in %0d cycles", $realtime, beats + 1, cycle - (beats == 0 ? cycle : first));
        beats <= 0;
      end
    end
  end

endmodule

bind xpic_filter_window xpic_window_probe u_age_probe (
  .clk         (clk),
  .start       (start),
  .grant       (grant),
  .overrun     (overrun),
  .start_index (start_index),
  .distance    (distance)
);

bind xpic xpic_take_probe u_take_probe (
  .clk    (clk_core),
  .h_take (desc_h_valid && desc_h_ready),
  .v_take (desc_v_valid && desc_v_ready),
  .index  (wr_index_h),
  .beat   (sym_ready && (sym_h_valid || sym_v_valid)),
  .last   (sym_ready && (sym_h_valid && sym_h_last || sym_v_valid && sym_v_last)
           && !(sym_h_valid && !sym_h_last && sym_v_valid && sym_v_last)
           && !(sym_v_valid && !sym_v_last && sym_h_valid && sym_h_last))
);
