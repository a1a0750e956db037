// Unsigned fixed point to FP16, nearest even, saturating at 65504
module dnr_front_to_half #(
  parameter int WIDTH = 18,
  parameter int FRAC = 10
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      half
);

  logic [$clog2(WIDTH)-1:0] top;
  logic [WIDTH-1:0]         normal;
  logic [11:0]              rounded;
  logic                     guard;
  logic                     sticky;
  int                       biased;

  // leading one
  always_comb begin
    top = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i]) begin
        top = i[$clog2(WIDTH)-1:0];
      end
    end
  end

  always_comb begin
    normal = value << (WIDTH - 1 - int'(top));
    guard = normal[WIDTH-12];
    sticky = (WIDTH > 12) ? |(normal << 12) : 1'b0;
    rounded = {1'b0, normal[WIDTH-1 -: 11]} + 12'(guard && (sticky || normal[WIDTH-11]));
    biased = int'(top) - FRAC + 15 + int'(rounded[11]);

    if (value == '0) begin
      half = 16'h0000;
    end else if (int'(top) < FRAC - 14) begin
      // below the normal range the quantum is 2^-24, so the value shifts in exactly
      half = 16'(value << (24 - FRAC));
    end else if (biased > 30) begin
      half = 16'h7bff;
    end else begin
      half = {1'b0, 5'(biased), rounded[11] ? 10'd0 : rounded[9:0]};
    end
  end

endmodule
