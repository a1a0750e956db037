// The product approximates numerator / (1024 W) or numerator / (8 W^2) from below by less than one
// unit of the result, so its leading one gives the exponent and a mantissa that is exact or one low.
// The remainder against the exact divisor (below 2^25, so 25-bit subtractions suffice) then fixes
// the mantissa and the rounding. A corrected mantissa of 2048 carries into the exponent field.
module dnr_norm_quotient
  import dnr_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     in_valid,
  input  logic [$clog2(LANES)-1:0] in_lane,
  input  logic [1:0]               in_channel,
  input  logic                     variance,
  input  logic [44:0]              product,
  input  logic [5:0]               scale,
  input  logic [27:0]              numerator,
  input  logic [20:0]              divisor,
  output logic                     out_valid,
  output logic [$clog2(LANES)-1:0] out_lane,
  output logic [1:0]               out_channel,
  output logic [15:0]              half
);

  // exponent and truncated mantissa
  logic [5:0]        lead;
  logic              normal;
  logic [5:0]        shift;
  logic [10:0]       mantissa;
  logic [4:0]        exponent_field;
  logic signed [6:0] alignment;

  always_comb begin
    lead = 6'd0;
    for (int i = 0; i < 45; i++) begin
      if (product[i]) begin
        lead = 6'(i);
      end
    end
  end

  assign normal = (lead + 6'd14) >= scale;
  assign exponent_field = normal ? 5'(lead + 6'd14 - scale) : 5'd0;
  assign shift = normal ? (lead - 6'd10) : (scale - 6'd24);
  assign mantissa = 11'(product >> shift);

  // numerator scaled by 2^alignment against the divisor, 10 or 3 less for the divisor's own scale
  always_comb begin
    if (normal) begin
      alignment = $signed({1'b0, scale}) - $signed({1'b0, lead}) + (variance ? 7'sd7 : 7'sd0);
    end else begin
      alignment = variance ? 7'sd21 : 7'sd14;
    end
  end

  logic                     q_valid;
  logic [$clog2(LANES)-1:0] q_lane;
  logic [1:0]               q_channel;
  logic [10:0]              q_mantissa;
  logic [4:0]               q_exponent;
  logic [4:0]               q_numerator_shift;
  logic [3:0]               q_divisor_shift;
  logic [27:0]              q_numerator;
  logic [20:0]              q_divisor;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      q_lane <= in_lane;
      q_channel <= in_channel;
      q_mantissa <= mantissa;
      q_exponent <= exponent_field;
      q_numerator_shift <= alignment[6] ? 5'd0 : alignment[4:0];
      q_divisor_shift <= alignment[6] ? 4'(-alignment) : 4'd0;
      q_numerator <= numerator;
      q_divisor <= divisor;
    end
  end

  // remainder operands
  logic [24:0] scaled_numerator;
  logic [23:0] scaled_divisor;

  assign scaled_numerator = 25'(q_numerator << q_numerator_shift);
  assign scaled_divisor = {3'd0, q_divisor} << q_divisor_shift;

  logic                     r_valid;
  logic [$clog2(LANES)-1:0] r_lane;
  logic [1:0]               r_channel;
  logic [10:0]              r_mantissa;
  logic [4:0]               r_exponent;
  logic [24:0]              r_numerator;
  logic [23:0]              r_divisor;
  logic [24:0]              r_product;

  always_ff @(posedge clk) begin
    if (q_valid) begin
      r_lane <= q_lane;
      r_channel <= q_channel;
      r_mantissa <= q_mantissa;
      r_exponent <= q_exponent;
      r_numerator <= scaled_numerator;
      r_divisor <= scaled_divisor;
      r_product <= 25'(q_mantissa) * 25'(scaled_divisor);
    end
  end

  // remainder and increment
  logic [24:0] remainder;
  logic [24:0] remainder_less;

  assign remainder = r_numerator - r_product;
  assign remainder_less = r_numerator - r_product - {1'b0, r_divisor};

  logic                     c_valid;
  logic [$clog2(LANES)-1:0] c_lane;
  logic [1:0]               c_channel;
  logic [11:0]              c_mantissa;
  logic [4:0]               c_exponent;
  logic [23:0]              c_remainder;
  logic [23:0]              c_divisor;

  always_ff @(posedge clk) begin
    if (r_valid) begin
      c_lane <= r_lane;
      c_channel <= r_channel;
      c_exponent <= r_exponent;
      c_divisor <= r_divisor;
      if (remainder_less[24]) begin
        c_mantissa <= {1'b0, r_mantissa};
        c_remainder <= remainder[23:0];
      end else begin
        c_mantissa <= {1'b0, r_mantissa} + 12'd1;
        c_remainder <= remainder_less[23:0];
      end
    end
  end

  // round to nearest even
  logic [24:0] twice;
  logic        round_up;
  logic [15:0] truncated;
  logic [15:0] incremented;

  assign twice = {c_remainder, 1'b0};
  assign round_up = ((twice > {1'b0, c_divisor}) | ((twice == {1'b0, c_divisor}) & c_mantissa[0])) & !c_mantissa[11];

  // Both sums are formed beside the comparison, so the rounding decision only selects one.
  assign truncated = {c_exponent, 10'd0} + 16'(c_mantissa);
  assign incremented = {c_exponent, 10'd0} + 16'(c_mantissa) + 16'd1;

  always_ff @(posedge clk) begin
    if (c_valid) begin
      out_lane <= c_lane;
      out_channel <= c_channel;
      half <= round_up ? incremented : truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      q_valid <= 1'b0;
      r_valid <= 1'b0;
      c_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      q_valid <= in_valid;
      r_valid <= q_valid;
      c_valid <= r_valid;
      out_valid <= c_valid;
    end
  end

endmodule
