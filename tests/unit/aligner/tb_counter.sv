// -----------------------------------------------------------------------------
// tb_counter.sv : saturation and clear of the aligner's event counter
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_counter;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        clear = 1'b0;
  logic [4:0]  increment = '0;
  logic [15:0] count;
  int          expected = 0;
  int          errors = 0;
  int          peak = 0;

  xpic_aligner_counter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .increment (increment),
    .count     (count)
  );

  always #5000 clk = ~clk;

  initial begin
    #1 rst_n = 1'b0;
    #20000 rst_n = 1'b1;
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);
      if (int'(count) > peak) peak = int'(count);
      if (count != 16'(expected)) begin
        $display("F count %0d, expected %0d at cycle %0d", count, expected, cycle);
        errors++;
      end
      clear     = cycle == 5000 || cycle == 5001;
      increment = 5'((cycle * 7) % 32);
      if (clear) begin
        expected = 0;
      end else begin
        expected = expected + increment > 65535 ? 65535 : expected + increment;
      end
    end
    $display("peak %0d", peak);
    $display("done errors=%0d", errors);
    $finish;
  end

endmodule
