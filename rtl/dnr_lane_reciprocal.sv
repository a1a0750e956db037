// Luminance reciprocal of a group, floor(2^20 / (1 + sigma_l * isqrt(prefilter))), with one
// multiplier for every step: the square root two digits a cycle, the denominator, two Newton steps
// from a 64-entry table and a remainder correction that only ever adds one, because the Newton
// result is never high and at most one unit low. The result is in place 20 cycles after start.
module dnr_lane_reciprocal (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [7:0]  sigma_l,
  input  logic        start,
  input  logic [27:0] prefilter_sum,
  output logic [20:0] reciprocal
);

  localparam logic [4:0] IDLE = 5'd0;
  localparam logic [4:0] ROOT_LAST = 5'd6;
  localparam logic [4:0] DEN_OPERANDS = 5'd7;
  localparam logic [4:0] DEN_MULTIPLY = 5'd8;
  localparam logic [4:0] FIRST_OPERANDS = 5'd9;
  localparam logic [4:0] FIRST_PRODUCT = 5'd10;
  localparam logic [4:0] FIRST_ERROR = 5'd11;
  localparam logic [4:0] FIRST_STEP = 5'd12;
  localparam logic [4:0] SECOND_OPERANDS = 5'd13;
  localparam logic [4:0] SECOND_PRODUCT = 5'd14;
  localparam logic [4:0] SECOND_ERROR = 5'd15;
  localparam logic [4:0] SECOND_STEP = 5'd16;
  localparam logic [4:0] QUOTIENT_OPERANDS = 5'd17;
  localparam logic [4:0] REMAINDER_PRODUCT = 5'd18;
  localparam logic [4:0] CORRECTION = 5'd19;

  logic [4:0]  phase;
  logic [23:0] radicand;
  logic [13:0] remainder;
  logic [11:0] root;
  logic [22:0] operand_a;
  logic [23:0] operand_b;
  logic [46:0] product;
  logic [19:0] denominator;
  logic [19:0] normalized;
  logic [4:0]  length;

  // square root digits, two a cycle
  logic [14:0] partial_high;
  logic [13:0] trial_high;
  logic [13:0] remainder_high;
  logic [11:0] root_high;
  logic [14:0] partial_low;
  logic [13:0] trial_low;
  logic [13:0] remainder_low;
  logic [11:0] root_low;

  assign partial_high = {remainder[12:0], radicand[23:22]};
  assign trial_high = {root, 2'b01};
  assign partial_low = {remainder_high[12:0], radicand[21:20]};
  assign trial_low = {root_high, 2'b01};

  always_comb begin
    if (partial_high >= 15'(trial_high)) begin
      remainder_high = 14'(partial_high - 15'(trial_high));
      root_high = {root[10:0], 1'b1};
    end else begin
      remainder_high = partial_high[13:0];
      root_high = {root[10:0], 1'b0};
    end
    if (partial_low >= 15'(trial_low)) begin
      remainder_low = 14'(partial_low - 15'(trial_low));
      root_low = {root_high[10:0], 1'b1};
    end else begin
      remainder_low = partial_low[13:0];
      root_low = {root_high[10:0], 1'b0};
    end
  end

  // denominator and its normalization
  logic [19:0] denominator_next;
  logic [4:0]  length_next;
  logic [19:0] normalized_next;
  logic [9:0]  seed;

  assign denominator_next = product[19:0] + 20'd1;

  always_comb begin
    length_next = 5'd0;
    for (int i = 0; i < 20; i++) begin
      if (denominator_next[i]) begin
        length_next = 5'(i + 1);
      end
    end
  end

  assign normalized_next = denominator_next << (5'd20 - length_next);

  // 1/D at the middle of each sixty-fourth of [1, 2), ten fraction bits
  always_comb begin
    case (normalized_next[18:13])
      6'd0: seed = 10'd1016;
      6'd1: seed = 10'd1001;
      6'd2: seed = 10'd986;
      6'd3: seed = 10'd971;
      6'd4: seed = 10'd957;
      6'd5: seed = 10'd943;
      6'd6: seed = 10'd930;
      6'd7: seed = 10'd917;
      6'd8: seed = 10'd904;
      6'd9: seed = 10'd892;
      6'd10: seed = 10'd880;
      6'd11: seed = 10'd868;
      6'd12: seed = 10'd857;
      6'd13: seed = 10'd846;
      6'd14: seed = 10'd835;
      6'd15: seed = 10'd824;
      6'd16: seed = 10'd814;
      6'd17: seed = 10'd804;
      6'd18: seed = 10'd794;
      6'd19: seed = 10'd785;
      6'd20: seed = 10'd776;
      6'd21: seed = 10'd767;
      6'd22: seed = 10'd758;
      6'd23: seed = 10'd749;
      6'd24: seed = 10'd741;
      6'd25: seed = 10'd732;
      6'd26: seed = 10'd724;
      6'd27: seed = 10'd716;
      6'd28: seed = 10'd708;
      6'd29: seed = 10'd701;
      6'd30: seed = 10'd694;
      6'd31: seed = 10'd686;
      6'd32: seed = 10'd679;
      6'd33: seed = 10'd672;
      6'd34: seed = 10'd665;
      6'd35: seed = 10'd659;
      6'd36: seed = 10'd652;
      6'd37: seed = 10'd646;
      6'd38: seed = 10'd639;
      6'd39: seed = 10'd633;
      6'd40: seed = 10'd627;
      6'd41: seed = 10'd621;
      6'd42: seed = 10'd615;
      6'd43: seed = 10'd610;
      6'd44: seed = 10'd604;
      6'd45: seed = 10'd599;
      6'd46: seed = 10'd593;
      6'd47: seed = 10'd588;
      6'd48: seed = 10'd583;
      6'd49: seed = 10'd577;
      6'd50: seed = 10'd572;
      6'd51: seed = 10'd567;
      6'd52: seed = 10'd563;
      6'd53: seed = 10'd558;
      6'd54: seed = 10'd553;
      6'd55: seed = 10'd548;
      6'd56: seed = 10'd544;
      6'd57: seed = 10'd539;
      6'd58: seed = 10'd535;
      6'd59: seed = 10'd531;
      6'd60: seed = 10'd526;
      6'd61: seed = 10'd522;
      6'd62: seed = 10'd518;
      default: seed = 10'd514;
    endcase
  end

  // Newton and correction terms
  logic [23:0] error_term;
  logic [22:0] estimate;
  logic [20:0] shortfall;

  assign error_term = 24'd0 - product[42:19];
  assign estimate = product[45:23];
  assign shortfall = 21'h100000 - product[20:0];

  // sequence
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= 5'd1;
    end else if (phase == CORRECTION) begin
      phase <= IDLE;
    end else if (phase != IDLE) begin
      phase <= phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      radicand <= 24'((prefilter_sum + 28'd8) >> 4);
      remainder <= '0;
      root <= '0;
    end else if ((phase != IDLE) && (phase <= ROOT_LAST)) begin
      radicand <= {radicand[19:0], 4'd0};
      remainder <= remainder_low;
      root <= root_low;
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      DEN_OPERANDS: begin
        operand_a <= 23'(sigma_l);
        operand_b <= 24'(root);
      end
      FIRST_OPERANDS: begin
        operand_a <= 23'(normalized_next);
        operand_b <= {1'b0, seed, 13'd0};
      end
      FIRST_ERROR, SECOND_ERROR: begin
        operand_a <= operand_b[22:0];
        operand_b <= error_term;
      end
      SECOND_OPERANDS: begin
        operand_a <= 23'(normalized);
        operand_b <= {1'b0, estimate};
      end
      QUOTIENT_OPERANDS: begin
        operand_a <= 23'(estimate >> (length + 5'd2));
        operand_b <= 24'(denominator);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if ((phase == DEN_MULTIPLY) || (phase == FIRST_PRODUCT) || (phase == FIRST_STEP) || (phase == SECOND_PRODUCT) || (phase == SECOND_STEP) || (phase == REMAINDER_PRODUCT)) begin
      product <= operand_a * operand_b;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FIRST_OPERANDS) begin
      denominator <= denominator_next;
      normalized <= normalized_next;
      length <= length_next;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == CORRECTION) begin
      if (shortfall >= 21'(denominator)) begin
        reciprocal <= 21'(operand_a) + 21'd1;
      end else begin
        reciprocal <= 21'(operand_a);
      end
    end
  end

endmodule
