// Operand isolation monitor, bound into every filter lane: multiplier input registers load only valid taps
module dnr_isolation_monitor (
  input logic        clk,
  input logic        core_rst_n,
  input logic        tap_valid,
  input logic [4:0]  tap_index,
  input logic [63:0] tap_nd,
  input logic        pre_valid,
  input logic [1:0]  pre_row,
  input logic [53:0] s0_rgb_bits,
  input logic [29:0] s0_normal,
  input logic [15:0] s1_key_distance,
  input logic [17:0] s2_luminance_distance,
  input logic [19:0] s2_normal_deviation,
  input logic [7:0]  s4_kernel,
  input logic [10:0] s4_edge,
  input logic [7:0]  s5_weight,
  input logic [7:0]  s6_weight,
  input logic [14:0] s6_weight_square,
  input logic [23:0] s6_variance,
  input logic [53:0] s6_rgb_bits
);

  localparam int REGISTERS = 12;
  localparam int DEPTH = 8;

  // A tap other than the centre is invalid when it is out of frame, its depth is not finite or its
  // normal is zero. The flag is taken from the lane's inputs, not from the lane's own decode.
  logic tap_counts;
  logic centre_row;

  assign tap_counts = tap_valid
                      & ((tap_index == 5'd12) | (tap_nd[56] & (tap_nd[14:10] != 5'h1f) & (tap_nd[45:16] != 30'd0)));
  assign centre_row = pre_valid & (pre_row == 2'd1);

  // operand registers and the pipeline stage whose tap loads them
  logic [53:0] operand [REGISTERS];
  int stage [REGISTERS] = '{0, 0, 1, 2, 2, 4, 4, 5, 6, 6, 6, 6};
  string label [REGISTERS] = '{"s0_rgb", "s0_normal", "s1_key_distance", "s2_luminance_distance",
                               "s2_normal_deviation", "s4_kernel", "s4_edge", "s5_weight", "s6_weight",
                               "s6_weight_square", "s6_variance", "s6_rgb"};

  assign operand[0] = s0_rgb_bits;
  assign operand[1] = 54'(s0_normal);
  assign operand[2] = 54'(s1_key_distance);
  assign operand[3] = 54'(s2_luminance_distance);
  assign operand[4] = 54'(s2_normal_deviation);
  assign operand[5] = 54'(s4_kernel);
  assign operand[6] = 54'(s4_edge);
  assign operand[7] = 54'(s5_weight);
  assign operand[8] = 54'(s6_weight);
  assign operand[9] = 54'(s6_weight_square);
  assign operand[10] = 54'(s6_variance);
  assign operand[11] = s6_rgb_bits;

  // history of the taps at the lane input, sampled between edges; entry k is the tap k edges before
  logic [DEPTH-1:0] counted_history = '0;
  logic [DEPTH-1:0] prefilter_history = '0;
  logic [53:0] previous [REGISTERS];
  int settled = 0;
  int valid_taps = 0;
  int invalid_taps = 0;
  int changes [REGISTERS];
  int violations [REGISTERS];

  always @(negedge clk) begin
    if (core_rst_n !== 1'b1) begin
      settled = 0;
    end
    else begin
      if (settled > DEPTH) begin
        for (int r = 0; r < REGISTERS; r++) begin
          if (operand[r] !== previous[r]) begin
            changes[r]++;
            // s0_rgb also takes the centre row of the variance prefilter
            if (!counted_history[stage[r]] && !(r == 0 && prefilter_history[0])) begin
              violations[r]++;
              if (violations[r] <= 3) begin
                $display("ISOLATION %m.%s changed at %0.3f ns behind an invalid tap", label[r], $realtime);
              end
            end
          end
        end
        if (tap_valid === 1'b1) begin
          if (tap_counts) begin
            valid_taps++;
          end
          else begin
            invalid_taps++;
          end
        end
      end
      settled++;
    end
    for (int r = 0; r < REGISTERS; r++) begin
      previous[r] = operand[r];
    end
    counted_history = {counted_history[DEPTH-2:0], tap_counts === 1'b1};
    prefilter_history = {prefilter_history[DEPTH-2:0], centre_row === 1'b1};
  end

  final begin
    int total;
    total = 0;
    for (int r = 0; r < REGISTERS; r++) begin
      total += violations[r];
    end
    $display("ISOLATION %m: %0d valid taps, %0d invalid taps, %0d operand changes, %0d behind invalid taps", valid_taps,
             invalid_taps, changes.sum(), total);
  end

endmodule

bind dnr_lane dnr_isolation_monitor u_isolation_monitor (
  .clk                   (clk),
  .core_rst_n            (core_rst_n),
  .tap_valid             (tap_valid),
  .tap_index             (tap_index),
  .tap_nd                (tap_nd),
  .pre_valid             (pre_valid),
  .pre_row               (pre_row),
  .s0_rgb_bits           ({s0_rgb[2], s0_rgb[1], s0_rgb[0]}),
  .s0_normal             (s0_normal),
  .s1_key_distance       (s1_key_distance),
  .s2_luminance_distance (s2_luminance_distance),
  .s2_normal_deviation   (s2_normal_deviation),
  .s4_kernel             (s4_kernel),
  .s4_edge               (s4_edge),
  .s5_weight             (s5_weight),
  .s6_weight             (s6_weight),
  .s6_weight_square      (s6_weight_square),
  .s6_variance           (s6_variance),
  .s6_rgb_bits           ({s6_rgb[2], s6_rgb[1], s6_rgb[0]})
);
