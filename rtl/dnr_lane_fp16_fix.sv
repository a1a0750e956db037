// FP16 to unsigned fixed point, nearest even, saturating
module dnr_lane_fp16_fix #(
  parameter int FRAC = 10,
  parameter int WIDTH = 18
) (
  input  logic [15:0]      half,
  output logic [WIDTH-1:0] value
);

  // The significand is shifted left by (exponent - 1) over GUARD fraction bits, so the
  // smallest subnormal and every right shift come out of one left shifter.
  localparam int GUARD = 24 - FRAC;
  localparam int SPAN = 11 + 29;
  localparam int INTEGER_BITS = SPAN - GUARD;

  logic                    sign;
  logic [4:0]              exponent;
  logic [9:0]              mantissa;
  logic [10:0]             significand;
  logic [4:0]              amount;
  logic [SPAN-1:0]         shifted;
  logic [INTEGER_BITS-1:0] whole;
  logic                    round_bit;
  logic                    sticky;
  logic                    increment;
  logic                    not_a_number;
  logic                    infinite;
  logic                    too_large;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign mantissa = half[9:0];
  assign significand = (exponent == 5'd0) ? {1'b0, mantissa} : {1'b1, mantissa};
  assign amount = (exponent == 5'd0) ? 5'd0 : exponent - 5'd1;
  assign shifted = SPAN'(significand) << amount;

  assign whole = shifted[SPAN-1:GUARD];
  assign round_bit = shifted[GUARD-1];
  assign sticky = |shifted[GUARD-2:0];
  assign increment = round_bit & (sticky | whole[0]);

  assign not_a_number = (exponent == 5'h1f) & (mantissa != 10'd0);
  assign infinite = (exponent == 5'h1f) & (mantissa == 10'd0);
  assign too_large = |whole[INTEGER_BITS-1:WIDTH];

  always_comb begin
    if (sign | not_a_number) begin
      value = '0;
    end else if (infinite | too_large) begin
      value = '1;
    end else begin
      value = whole[WIDTH-1:0] + WIDTH'(increment);
    end
  end

endmodule
