// The normalizer reads each lane's held sums in place during the group slot. Weight sums enter a
// pipelined reciprocal one a cycle, then one shared multiplier does six operations a lane (R^2, W^2
// and four quotients, 6 LANES of the 28 cycles) and the quotient pipeline rounds each product
// exactly. The last result of a set leaves 6 LANES + 10 cycles after sum_valid.
module dnr_normalize
  import dnr_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        sum_valid,
  input  logic [LANES-1:0][10:0]      weight_sum,
  input  logic [LANES-1:0][27:0]      acc_r,
  input  logic [LANES-1:0][27:0]      acc_g,
  input  logic [LANES-1:0][27:0]      acc_b,
  input  logic [LANES-1:0][27:0]      acc_var,
  output logic                        res_valid,
  output logic [$clog2(LANES)-1:0]    res_lane,
  output logic [63:0]                 res_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLOTS = 3 + 6 * LANES;

  // Clock gates here come from the load enables in synthesis, so scan_en has no use inside
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // slot counter
  logic       running;
  logic [5:0] slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      slot <= '0;
    end else if (sum_valid) begin
      running <= 1'b1;
      slot <= '0;
    end else if (running) begin
      running <= (slot != 6'(SLOTS - 1));
      slot <= slot + 6'd1;
    end
  end

  // weight reciprocals, lane by lane
  logic                 feed_valid;
  logic [LANE_BITS-1:0] feed_lane;
  logic [10:0]          feed_weight;
  logic                 reciprocal_valid;
  logic [LANE_BITS-1:0] reciprocal_lane;
  logic [16:0]          reciprocal_value;
  logic [16:0]          reciprocal [LANES];

  assign feed_valid = sum_valid | (running & (slot < 6'(LANES - 1)));
  assign feed_lane = sum_valid ? '0 : LANE_BITS'(slot + 6'd1);
  assign feed_weight = weight_sum[feed_lane];

  dnr_norm_reciprocal u_reciprocal (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .in_valid(feed_valid),
    .in_lane(feed_lane),
    .weight(feed_weight),
    .out_valid(reciprocal_valid),
    .out_lane(reciprocal_lane),
    .reciprocal(reciprocal_value)
  );

  always_ff @(posedge clk) begin
    if (reciprocal_valid) begin
      reciprocal[reciprocal_lane] <= reciprocal_value;
    end
  end

  // operation sequence: lane, then R^2, W^2, R, G, B, variance; the first starts NORM_LEAD cycles
  // after sum_valid (slot counts from the cycle after it, and op_active takes one more)
  localparam logic [2:0] OP_RECIPROCAL_SQUARE = 3'd0;
  localparam logic [2:0] OP_WEIGHT_SQUARE = 3'd1;
  localparam logic [2:0] OP_VARIANCE = 3'd5;

  logic                 op_active;
  logic [LANE_BITS-1:0] op_lane;
  logic [2:0]           op_kind;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      op_active <= 1'b0;
      op_lane <= '0;
      op_kind <= '0;
    end else if (running & (slot == 6'(NORM_LEAD - 2))) begin
      op_active <= 1'b1;
      op_lane <= '0;
      op_kind <= '0;
    end else if (op_active) begin
      if (op_kind == OP_VARIANCE) begin
        op_kind <= '0;
        op_lane <= op_lane + LANE_BITS'(1);
        op_active <= (op_lane != LANE_BITS'(LANES - 1));
      end else begin
        op_kind <= op_kind + 3'd1;
      end
    end
  end

  // operand select
  logic [10:0] op_weight;
  logic [3:0]  op_weight_length;
  logic [16:0] variance_reciprocal;
  logic [20:0] weight_square;
  logic [27:0] select_a;
  logic [16:0] select_b;

  assign op_weight = weight_sum[op_lane];

  always_comb begin
    op_weight_length = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (op_weight[i]) begin
        op_weight_length = 4'(i + 1);
      end
    end
  end

  always_comb begin
    case (op_kind)
      3'd0: begin
        select_a = 28'(reciprocal[op_lane]);
        select_b = reciprocal[op_lane];
      end
      3'd1: begin
        select_a = 28'(op_weight);
        select_b = 17'(op_weight);
      end
      3'd2: begin
        select_a = acc_r[op_lane];
        select_b = reciprocal[op_lane];
      end
      3'd3: begin
        select_a = acc_g[op_lane];
        select_b = reciprocal[op_lane];
      end
      3'd4: begin
        select_a = acc_b[op_lane];
        select_b = reciprocal[op_lane];
      end
      default: begin
        select_a = acc_var[op_lane];
        select_b = variance_reciprocal;
      end
    endcase
  end

  logic                 operand_valid;
  logic [2:0]           operand_kind;
  logic [LANE_BITS-1:0] operand_lane;
  logic [27:0]          operand_a;
  logic [16:0]          operand_b;
  logic [5:0]           operand_scale;
  logic [20:0]          operand_divisor;

  always_ff @(posedge clk) begin
    if (op_active) begin
      operand_kind <= op_kind;
      operand_lane <= op_lane;
      operand_a <= select_a;
      operand_b <= select_b;
      if (op_kind == OP_VARIANCE) begin
        operand_scale <= 6'd17 + {1'b0, op_weight_length, 1'b0};
        operand_divisor <= weight_square;
      end else begin
        operand_scale <= 6'd25 + 6'(op_weight_length);
        operand_divisor <= 21'(op_weight);
      end
    end
  end

  // shared multiplier
  logic                 product_valid;
  logic [2:0]           product_kind;
  logic [LANE_BITS-1:0] product_lane;
  logic [44:0]          product;
  logic [27:0]          product_numerator;
  logic [5:0]           product_scale;
  logic [20:0]          product_divisor;

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_kind <= operand_kind;
      product_lane <= operand_lane;
      product <= operand_a * operand_b;
      product_numerator <= operand_a;
      product_scale <= operand_scale;
      product_divisor <= operand_divisor;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid & (product_kind == OP_RECIPROCAL_SQUARE)) begin
      variance_reciprocal <= product[32:16];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid & (product_kind == OP_WEIGHT_SQUARE)) begin
      weight_square <= product[20:0];
    end
  end

  // exact rounding
  logic                 quotient_valid;
  logic [LANE_BITS-1:0] quotient_lane;
  logic [1:0]           quotient_channel;
  logic [15:0]          quotient_half;

  dnr_norm_quotient u_quotient (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .in_valid(product_valid & (product_kind > OP_WEIGHT_SQUARE)),
    .in_lane(product_lane),
    .in_channel(2'(product_kind - 3'd2)),
    .variance(product_kind == OP_VARIANCE),
    .product(product),
    .scale(product_scale),
    .numerator(product_numerator),
    .divisor(product_divisor),
    .out_valid(quotient_valid),
    .out_lane(quotient_lane),
    .out_channel(quotient_channel),
    .half(quotient_half)
  );

  // result assembly, the variance comes last
  always_ff @(posedge clk) begin
    if (quotient_valid) begin
      case (quotient_channel)
        2'd0: res_data[15:0] <= quotient_half;
        2'd1: res_data[31:16] <= quotient_half;
        2'd2: res_data[47:32] <= quotient_half;
        default: res_data[63:48] <= quotient_half;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (quotient_valid & (quotient_channel == 2'd3)) begin
      res_lane <= quotient_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      operand_valid <= op_active;
      product_valid <= operand_valid;
      res_valid <= quotient_valid & (quotient_channel == 2'd3);
    end
  end

endmodule
