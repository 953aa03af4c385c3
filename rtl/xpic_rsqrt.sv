// -----------------------------------------------------------------------------
// xpic_rsqrt.sv : reciprocal square root, table seed and one Newton step
// -----------------------------------------------------------------------------

module xpic_rsqrt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [19:0] value,
  output logic [15:0]        mantissa,
  output logic [3:0]         exponent
);

  // ---------------------------------------------------------------------------
  // Phase chain
  // ---------------------------------------------------------------------------

  // phase[k] is high in cycle k + 1 after the start cycle
  logic [6:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[5:0], start};
    end
  end

  // ---------------------------------------------------------------------------
  // Clamp and normalize to [1, 4) in Q2.17 by an even shift
  // ---------------------------------------------------------------------------

  logic [18:0] value_q;
  logic [18:0] norm;
  logic [3:0]  norm_exponent;
  logic [18:0] norm_q;
  logic [3:0]  exponent_q;

  always_ff @(posedge clk) begin
    if (start) begin
      value_q <= (value > 20'sd0) ? value[18:0] : 19'd1;
    end
  end

  always_comb begin
    norm          = value_q;
    norm_exponent = 4'd0;
    for (int k = 9; k >= 0; k--) begin
      if ((40'(value_q) << (2 * k)) >= 40'h20000) begin
        norm          = 19'(40'(value_q) << (2 * k));
        norm_exponent = 4'(k);
      end
    end
  end


  // ---------------------------------------------------------------------------
  // Seed, 1/sqrt((index + 0.5) / 16) in Q1.14
  // ---------------------------------------------------------------------------

  logic [14:0] seed;
  logic [14:0] seed_q;

  always_comb begin
    case (norm[18:13])
      6'd16: seed = 15'd16134;
      6'd17: seed = 15'd15666;
      6'd18: seed = 15'd15237;
      6'd19: seed = 15'd14841;
      6'd20: seed = 15'd14474;
      6'd21: seed = 15'd14134;
      6'd22: seed = 15'd13816;
      6'd23: seed = 15'd13519;
      6'd24: seed = 15'd13240;
      6'd25: seed = 15'd12978;
      6'd26: seed = 15'd12731;
      6'd27: seed = 15'd12497;
      6'd28: seed = 15'd12276;
      6'd29: seed = 15'd12066;
      6'd30: seed = 15'd11867;
      6'd31: seed = 15'd11677;
      6'd32: seed = 15'd11496;
      6'd33: seed = 15'd11323;
      6'd34: seed = 15'd11158;
      6'd35: seed = 15'd10999;
      6'd36: seed = 15'd10848;
      6'd37: seed = 15'd10702;
      6'd38: seed = 15'd10562;
      6'd39: seed = 15'd10428;
      6'd40: seed = 15'd10298;
      6'd41: seed = 15'd10173;
      6'd42: seed = 15'd10053;
      6'd43: seed = 15'd9937;
      6'd44: seed = 15'd9824;
      6'd45: seed = 15'd9716;
      6'd46: seed = 15'd9611;
      6'd47: seed = 15'd9509;
      6'd48: seed = 15'd9410;
      6'd49: seed = 15'd9315;
      6'd50: seed = 15'd9222;
      6'd51: seed = 15'd9132;
      6'd52: seed = 15'd9045;
      6'd53: seed = 15'd8960;
      6'd54: seed = 15'd8877;
      6'd55: seed = 15'd8797;
      6'd56: seed = 15'd8719;
      6'd57: seed = 15'd8643;
      6'd58: seed = 15'd8568;
      6'd59: seed = 15'd8496;
      6'd60: seed = 15'd8426;
      6'd61: seed = 15'd8357;
      6'd62: seed = 15'd8290;
      6'd63: seed = 15'd8224;
      default: seed = 15'd16384;
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase_q[0]) begin
      norm_q     <= norm;
      exponent_q <= norm_exponent;
      seed_q     <= seed;
    end
  end

  // ---------------------------------------------------------------------------
  // Newton step y (3 - x y^2) / 2 on one two-stage multiplier
  // ---------------------------------------------------------------------------

  logic [18:0] multiplicand;
  logic [15:0] multiplier;
  logic [26:0] partial_hi_q;
  logic [26:0] partial_lo_q;
  logic [34:0] product;
  logic [15:0] square_q;
  logic [15:0] step_q;

  always_comb begin
    if (phase_q[3]) begin
      multiplicand = norm_q;
      multiplier   = square_q;
    end else if (phase_q[5]) begin
      multiplicand = 19'(seed_q);
      multiplier   = step_q;
    end else begin
      multiplicand = 19'(seed_q);
      multiplier   = 16'(seed_q);
    end
  end

  always_ff @(posedge clk) begin
    partial_hi_q <= multiplicand * multiplier[15:8];
    partial_lo_q <= multiplicand * multiplier[7:0];
  end

  assign product = (35'(partial_hi_q) << 8) + 35'(partial_lo_q);

  always_ff @(posedge clk) begin
    if (phase_q[2]) begin
      square_q <= 16'((product + 35'd8192) >> 14);
    end
    if (phase_q[4]) begin
      step_q <= 16'd49152 - 16'((product + 35'd65536) >> 17);
    end
    if (phase_q[6]) begin
      mantissa <= 16'((product + 35'd16384) >> 15);
      exponent <= exponent_q;
    end
  end

endmodule
