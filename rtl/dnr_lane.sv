// A filter lane accumulates one centre of a group, one tap a cycle, through a nine-stage pipeline
// whose weight-path multipliers each have a stage of their own. The prefilter rows of the next group
// fill a "next" context (centre luminance, depth key, normal, luminance reciprocal), and each stage
// copies the value it uses as the group's first tap passes, so groups follow without a gap. An
// invalid tap moves only its control bits, and sum_valid comes nine cycles after tap_last.
module dnr_lane
  import dnr_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic [7:0]                  sigma_l,
  input  logic [7:0]                  sigma_z,
  input  logic [7:0]                  sigma_n,
  input  logic                        pre_valid,
  input  logic [1:0]                  pre_row,
  input  logic                        tap_valid,
  input  logic [4:0]                  tap_index,
  input  logic                        tap_last,
  input  logic [LANES+1:0][63:0]      win_color,
  input  logic [LANES+1:0][63:0]      win_nd,
  output logic                        sum_valid,
  output logic [10:0]                 weight_sum,
  output logic [27:0]                 acc_r,
  output logic [27:0]                 acc_g,
  output logic [27:0]                 acc_b,
  output logic [27:0]                 acc_var
);

  // Clock gates here come from the load enables in synthesis, so scan_en has no use inside
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // stage control
  typedef struct packed {
    logic valid;
    logic take;
    logic centre;
    logic first;
    logic last;
  } tap_control_t;

  tap_control_t s0_control;
  tap_control_t s1_control;
  tap_control_t s2_control;
  tap_control_t s3_control;
  tap_control_t s4_control;
  tap_control_t s5_control;
  tap_control_t s6_control;
  tap_control_t s7_control;
  logic         s1_centre_row;

  // window pixels of this lane
  logic [63:0] tap_color;
  logic [63:0] tap_nd;
  logic [63:0] middle_color;
  logic [63:0] middle_nd;
  logic [63:0] right_color;

  assign tap_color = win_color[INDEX];
  assign tap_nd = win_nd[INDEX];
  assign middle_color = win_color[INDEX + 1];
  assign middle_nd = win_nd[INDEX + 1];
  assign right_color = win_color[INDEX + 2];

  // stage 0: decode
  logic        centre_row;
  logic [63:0] decode_color;
  logic [17:0] decode_rgb [3];
  logic [23:0] variance_left;
  logic [23:0] variance_middle;
  logic [23:0] variance_right;
  logic        tap_usable;
  logic        tap_centre;
  logic        tap_take;
  logic        group_open;
  logic [7:0]  tap_kernel;
  logic [15:0] tap_key;

  assign centre_row = pre_valid & (pre_row == 2'd1);
  assign decode_color = centre_row ? middle_color : tap_color;

  for (genvar c = 0; c < 3; c++) begin : g_color
    dnr_lane_fp16_fix #(
      .FRAC(10),
      .WIDTH(18)
    ) u_color (
      .half(decode_color[16*c +: 16]),
      .value(decode_rgb[c])
    );
  end

  dnr_lane_fp16_fix #(
    .FRAC(16),
    .WIDTH(24)
  ) u_variance_left (
    .half(tap_color[63:48]),
    .value(variance_left)
  );

  dnr_lane_fp16_fix #(
    .FRAC(16),
    .WIDTH(24)
  ) u_variance_middle (
    .half(middle_color[63:48]),
    .value(variance_middle)
  );

  dnr_lane_fp16_fix #(
    .FRAC(16),
    .WIDTH(24)
  ) u_variance_right (
    .half(right_color[63:48]),
    .value(variance_right)
  );

  assign tap_usable = tap_nd[56] & (tap_nd[14:10] != 5'h1f) & (tap_nd[45:16] != 30'd0);
  assign tap_centre = (tap_index == 5'd12);
  assign tap_take = tap_valid & (tap_usable | tap_centre);
  assign tap_key = tap_nd[15] ? 16'(-$signed({1'b0, tap_nd[14:0]})) : {1'b0, tap_nd[14:0]};

  // kernel 4 h[i] h[j] with h = 1, 4, 6, 4, 1
  always_comb begin
    case (tap_index)
      5'd0, 5'd4, 5'd20, 5'd24: tap_kernel = 8'd4;
      5'd1, 5'd3, 5'd5, 5'd9, 5'd15, 5'd19, 5'd21, 5'd23: tap_kernel = 8'd16;
      5'd2, 5'd10, 5'd14, 5'd22: tap_kernel = 8'd24;
      5'd6, 5'd8, 5'd16, 5'd18: tap_kernel = 8'd64;
      5'd7, 5'd11, 5'd13, 5'd17: tap_kernel = 8'd96;
      default: tap_kernel = 8'd144;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      group_open <= 1'b0;
    end else if (tap_valid) begin
      group_open <= !tap_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s0_control <= '0;
      s1_centre_row <= 1'b0;
    end else begin
      s0_control.valid <= tap_valid;
      s0_control.take <= tap_take;
      s0_control.centre <= tap_centre;
      s0_control.first <= tap_valid & !group_open;
      s0_control.last <= tap_valid & tap_last;
      s1_centre_row <= centre_row;
    end
  end

  logic [17:0] s0_rgb [3];
  logic [23:0] s0_variance;
  logic [15:0] s0_key;
  logic [29:0] s0_normal;
  logic [7:0]  s0_kernel;

  always_ff @(posedge clk) begin
    if (tap_take | centre_row) begin
      s0_rgb <= decode_rgb;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_take) begin
      s0_variance <= variance_left;
      s0_key <= tap_key;
      s0_normal <= tap_nd[45:16];
      s0_kernel <= tap_kernel;
    end
  end

  // prefilter rows of the next group
  logic [23:0] row_left;
  logic [23:0] row_middle;
  logic [23:0] row_right;
  logic        row_loaded;
  logic [1:0]  row_loaded_index;
  logic [25:0] row_sum;
  logic        row_summed;
  logic [1:0]  row_summed_index;
  logic [27:0] prefilter_sum;
  logic        prefilter_done;
  logic [27:0] prefilter_addend;

  always_ff @(posedge clk) begin
    if (pre_valid) begin
      row_left <= variance_left;
      row_middle <= variance_middle;
      row_right <= variance_right;
      row_loaded_index <= pre_row;
    end
  end

  always_ff @(posedge clk) begin
    if (row_loaded) begin
      row_sum <= 26'(row_left) + {1'b0, row_middle, 1'b0} + 26'(row_right);
      row_summed_index <= row_loaded_index;
    end
  end

  assign prefilter_addend = (row_summed_index == 2'd1) ? {1'b0, row_sum, 1'b0} : 28'(row_sum);

  always_ff @(posedge clk) begin
    if (row_summed) begin
      if (row_summed_index == 2'd0) begin
        prefilter_sum <= prefilter_addend;
      end else begin
        prefilter_sum <= prefilter_sum + prefilter_addend;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_loaded <= 1'b0;
      row_summed <= 1'b0;
      prefilter_done <= 1'b0;
    end else begin
      row_loaded <= pre_valid;
      row_summed <= row_loaded;
      prefilter_done <= row_summed & (row_summed_index == 2'd2);
    end
  end

  logic [20:0] next_reciprocal;

  dnr_lane_reciprocal u_reciprocal (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .sigma_l(sigma_l),
    .start(prefilter_done),
    .prefilter_sum(prefilter_sum),
    .reciprocal(next_reciprocal)
  );

  // next and current group context; the reciprocal unit holds the next reciprocal itself
  logic [15:0] next_key;
  logic [29:0] next_normal;
  logic [17:0] next_luminance;
  logic [15:0] centre_key;
  logic [29:0] centre_normal;
  logic [17:0] centre_luminance;
  logic [20:0] centre_reciprocal;

  always_ff @(posedge clk) begin
    if (centre_row) begin
      next_key <= middle_nd[15] ? 16'(-$signed({1'b0, middle_nd[14:0]})) : {1'b0, middle_nd[14:0]};
      next_normal <= middle_nd[45:16];
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid & !group_open) begin
      centre_key <= next_key;
      centre_normal <= next_normal;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_control.valid & s0_control.first) begin
      centre_luminance <= next_luminance;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_control.valid & s1_control.first) begin
      centre_reciprocal <= next_reciprocal;
    end
  end

  // stage 1: luminance, normal dot product, depth difference
  logic [27:0]        weighted_sum;
  logic [17:0]        luminance;
  logic signed [19:0] normal_product [3];
  logic signed [21:0] normal_deviation;
  logic signed [16:0] key_difference;

  assign weighted_sum = 28'(28'd218 * s0_rgb[0]) + 28'(28'd732 * s0_rgb[1]) + 28'(28'd74 * s0_rgb[2]) + 28'd512;
  assign luminance = (weighted_sum[27:10] > 18'd261120) ? 18'd261120 : weighted_sum[27:10];

  for (genvar c = 0; c < 3; c++) begin : g_normal
    assign normal_product[c] = $signed(centre_normal[10*c +: 10]) * $signed(s0_normal[10*c +: 10]);
  end

  assign normal_deviation = 22'sd261121 - 22'(normal_product[0]) - 22'(normal_product[1]) - 22'(normal_product[2]);

  assign key_difference = $signed({centre_key[15], centre_key}) - $signed({s0_key[15], s0_key});

  always_ff @(posedge clk) begin
    if (s1_centre_row) begin
      next_luminance <= luminance;
    end
  end

  logic [17:0]        s1_luminance;
  logic [19:0]        s1_normal_deviation;
  logic [15:0]        s1_key_distance;
  logic [17:0]        s1_rgb [3];
  logic [23:0]        s1_variance;
  logic [7:0]         s1_kernel;

  always_ff @(posedge clk) begin
    if (s0_control.take) begin
      s1_luminance <= luminance;
      s1_normal_deviation <= normal_deviation[21] ? 20'd0 : normal_deviation[19:0];
      s1_key_distance <= key_difference[16] ? 16'(-key_difference) : key_difference[15:0];
      s1_rgb <= s0_rgb;
      s1_variance <= s0_variance;
      s1_kernel <= s0_kernel;
    end
  end

  // stage 2: luminance distance, depth exponent
  logic [18:0]        luminance_difference;
  logic [23:0]        depth_exponent;

  assign luminance_difference = {1'b0, centre_luminance} - {1'b0, s1_luminance};
  assign depth_exponent = s1_key_distance * sigma_z;

  logic [17:0] s2_luminance_distance;
  logic [19:0] s2_normal_deviation;
  logic [12:0] s2_depth_exponent;
  logic [17:0] s2_rgb [3];
  logic [23:0] s2_variance;
  logic [7:0]  s2_kernel;

  always_ff @(posedge clk) begin
    if (s1_control.take) begin
      s2_luminance_distance <= luminance_difference[18] ? 18'(-luminance_difference) : luminance_difference[17:0];
      s2_normal_deviation <= s1_normal_deviation;
      s2_depth_exponent <= (depth_exponent[23:4] > 20'd4095) ? 13'd4096 : depth_exponent[16:4];
      s2_rgb <= s1_rgb;
      s2_variance <= s1_variance;
      s2_kernel <= s1_kernel;
    end
  end

  // stage 3: luminance and normal exponents
  logic [38:0] luminance_exponent;
  logic [27:0] normal_exponent;

  assign luminance_exponent = s2_luminance_distance * centre_reciprocal;
  assign normal_exponent = s2_normal_deviation * sigma_n;

  logic [12:0] s3_luminance_exponent;
  logic [11:0] s3_normal_exponent;
  logic [12:0] s3_depth_exponent;
  logic [17:0] s3_rgb [3];
  logic [23:0] s3_variance;
  logic [7:0]  s3_kernel;

  always_ff @(posedge clk) begin
    if (s2_control.take) begin
      s3_luminance_exponent <= (luminance_exponent[38:12] > 27'd4095) ? 13'd4096 : luminance_exponent[24:12];
      s3_normal_exponent <= normal_exponent[27:16];
      s3_depth_exponent <= s2_depth_exponent;
      s3_rgb <= s2_rgb;
      s3_variance <= s2_variance;
      s3_kernel <= s2_kernel;
    end
  end

  // stage 4: edge weight from the power-of-two table
  logic [14:0] exponent_sum;
  logic [11:0] exponent;
  logic [10:0] table_value;
  logic [10:0] edge_weight;

  assign exponent_sum = 15'(s3_luminance_exponent) + 15'(s3_normal_exponent) + 15'(s3_depth_exponent);
  assign exponent = (exponent_sum > 15'd4095) ? 12'd4095 : exponent_sum[11:0];

  // round(1024 * 2^(-f/64))
  always_comb begin
    case (exponent[5:0])
      6'd0: table_value = 11'd1024;
      6'd1: table_value = 11'd1013;
      6'd2: table_value = 11'd1002;
      6'd3: table_value = 11'd991;
      6'd4: table_value = 11'd981;
      6'd5: table_value = 11'd970;
      6'd6: table_value = 11'd960;
      6'd7: table_value = 11'd949;
      6'd8: table_value = 11'd939;
      6'd9: table_value = 11'd929;
      6'd10: table_value = 11'd919;
      6'd11: table_value = 11'd909;
      6'd12: table_value = 11'd899;
      6'd13: table_value = 11'd890;
      6'd14: table_value = 11'd880;
      6'd15: table_value = 11'd870;
      6'd16: table_value = 11'd861;
      6'd17: table_value = 11'd852;
      6'd18: table_value = 11'd843;
      6'd19: table_value = 11'd834;
      6'd20: table_value = 11'd825;
      6'd21: table_value = 11'd816;
      6'd22: table_value = 11'd807;
      6'd23: table_value = 11'd798;
      6'd24: table_value = 11'd790;
      6'd25: table_value = 11'd781;
      6'd26: table_value = 11'd773;
      6'd27: table_value = 11'd764;
      6'd28: table_value = 11'd756;
      6'd29: table_value = 11'd748;
      6'd30: table_value = 11'd740;
      6'd31: table_value = 11'd732;
      6'd32: table_value = 11'd724;
      6'd33: table_value = 11'd716;
      6'd34: table_value = 11'd709;
      6'd35: table_value = 11'd701;
      6'd36: table_value = 11'd693;
      6'd37: table_value = 11'd686;
      6'd38: table_value = 11'd679;
      6'd39: table_value = 11'd671;
      6'd40: table_value = 11'd664;
      6'd41: table_value = 11'd657;
      6'd42: table_value = 11'd650;
      6'd43: table_value = 11'd643;
      6'd44: table_value = 11'd636;
      6'd45: table_value = 11'd629;
      6'd46: table_value = 11'd622;
      6'd47: table_value = 11'd616;
      6'd48: table_value = 11'd609;
      6'd49: table_value = 11'd602;
      6'd50: table_value = 11'd596;
      6'd51: table_value = 11'd589;
      6'd52: table_value = 11'd583;
      6'd53: table_value = 11'd577;
      6'd54: table_value = 11'd571;
      6'd55: table_value = 11'd564;
      6'd56: table_value = 11'd558;
      6'd57: table_value = 11'd552;
      6'd58: table_value = 11'd546;
      6'd59: table_value = 11'd540;
      6'd60: table_value = 11'd535;
      6'd61: table_value = 11'd529;
      6'd62: table_value = 11'd523;
      default: table_value = 11'd518;
    endcase
  end

  assign edge_weight = (exponent[11:6] > 6'd10) ? 11'd0 : (table_value >> exponent[9:6]);

  logic [10:0] s4_edge;
  logic [17:0] s4_rgb [3];
  logic [23:0] s4_variance;
  logic [7:0]  s4_kernel;

  always_ff @(posedge clk) begin
    if (s3_control.take) begin
      s4_edge <= edge_weight;
      s4_rgb <= s3_rgb;
      s4_variance <= s3_variance;
      s4_kernel <= s3_kernel;
    end
  end

  // stage 5: tap weight
  logic [18:0] kernel_product;

  assign kernel_product = s4_kernel * s4_edge;

  logic [7:0]  s5_weight;
  logic [17:0] s5_rgb [3];
  logic [23:0] s5_variance;

  always_ff @(posedge clk) begin
    if (s4_control.take) begin
      s5_weight <= s4_control.centre ? 8'd144 : kernel_product[17:10];
      s5_rgb <= s4_rgb;
      s5_variance <= s4_variance;
    end
  end

  // stage 6: squared weight
  logic [7:0]  s6_weight;
  logic [14:0] s6_weight_square;
  logic [17:0] s6_rgb [3];
  logic [23:0] s6_variance;

  always_ff @(posedge clk) begin
    if (s5_control.take) begin
      s6_weight <= s5_weight;
      s6_weight_square <= 15'(s5_weight * s5_weight);
      s6_rgb <= s5_rgb;
      s6_variance <= s5_variance;
    end
  end

  // stage 7: channel products
  logic [7:0]  s7_weight;
  logic [25:0] s7_color_product [3];
  logic [25:0] s7_variance_product;
  logic [38:0] variance_product;

  assign variance_product = s6_weight_square * s6_variance;

  always_ff @(posedge clk) begin
    if (s6_control.take) begin
      s7_weight <= s6_weight;
      for (int c = 0; c < 3; c++) begin
        s7_color_product[c] <= 26'(s6_weight * s6_rgb[c]);
      end
      s7_variance_product <= variance_product[38:13];
    end
  end

  // stage 8: accumulators
  logic [10:0] weight_total;
  logic [27:0] color_total [3];
  logic [27:0] variance_total;
  logic [10:0] weight_next;
  logic [27:0] color_next [3];
  logic [27:0] variance_next;
  logic        accumulate;
  logic        close;

  assign accumulate = s7_control.valid & s7_control.take;
  assign close = s7_control.valid & s7_control.last;

  dnr_lane_sklansky_add #(
    .WIDTH(11)
  ) u_weight_add (
    .a(weight_total),
    .b({3'd0, s7_weight}),
    .sum(weight_next)
  );

  for (genvar c = 0; c < 3; c++) begin : g_color_add
    dnr_lane_sklansky_add #(
      .WIDTH(28)
    ) u_add (
      .a(color_total[c]),
      .b({2'd0, s7_color_product[c]}),
      .sum(color_next[c])
    );
  end

  dnr_lane_sklansky_add #(
    .WIDTH(28)
  ) u_variance_add (
    .a(variance_total),
    .b({2'd0, s7_variance_product}),
    .sum(variance_next)
  );

  // The running sums restart at zero on the group's last tap, so the next group can follow at once.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      weight_total <= '0;
      color_total <= '{default: '0};
      variance_total <= '0;
    end else if (close) begin
      weight_total <= '0;
      color_total <= '{default: '0};
      variance_total <= '0;
    end else if (accumulate) begin
      weight_total <= weight_next;
      color_total <= color_next;
      variance_total <= variance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      weight_sum <= accumulate ? weight_next : weight_total;
      acc_r <= accumulate ? color_next[0] : color_total[0];
      acc_g <= accumulate ? color_next[1] : color_total[1];
      acc_b <= accumulate ? color_next[2] : color_total[2];
      acc_var <= accumulate ? variance_next : variance_total;
    end
  end

  // control pipeline
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      s1_control <= '0;
      s2_control <= '0;
      s3_control <= '0;
      s4_control <= '0;
      s5_control <= '0;
      s6_control <= '0;
      s7_control <= '0;
      sum_valid <= 1'b0;
    end else begin
      s1_control <= s0_control;
      s2_control <= s1_control;
      s3_control <= s2_control;
      s4_control <= s3_control;
      s5_control <= s4_control;
      s6_control <= s5_control;
      s7_control <= s6_control;
      sum_valid <= close;
    end
  end

endmodule
