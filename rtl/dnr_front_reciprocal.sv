// floor(2^20 / S) for S in 1 .. 2047, four register stages. The sum is normalized to x in
// [1024, 2047], a 64-segment quadratic table gives floor(2^30 / x) or one less, and the remainder
// test (q + 1) * x <= 2^30 adds the missing unit before the normalizing shift is undone.
module dnr_front_reciprocal (
  input  logic        clk,
  input  logic [3:0]  load,
  input  logic [10:0] sum,
  output logic [20:0] reciprocal
);

  // normalize and look up
  logic [3:0]  lead;
  logic [10:0] norm;
  logic [50:0] entry;

  always_comb begin
    lead = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (sum[i]) begin
        lead = 4'(i);
      end
    end
    norm = sum << (4'd10 - lead);
  end

  // Entries are {A, B, C}: the segment's value at offset t = 2 * x[3:0] - 15 is
  // (A - B * t + C * t * t) / 256, fitted so that its floor is floor(2^30 / x) or one less for all
  // 1024 values of x.
  always_comb begin
    case (norm[9:4])
      6'd0: entry = {28'd266483479, 17'd129178, 6'd63};
      6'd1: entry = {28'd262413161, 17'd125261, 6'd60};
      6'd2: entry = {28'd258465255, 17'd121520, 6'd57};
      6'd3: entry = {28'd254634275, 17'd117945, 6'd55};
      6'd4: entry = {28'd250915399, 17'd114525, 6'd52};
      6'd5: entry = {28'd247303483, 17'd111251, 6'd50};
      6'd6: entry = {28'd243794044, 17'd108116, 6'd48};
      6'd7: entry = {28'd240382825, 17'd105111, 6'd46};
      6'd8: entry = {28'd237065787, 17'd102231, 6'd44};
      6'd9: entry = {28'd233839068, 17'd99466, 6'd42};
      6'd10: entry = {28'd230698908, 17'd96813, 6'd41};
      6'd11: entry = {28'd227642033, 17'd94264, 6'd39};
      6'd12: entry = {28'd224665049, 17'd91815, 6'd38};
      6'd13: entry = {28'd221765008, 17'd89460, 6'd36};
      6'd14: entry = {28'd218938807, 17'd87194, 6'd35};
      6'd15: entry = {28'd216183866, 17'd85013, 6'd33};
      6'd16: entry = {28'd213497282, 17'd82914, 6'd32};
      6'd17: entry = {28'd210876647, 17'd80890, 6'd31};
      6'd18: entry = {28'd208319621, 17'd78941, 6'd30};
      6'd19: entry = {28'd205823774, 17'd77060, 6'd29};
      6'd20: entry = {28'd203387125, 17'd75247, 6'd28};
      6'd21: entry = {28'd201007461, 17'd73496, 6'd27};
      6'd22: entry = {28'd198682820, 17'd71806, 6'd26};
      6'd23: entry = {28'd196411396, 17'd70173, 6'd25};
      6'd24: entry = {28'd194191324, 17'd68596, 6'd24};
      6'd25: entry = {28'd192020782, 17'd67071, 6'd23};
      6'd26: entry = {28'd189898197, 17'd65596, 6'd23};
      6'd27: entry = {28'd187822136, 17'd64170, 6'd22};
      6'd28: entry = {28'd185790929, 17'd62790, 6'd21};
      6'd29: entry = {28'd183803164, 17'd61453, 6'd21};
      6'd30: entry = {28'd181857543, 17'd60159, 6'd20};
      6'd31: entry = {28'd179952664, 17'd58905, 6'd19};
      6'd32: entry = {28'd178087211, 17'd57690, 6'd19};
      6'd33: entry = {28'd176260147, 17'd56513, 6'd18};
      6'd34: entry = {28'd174470076, 17'd55371, 6'd18};
      6'd35: entry = {28'd172716110, 17'd54263, 6'd17};
      6'd36: entry = {28'd170996951, 17'd53188, 6'd17};
      6'd37: entry = {28'd169311785, 17'd52145, 6'd16};
      6'd38: entry = {28'd167659460, 17'd51132, 6'd16};
      6'd39: entry = {28'd166039077, 17'd50148, 6'd15};
      6'd40: entry = {28'd164449708, 17'd49193, 6'd15};
      6'd41: entry = {28'd162890513, 17'd48265, 6'd14};
      6'd42: entry = {28'd161360532, 17'd47362, 6'd14};
      6'd43: entry = {28'd159859037, 17'd46485, 6'd14};
      6'd44: entry = {28'd158385315, 17'd45632, 6'd13};
      6'd45: entry = {28'd156938385, 17'd44802, 6'd13};
      6'd46: entry = {28'd155517842, 17'd43994, 6'd12};
      6'd47: entry = {28'd154122556, 17'd43208, 6'd12};
      6'd48: entry = {28'd152752232, 17'd42444, 6'd12};
      6'd49: entry = {28'd151406098, 17'd41699, 6'd11};
      6'd50: entry = {28'd150083352, 17'd40973, 6'd11};
      6'd51: entry = {28'd148783548, 17'd40267, 6'd11};
      6'd52: entry = {28'd147506063, 17'd39578, 6'd11};
      6'd53: entry = {28'd146250481, 17'd38907, 6'd10};
      6'd54: entry = {28'd145015907, 17'd38253, 6'd10};
      6'd55: entry = {28'd143802015, 17'd37615, 6'd10};
      6'd56: entry = {28'd142608332, 17'd36994, 6'd10};
      6'd57: entry = {28'd141434404, 17'd36387, 6'd9};
      6'd58: entry = {28'd140279498, 17'd35795, 6'd9};
      6'd59: entry = {28'd139143289, 17'd35218, 6'd9};
      6'd60: entry = {28'd138025397, 17'd34654, 6'd9};
      6'd61: entry = {28'd136925360, 17'd34104, 6'd8};
      6'd62: entry = {28'd135842701, 17'd33567, 6'd8};
      6'd63: entry = {28'd134777062, 17'd33042, 6'd8};
      default: entry = '0;
    endcase
  end

  logic [27:0] first_base;
  logic [16:0] first_slope;
  logic [5:0]  first_curve;
  logic [3:0]  first_offset;
  logic [10:0] first_norm;
  logic [3:0]  first_lead;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      first_base <= entry[50:23];
      first_slope <= entry[22:6];
      first_curve <= entry[5:0];
      first_offset <= norm[3:0];
      first_norm <= norm;
      first_lead <= lead;
    end
  end

  // quadratic estimate
  logic signed [5:0]  offset;
  logic [7:0]         offset_square;
  logic signed [30:0] estimate;
  logic [20:0]        second_quotient;
  logic [10:0]        second_norm;
  logic [3:0]         second_lead;

  always_comb begin
    offset = $signed({1'b0, first_offset, 1'b0}) - 6'sd15;
    offset_square = 8'(offset * offset);
    estimate = $signed({3'b0, first_base})
             - $signed({1'b0, first_slope}) * offset
             + $signed({1'b0, first_curve}) * $signed({1'b0, offset_square});
  end

  always_ff @(posedge clk) begin
    if (load[1]) begin
      second_quotient <= 21'(estimate >>> 8);
      second_norm <= first_norm;
      second_lead <= first_lead;
    end
  end

  // remainder test
  logic [32:0] next_product;
  logic        short_by_one;
  logic [20:0] third_quotient;
  logic        third_short;
  logic [3:0]  third_lead;

  always_comb begin
    next_product = 33'(second_quotient) * 33'(second_norm) + 33'(second_norm);
    short_by_one = next_product <= 33'h0_4000_0000;
  end

  always_ff @(posedge clk) begin
    if (load[2]) begin
      third_quotient <= second_quotient;
      third_short <= short_by_one;
      third_lead <= second_lead;
    end
  end

  // correct and denormalize
  always_ff @(posedge clk) begin
    if (load[3]) begin
      reciprocal <= (third_quotient + 21'(third_short)) >> third_lead;
    end
  end

endmodule
