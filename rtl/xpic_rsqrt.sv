// -----------------------------------------------------------------------------
// xpic_rsqrt.sv : reciprocal square root, table seed and Newton steps
// -----------------------------------------------------------------------------

module xpic_rsqrt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               select,
  input  logic signed [27:0] value,
  input  logic [26:0]        floor,
  output logic [22:0]        mantissa,
  output logic [3:0]         exponent
);

  // ---------------------------------------------------------------------------
  // Phase chain
  // ---------------------------------------------------------------------------

  // phase[k] is high in cycle k + 1 after the start cycle
  logic [5:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= {phase_q[4:0], start};
    end
  end

  // ---------------------------------------------------------------------------
  // Normalize to [1, 4) in Q2.26 by an even shift
  // ---------------------------------------------------------------------------

  // The start cycle normalizes the value and compares it with the floor side
  // by side, so the floor's normalized form and seed are taken beforehand, in
  // the cycles without a start, from a register of the floor, which holds for
  // the whole factorization. Select is a copy of start with a smaller load.
  logic [26:0] floor_q;
  logic        above;
  logic [26:0] source;
  logic [27:0] norm;
  logic [3:0]  norm_exponent;

  assign above  = value > $signed({1'b0, floor_q});
  assign source = select ? value[26:0] : floor_q;

  always_comb begin
    norm          = {1'b0, source};
    norm_exponent = 4'd0;
    for (int k = 13; k >= 0; k--) begin
      if ((56'(source) << (2 * k)) >= 56'h4000000) begin
        norm          = 28'(56'(source) << (2 * k));
        norm_exponent = 4'(k);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Seed, 3/2 y in Q1.15 and y^3 / 2 in Q0.17 for y = 1/sqrt((index + 0.5) / 32)
  // ---------------------------------------------------------------------------

  logic [31:0] seed;
  logic [27:0] norm_q;
  logic [3:0]  exponent_q;
  logic [15:0] three_halves_q;
  logic [15:0] cube_q;

  always_comb begin
    case (norm[27:21])
      7'd32: seed = {16'd48772, 16'd64029};
      7'd33: seed = {16'd48039, 16'd61184};
      7'd34: seed = {16'd47338, 16'd58543};
      7'd35: seed = {16'd46666, 16'd56087};
      7'd36: seed = {16'd46022, 16'd53798};
      7'd37: seed = {16'd45405, 16'd51660};
      7'd38: seed = {16'd44811, 16'd49661};
      7'd39: seed = {16'd44240, 16'd47787};
      7'd40: seed = {16'd43691, 16'd46028};
      7'd41: seed = {16'd43161, 16'd44374};
      7'd42: seed = {16'd42650, 16'd42818};
      7'd43: seed = {16'd42157, 16'd41350};
      7'd44: seed = {16'd41681, 16'd39964};
      7'd45: seed = {16'd41220, 16'd38653};
      7'd46: seed = {16'd40775, 16'd37413};
      7'd47: seed = {16'd40343, 16'd36238};
      7'd48: seed = {16'd39925, 16'd35123};
      7'd49: seed = {16'd39520, 16'd34064};
      7'd50: seed = {16'd39126, 16'd33057};
      7'd51: seed = {16'd38745, 16'd32099};
      7'd52: seed = {16'd38374, 16'd31186};
      7'd53: seed = {16'd38014, 16'd30316};
      7'd54: seed = {16'd37663, 16'd29486};
      7'd55: seed = {16'd37322, 16'd28692};
      7'd56: seed = {16'd36991, 16'd27934};
      7'd57: seed = {16'd36668, 16'd27208};
      7'd58: seed = {16'd36353, 16'd26514};
      7'd59: seed = {16'd36046, 16'd25848};
      7'd60: seed = {16'd35747, 16'd25210};
      7'd61: seed = {16'd35455, 16'd24598};
      7'd62: seed = {16'd35170, 16'd24010};
      7'd63: seed = {16'd34892, 16'd23445};
      7'd64: seed = {16'd34621, 16'd22902};
      7'd65: seed = {16'd34355, 16'd22379};
      7'd66: seed = {16'd34096, 16'd21876};
      7'd67: seed = {16'd33843, 16'd21392};
      7'd68: seed = {16'd33595, 16'd20925};
      7'd69: seed = {16'd33352, 16'd20475};
      7'd70: seed = {16'd33115, 16'd20041};
      7'd71: seed = {16'd32882, 16'd19622};
      7'd72: seed = {16'd32655, 16'd19218};
      7'd73: seed = {16'd32432, 16'd18827};
      7'd74: seed = {16'd32214, 16'd18449};
      7'd75: seed = {16'd31999, 16'd18084};
      7'd76: seed = {16'd31790, 16'd17730};
      7'd77: seed = {16'd31584, 16'd17388};
      7'd78: seed = {16'd31382, 16'd17057};
      7'd79: seed = {16'd31184, 16'd16736};
      7'd80: seed = {16'd30990, 16'd16425};
      7'd81: seed = {16'd30799, 16'd16124};
      7'd82: seed = {16'd30612, 16'd15832};
      7'd83: seed = {16'd30428, 16'd15548};
      7'd84: seed = {16'd30247, 16'd15273};
      7'd85: seed = {16'd30070, 16'd15006};
      7'd86: seed = {16'd29896, 16'd14746};
      7'd87: seed = {16'd29724, 16'd14494};
      7'd88: seed = {16'd29556, 16'd14249};
      7'd89: seed = {16'd29390, 16'd14011};
      7'd90: seed = {16'd29228, 16'd13779};
      7'd91: seed = {16'd29067, 16'd13554};
      7'd92: seed = {16'd28910, 16'd13335};
      7'd93: seed = {16'd28755, 16'd13122};
      7'd94: seed = {16'd28602, 16'd12914};
      7'd95: seed = {16'd28452, 16'd12712};
      7'd96: seed = {16'd28304, 16'd12515};
      7'd97: seed = {16'd28159, 16'd12322};
      7'd98: seed = {16'd28015, 16'd12135};
      7'd99: seed = {16'd27874, 16'd11953};
      7'd100: seed = {16'd27735, 16'd11775};
      7'd101: seed = {16'd27598, 16'd11601};
      7'd102: seed = {16'd27463, 16'd11432};
      7'd103: seed = {16'd27330, 16'd11267};
      7'd104: seed = {16'd27199, 16'd11105};
      7'd105: seed = {16'd27070, 16'd10948};
      7'd106: seed = {16'd26943, 16'd10794};
      7'd107: seed = {16'd26817, 16'd10644};
      7'd108: seed = {16'd26693, 16'd10497};
      7'd109: seed = {16'd26571, 16'd10353};
      7'd110: seed = {16'd26451, 16'd10213};
      7'd111: seed = {16'd26332, 16'd10076};
      7'd112: seed = {16'd26214, 16'd9942};
      7'd113: seed = {16'd26099, 16'd9811};
      7'd114: seed = {16'd25984, 16'd9683};
      7'd115: seed = {16'd25872, 16'd9557};
      7'd116: seed = {16'd25760, 16'd9434};
      7'd117: seed = {16'd25651, 16'd9314};
      7'd118: seed = {16'd25542, 16'd9197};
      7'd119: seed = {16'd25435, 16'd9081};
      7'd120: seed = {16'd25329, 16'd8969};
      7'd121: seed = {16'd25225, 16'd8858};
      7'd122: seed = {16'd25122, 16'd8750};
      7'd123: seed = {16'd25020, 16'd8644};
      7'd124: seed = {16'd24919, 16'd8540};
      7'd125: seed = {16'd24820, 16'd8438};
      7'd126: seed = {16'd24721, 16'd8338};
      7'd127: seed = {16'd24624, 16'd8240};
      default: seed = {16'd32768, 16'd0};
    endcase
  end

  logic [27:0] floor_norm_q;
  logic [3:0]  floor_exponent_q;
  logic [31:0] floor_seed_q;

  always_ff @(posedge clk) begin
    floor_q <= floor;
    if (!start) begin
      floor_norm_q     <= norm;
      floor_exponent_q <= norm_exponent;
      floor_seed_q     <= seed;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      norm_q         <= above ? norm : floor_norm_q;
      exponent_q     <= above ? norm_exponent : floor_exponent_q;
      three_halves_q <= above ? seed[31:16] : floor_seed_q[31:16];
      cube_q         <= above ? seed[15:0] : floor_seed_q[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Newton steps on one two-stage multiplier
  // ---------------------------------------------------------------------------

  // The seed's step is y1 = 3/2 y - x (y^3 / 2). The full step that follows is
  // y2 = y1 (3 - x y1^2) / 2, with x y1 taken first. The last product stays in
  // the partial registers until the next start, so the rounded result is
  // read from them without a register of its own.
  logic [27:0] multiplicand;
  logic [15:0] multiplier;
  logic [35:0] partial_hi_q;
  logic [35:0] partial_lo_q;
  logic [43:0] product;
  logic [15:0] y1_q;
  logic [27:0] root_q;
  logic [27:0] step_q;
  logic [24:0] result;

  always_comb begin
    if (phase_q[0]) begin
      multiplicand = norm_q;
      multiplier   = cube_q;
    end else if (phase_q[2]) begin
      multiplicand = norm_q;
      multiplier   = y1_q;
    end else if (phase_q[4]) begin
      multiplicand = root_q;
      multiplier   = y1_q;
    end else begin
      multiplicand = step_q;
      multiplier   = y1_q;
    end
  end

  always_ff @(posedge clk) begin
    partial_hi_q <= multiplicand * multiplier[15:8];
    partial_lo_q <= multiplicand * multiplier[7:0];
  end

  assign product  = (44'(partial_hi_q) << 8) + 44'(partial_lo_q);
  assign result   = 25'((product + 44'd262144) >> 19);
  assign mantissa = (result > 25'h7FFFFF) ? 23'h7FFFFF : result[22:0];
  assign exponent = exponent_q;

  always_ff @(posedge clk) begin
    if (phase_q[1]) begin
      y1_q <= three_halves_q - 16'((product + 44'd134217728) >> 28);
    end
    if (phase_q[3]) begin
      root_q <= 28'((product + 44'd16384) >> 15);
    end
    if (phase_q[5]) begin
      step_q <= 28'(((44'd3 << 41) - product + 44'd16384) >> 15);
    end
  end

endmodule
