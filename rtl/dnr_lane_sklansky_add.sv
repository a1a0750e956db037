// Sklansky parallel-prefix adder for the lane accumulators
module dnr_lane_sklansky_add #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_term;
  logic [LEVELS:0][WIDTH-1:0] propagate_term;
  logic [WIDTH-1:0]           carry;

  assign generate_term[0] = a & b;
  assign propagate_term[0] = a ^ b;

  // Prefix tree as in "Exploring Prefix-Tree Adders using Excel Spreadsheets" (Sklansky tree) and
  // "Design of Two Different 128-bit Adders" (section 1.2.7). At level l every bit in the upper half
  // of a 2^(l+1) block takes the group term of the lower half's top bit, so that node drives 2^l bits
  // (14 at the last level of a 28-bit adder). We leave the sizing and buffering of those nets to
  // synthesis rather than switch to a tree with more nodes.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_node
        localparam int SOURCE = ((i >> level) << level) - 1;
        assign generate_term[level + 1][i] = generate_term[level][i] | (propagate_term[level][i] & generate_term[level][SOURCE]);
        assign propagate_term[level + 1][i] = propagate_term[level][i] & propagate_term[level][SOURCE];
      end else begin : g_pass
        assign generate_term[level + 1][i] = generate_term[level][i];
        assign propagate_term[level + 1][i] = propagate_term[level][i];
      end
    end
  end

  assign carry = {generate_term[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = propagate_term[0] ^ carry;

endmodule
