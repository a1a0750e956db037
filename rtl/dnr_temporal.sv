// Temporal unit, one pixel a cycle over thirteen register stages. The four history taps are tested
// for consistency, their bilinear weights renormalized by the exact reciprocal of the valid sum,
// and colour and moments resampled and blended with the current pixel. The FP16 results are packed
// four pixels to a word for the normal-depth, moments and colour B buffers.
module dnr_temporal
  import dnr_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic [9:0]   depth_tol,
  input  logic [9:0]   normal_thr,

  input  logic         pix_valid,
  input  logic [671:0] pix_data,
  input  logic [1:0]   pix_slot,

  output logic         word_ready,
  output logic [255:0] word_nd,
  output logic [127:0] word_moments,
  output logic [255:0] word_color
);

  localparam int COLOR_MAX = (1 << 18) - 1;
  localparam longint M2_MAX = (64'd1 << 32) - 1;
  localparam int LUM_MAX = 255 << 10;
  localparam int NORMAL_ONE_SQ = 511 * 511;

  // history taps as they arrive, FP16 colour, m1 and m2
  typedef struct packed {
    logic [2:0][15:0] color;
    logic [15:0]      m1;
    logic [15:0]      m2;
  } tap_t;

  logic [12:0] valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:0], pix_valid};
    end
  end

  // ingress fields
  logic [2:0][15:0] in_color;
  logic [47:0]      in_nd;
  tap_t [3:0]       in_tap;
  logic [3:0][47:0] in_tap_nd;
  logic [3:0][7:0]  in_tap_length;
  logic [9:0]       in_fx;
  logic [9:0]       in_fy;
  logic [3:0]       in_prev;
  logic             in_frame;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      in_color[c] = pix_data[16 * c +: 16];
    end
    in_nd = pix_data[95:48];
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 3; c++) begin
        in_tap[i].color[c] = pix_data[96 + 136 * i + 16 * c +: 16];
      end
      in_tap[i].m1 = pix_data[96 + 136 * i + 48 +: 16];
      in_tap[i].m2 = pix_data[96 + 136 * i + 64 +: 16];
      in_tap_nd[i] = pix_data[96 + 136 * i + 80 +: 48];
      in_tap_length[i] = pix_data[96 + 136 * i + 128 +: 8];
    end
    in_fx = pix_data[649:640];
    in_fy = pix_data[659:650];
    in_prev = pix_data[663:660];
    in_frame = pix_data[664];
  end

  // stage 1: fixed-point colour, weights, normal dots, usability and exact depths
  logic [2:0][17:0]         now_fixed;
  logic [3:0]               tap_finite;
  logic [3:0]               tap_usable;
  logic                     pixel_usable;
  logic [3:0][10:0]         weight;
  logic [3:0][20:0]         dot;
  logic [3:0][41:0]         tap_depth;
  logic signed [41:0]       pixel_depth;
  logic [39:0]              pixel_magnitude;

  for (genvar c = 0; c < 3; c++) begin : g_now
    dnr_front_to_fixed #(.FRAC(10), .WIDTH(18)) u_now (
      .half  (in_color[c]),
      .value (now_fixed[c])
    );
  end

  function automatic logic finite(input logic [15:0] half);
    return half[14:10] != 5'h1f;
  endfunction

  function automatic logic usable(input logic [47:0] nd);
    return finite(nd[15:0]) && nd[45:16] != 30'd0;
  endfunction

  function automatic logic [39:0] magnitude(input logic [15:0] half);
    if (half[14:10] == 5'd0) begin
      return 40'(half[9:0]);
    end
    return 40'({1'b1, half[9:0]}) << (half[14:10] - 5'd1);
  endfunction

  function automatic logic signed [41:0] signed_depth(input logic [15:0] half);
    logic [41:0] size;
    size = 42'(magnitude(half));
    return half[15] ? -$signed(size) : $signed(size);
  endfunction

  function automatic logic signed [20:0] normal_dot(input logic [47:0] a, input logic [47:0] b);
    logic signed [20:0] sum;
    sum = '0;
    for (int k = 0; k < 3; k++) begin
      sum = sum + 21'($signed(a[16 + 10 * k +: 10]) * $signed(b[16 + 10 * k +: 10]));
    end
    return sum;
  endfunction

  always_comb begin
    logic [10:0] across [2];
    logic [10:0] down [2];
    across[0] = 11'd1024 - 11'(in_fx);
    across[1] = 11'(in_fx);
    down[0] = 11'd1024 - 11'(in_fy);
    down[1] = 11'(in_fy);
    pixel_usable = usable(in_nd);
    pixel_magnitude = magnitude(in_nd[15:0]);
    pixel_depth = signed_depth(in_nd[15:0]);
    for (int i = 0; i < 4; i++) begin
      weight[i] = 11'((22'(across[i % 2]) * 22'(down[i / 2]) + 22'd512) >> 10);
      tap_finite[i] = finite(in_tap[i].color[0]) && finite(in_tap[i].color[1]) && finite(in_tap[i].color[2])
                   && finite(in_tap[i].m1) && finite(in_tap[i].m2);
      tap_usable[i] = usable(in_tap_nd[i]);
      dot[i] = normal_dot(in_tap_nd[i], in_nd);
      tap_depth[i] = signed_depth(in_tap_nd[i][15:0]);
    end
  end

  logic [17:0]              threshold;
  logic [2:0][17:0]         s1_now;
  logic [3:0][10:0]         s1_weight;
  logic [3:0][20:0]         s1_dot;
  logic [3:0]               s1_allowed;
  logic [3:0][41:0]         s1_tap_depth;
  logic signed [41:0]       s1_depth;
  logic [39:0]              s1_magnitude;
  tap_t [3:0]               s1_tap;
  logic [3:0][7:0]          s1_length;
  logic [47:0]              s1_nd;
  logic                     s1_frame;
  logic [1:0]               s1_slot;

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      threshold <= 18'((28'(normal_thr) * 28'(NORMAL_ONE_SQ)) >> 10);
      s1_now <= now_fixed;
      s1_weight <= weight;
      s1_dot <= dot;
      s1_allowed <= in_prev & tap_finite & tap_usable & {4{pixel_usable}};
      s1_tap_depth <= tap_depth;
      s1_depth <= pixel_depth;
      s1_magnitude <= pixel_magnitude;
      s1_tap <= in_tap;
      s1_length <= in_tap_length;
      s1_nd <= in_nd;
      s1_frame <= in_frame;
      s1_slot <= pix_slot;
    end
  end

  // stage 2: normal test, depth distances and tolerance, luminance
  logic [3:0]        normal_ok;
  logic [3:0][40:0]  distance;
  logic [17:0]       luminance;

  always_comb begin
    logic [27:0] weighted;
    for (int i = 0; i < 4; i++) begin
      logic signed [42:0] difference;
      normal_ok[i] = $signed(s1_dot[i]) >= $signed({3'b0, threshold});
      difference = 43'($signed(s1_tap_depth[i])) - 43'(s1_depth);
      distance[i] = 41'(difference[42] ? -difference : difference);
    end
    weighted = 28'(218) * 28'(s1_now[0]) + 28'(732) * 28'(s1_now[1]) + 28'(74) * 28'(s1_now[2]) + 28'd512;
    luminance = (weighted[27:10] > 18'(LUM_MAX)) ? 18'(LUM_MAX) : weighted[27:10];
  end

  logic [2:0][17:0]  s2_now;
  logic [17:0]       s2_luminance;
  logic [3:0][10:0]  s2_weight;
  logic [3:0]        s2_allowed;
  logic [3:0][40:0]  s2_distance;
  logic [49:0]       s2_tolerance;
  tap_t [3:0]        s2_tap;
  logic [3:0][7:0]   s2_length;
  logic [47:0]       s2_nd;
  logic              s2_frame;
  logic [1:0]        s2_slot;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      s2_now <= s1_now;
      s2_luminance <= luminance;
      s2_weight <= s1_weight;
      s2_allowed <= s1_allowed & normal_ok;
      s2_distance <= distance;
      s2_tolerance <= 50'(depth_tol) * 50'(s1_magnitude);
      s2_tap <= s1_tap;
      s2_length <= s1_length;
      s2_nd <= s1_nd;
      s2_frame <= s1_frame;
      s2_slot <= s1_slot;
    end
  end

  // stage 3: depth test
  logic [3:0] depth_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      depth_ok[i] = {s2_distance[i], 10'd0} <= 51'(s2_tolerance);
    end
  end

  logic [2:0][17:0]  s3_now;
  logic [17:0]       s3_luminance;
  logic [3:0][10:0]  s3_weight;
  logic [3:0]        s3_tap_valid;
  tap_t [3:0]        s3_tap;
  logic [3:0][7:0]   s3_length;
  logic [47:0]       s3_nd;
  logic              s3_frame;
  logic [1:0]        s3_slot;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      s3_now <= s2_now;
      s3_luminance <= s2_luminance;
      s3_weight <= s2_weight;
      s3_tap_valid <= s2_allowed & depth_ok;
      s3_tap <= s2_tap;
      s3_length <= s2_length;
      s3_nd <= s2_nd;
      s3_frame <= s2_frame;
      s3_slot <= s2_slot;
    end
  end

  // stage 4: valid weight sum and the longest contributing history
  logic [10:0] weight_sum;
  logic [7:0]  longest;

  always_comb begin
    weight_sum = '0;
    longest = '0;
    for (int i = 0; i < 4; i++) begin
      if (s3_tap_valid[i]) begin
        weight_sum = weight_sum + s3_weight[i];
      end
      if (s3_tap_valid[i] && s3_weight[i] != 11'd0 && s3_length[i] > longest) begin
        longest = s3_length[i];
      end
    end
  end

  // the taps and the current pixel wait here for the reciprocal
  typedef struct packed {
    tap_t [3:0]       tap;
    logic [3:0][10:0] weight;
    logic [3:0]       tap_valid;
    logic [2:0][17:0] now;
    logic [17:0]      luminance;
    logic [47:0]      nd;
    logic             frame;
    logic [1:0]       slot;
  } wait_t;

  wait_t       s4_wait;
  logic [10:0] s4_sum;
  logic [7:0]  s4_longest;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      s4_wait.tap <= s3_tap;
      s4_wait.weight <= s3_weight;
      s4_wait.tap_valid <= s3_tap_valid;
      s4_wait.now <= s3_now;
      s4_wait.luminance <= s3_luminance;
      s4_wait.nd <= s3_nd;
      s4_wait.frame <= s3_frame;
      s4_wait.slot <= s3_slot;
      s4_sum <= weight_sum;
      s4_longest <= longest;
    end
  end

  // stages 5 to 8: reciprocal, new length and alpha
  logic [20:0] reciprocal;

  dnr_front_reciprocal u_reciprocal (
    .clk        (clk),
    .load       (valid[6:3]),
    .sum        (s4_sum),
    .reciprocal (reciprocal)
  );

  logic [7:0]  new_length;
  logic [10:0] new_alpha;

  always_comb begin
    if (s4_sum == 11'd0) begin
      new_length = 8'd1;
    end else if (s4_longest == 8'd255) begin
      new_length = 8'd255;
    end else begin
      new_length = s4_longest + 8'd1;
    end
    case (new_length)
      8'd1: new_alpha = 11'd1024;
      8'd2: new_alpha = 11'd512;
      8'd3: new_alpha = 11'd341;
      8'd4: new_alpha = 11'd256;
      default: new_alpha = 11'd205;
    endcase
  end

  wait_t       s5_wait;
  wait_t       s6_wait;
  wait_t       s7_wait;
  wait_t       s8_wait;
  logic [7:0]  s5_length;
  logic [7:0]  s6_length;
  logic [7:0]  s7_length;
  logic [7:0]  s8_length;
  logic [10:0] s5_alpha;
  logic [10:0] s6_alpha;
  logic [10:0] s7_alpha;
  logic [10:0] s8_alpha;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      s5_wait <= s4_wait;
      s5_wait.tap_valid <= (s4_sum == 11'd0) ? 4'd0 : s4_wait.tap_valid;
      s5_length <= new_length;
      s5_alpha <= new_alpha;
    end
    if (valid[4]) begin
      s6_wait <= s5_wait;
      s6_length <= s5_length;
      s6_alpha <= s5_alpha;
    end
    if (valid[5]) begin
      s7_wait <= s6_wait;
      s7_length <= s6_length;
      s7_alpha <= s6_alpha;
    end
    if (valid[6]) begin
      s8_wait <= s7_wait;
      s8_length <= s7_length;
      s8_alpha <= s7_alpha;
    end
  end

  // stage 9: normalized weights and the taps in fixed point
  logic [3:0][10:0]      norm;
  logic [3:0][3:0][17:0] tap_fixed;
  logic [3:0][31:0]      tap_m2_fixed;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      norm[i] = s8_wait.tap_valid[i] ? 11'((32'(s8_wait.weight[i]) * 32'(reciprocal) + 32'd512) >> 10) : 11'd0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_tap
    for (genvar c = 0; c < 3; c++) begin : g_color
      dnr_front_to_fixed #(.FRAC(10), .WIDTH(18)) u_color (
        .half  (s8_wait.tap[i].color[c]),
        .value (tap_fixed[i][c])
      );
    end
    dnr_front_to_fixed #(.FRAC(10), .WIDTH(18)) u_m1 (
      .half  (s8_wait.tap[i].m1),
      .value (tap_fixed[i][3])
    );
    dnr_front_to_fixed #(.FRAC(16), .WIDTH(32)) u_m2 (
      .half  (s8_wait.tap[i].m2),
      .value (tap_m2_fixed[i])
    );
  end

  // the current pixel rides along to the blend
  typedef struct packed {
    logic [2:0][17:0] now;
    logic [17:0]      luminance;
    logic [47:0]      nd;
    logic [7:0]       length;
    logic [10:0]      alpha;
    logic             frame;
    logic [1:0]       slot;
  } pixel_t;

  pixel_t                s9_pixel;
  logic [3:0][10:0]      s9_norm;
  logic [3:0][3:0][17:0] s9_fixed;
  logic [3:0][31:0]      s9_m2;

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      s9_pixel.now <= s8_wait.now;
      s9_pixel.luminance <= s8_wait.luminance;
      s9_pixel.nd <= s8_wait.nd;
      s9_pixel.length <= s8_length;
      s9_pixel.alpha <= s8_alpha;
      s9_pixel.frame <= s8_wait.frame;
      s9_pixel.slot <= s8_wait.slot;
      s9_norm <= norm;
      s9_fixed <= tap_fixed;
      s9_m2 <= tap_m2_fixed;
    end
  end

  // stage 10: resample products, summed in pairs of taps
  pixel_t                s10_pixel;
  logic [3:0][1:0][28:0] s10_pair;
  logic [1:0][42:0]      s10_m2_pair;

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      s10_pixel <= s9_pixel;
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 4; c++) begin
          s10_pair[c][h] <= 29'(s9_norm[2 * h]) * 29'(s9_fixed[2 * h][c])
                          + 29'(s9_norm[2 * h + 1]) * 29'(s9_fixed[2 * h + 1][c]);
        end
        s10_m2_pair[h] <= 43'(s9_norm[2 * h]) * 43'(s9_m2[2 * h])
                        + 43'(s9_norm[2 * h + 1]) * 43'(s9_m2[2 * h + 1]);
      end
    end
  end

  // stage 11: resampled history, and m2 of the current pixel
  logic [3:0][17:0] history;
  logic [31:0]      history_m2;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [29:0] total;
      total = 30'(s10_pair[c][0]) + 30'(s10_pair[c][1]) + 30'd512;
      history[c] = (total[29:10] > 20'(COLOR_MAX)) ? 18'(COLOR_MAX) : total[27:10];
    end
    begin
      logic [43:0] total_m2;
      total_m2 = 44'(s10_m2_pair[0]) + 44'(s10_m2_pair[1]) + 44'd512;
      history_m2 = (total_m2[43:10] > 34'(M2_MAX)) ? 32'(M2_MAX) : total_m2[41:10];
    end
  end

  pixel_t           s11_pixel;
  logic [3:0][17:0] s11_history;
  logic [31:0]      s11_history_m2;
  logic [31:0]      s11_now_m2;

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      s11_pixel <= s10_pixel;
      s11_history <= history;
      s11_history_m2 <= history_m2;
      s11_now_m2 <= 32'((36'(s10_pixel.luminance) * 36'(s10_pixel.luminance) + 36'd8) >> 4);
    end
  end

  // stage 12: exponential blend; with alpha at most 1024 the result never exceeds the channel maximum
  logic [3:0][17:0] now_channel;
  logic [3:0][17:0] blend;
  logic [31:0]      blend_m2;

  always_comb begin
    now_channel = {s11_pixel.luminance, s11_pixel.now[2], s11_pixel.now[1], s11_pixel.now[0]};
    for (int c = 0; c < 4; c++) begin
      blend[c] = 18'((29'(s11_pixel.alpha) * 29'(now_channel[c])
                    + 29'(11'd1024 - s11_pixel.alpha) * 29'(s11_history[c]) + 29'd512) >> 10);
    end
    blend_m2 = 32'((43'(s11_pixel.alpha) * 43'(s11_now_m2)
                  + 43'(11'd1024 - s11_pixel.alpha) * 43'(s11_history_m2) + 43'd512) >> 10);
  end

  logic [47:0]      s12_nd;
  logic [7:0]       s12_length;
  logic             s12_frame;
  logic [1:0]       s12_slot;
  logic [3:0][17:0] s12_blend;
  logic [31:0]      s12_blend_m2;

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      s12_nd <= s11_pixel.nd;
      s12_length <= s11_pixel.length;
      s12_frame <= s11_pixel.frame;
      s12_slot <= s11_pixel.slot;
      s12_blend <= blend;
      s12_blend_m2 <= blend_m2;
    end
  end

  // stage 13: FP16
  logic [3:0][15:0] half;
  logic [15:0]      half_m2;

  for (genvar c = 0; c < 4; c++) begin : g_half
    dnr_front_to_half #(.WIDTH(18), .FRAC(10)) u_half (
      .value (s12_blend[c]),
      .half  (half[c])
    );
  end

  dnr_front_to_half #(.WIDTH(32), .FRAC(16)) u_half_m2 (
    .value (s12_blend_m2),
    .half  (half_m2)
  );

  logic [47:0]      s13_nd;
  logic [7:0]       s13_length;
  logic             s13_frame;
  logic [1:0]       s13_slot;
  logic [3:0][15:0] s13_half;
  logic [15:0]      s13_half_m2;

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      s13_nd <= s12_nd;
      s13_length <= s12_length;
      s13_frame <= s12_frame;
      s13_slot <= s12_slot;
      s13_half <= half;
      s13_half_m2 <= half_m2;
    end
  end

  // word packing; the word is complete the cycle after word_ready
  assign word_ready = valid[12] && s13_slot == 2'd3;

  for (genvar p = 0; p < 4; p++) begin : g_slot
    always_ff @(posedge clk) begin
      if (valid[12] && s13_slot == 2'(p)) begin
        word_nd[64 * p +: 64] <= {7'd0, s13_frame, s13_length, s13_nd};
        word_moments[32 * p +: 32] <= {s13_half_m2, s13_half[3]};
        word_color[64 * p +: 64] <= {16'd0, s13_half[2], s13_half[1], s13_half[0]};
      end
    end
  end

endmodule
