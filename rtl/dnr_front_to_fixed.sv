// FP16 to unsigned fixed point, nearest even, saturating; NaN and negative values give 0
module dnr_front_to_fixed #(
  parameter int FRAC = 10,
  parameter int WIDTH = 18
) (
  input  logic [15:0]      half,
  output logic [WIDTH-1:0] value
);

  // the binary point of the significand sits SHIFT_LOW places above the LSB of the shift result
  localparam int SHIFT_LOW = 12;
  localparam int SHIFT_HIGH = WIDTH - 11;
  localparam int SPAN = SHIFT_HIGH + SHIFT_LOW;
  localparam int WIDE = SPAN + 11;

  logic              sign;
  logic [4:0]        exponent;
  logic [9:0]        mantissa;
  logic [10:0]       significand;
  int                shift;
  logic [WIDE-1:0]   shifted;
  logic [WIDTH-1:0]  whole;
  logic              half_bit;
  logic              sticky;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign mantissa = half[9:0];

  always_comb begin
    significand = {exponent != 5'd0, mantissa};
    shift = (exponent == 5'd0) ? FRAC - 24 : int'(exponent) - 25 + FRAC;
    shifted = '0;
    if (shift >= -SHIFT_LOW && shift <= SHIFT_HIGH) begin
      shifted = WIDE'(significand) << (shift + SHIFT_LOW);
    end
    whole = shifted[WIDE-1 -: WIDTH];
    half_bit = shifted[SHIFT_LOW-1];
    sticky = |shifted[SHIFT_LOW-2:0];

    if (exponent == 5'h1f) begin
      value = (mantissa == 10'd0 && !sign) ? '1 : '0;
    end else if (sign) begin
      value = '0;
    end else if (shift > SHIFT_HIGH) begin
      value = '1;
    end else begin
      value = whole + WIDTH'(half_bit && (sticky || whole[0]));
    end
  end

endmodule
