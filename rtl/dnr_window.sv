// Pixel windows for the lanes. In the cycle a read's data leaves the macros, the two words g and g + 1
// of the even and odd banks are ordered by the parity of g and shifted by the window start modulo 4,
// so pixel k of the window is pixel start + k of the row. Colour comes from the pass's source buffer
// and normal-depth from its pair. On the centre tap of a history group the moments and lengths of
// the group's pixels are picked out as well.
module dnr_window
  import dnr_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,

  input  logic [MEMS-1:0][255:0]      mem_rdata,
  input  logic                        tag_valid,
  input  logic                        tag_prefilter,
  input  logic [1:0]                  tag_row,
  input  logic [4:0]                  tag_tap,
  input  logic                        tag_last,
  input  logic [1:0]                  tag_shift,
  input  logic                        tag_parity,
  input  logic                        tag_source_b,
  input  logic                        tag_moments,

  output logic                        pre_valid,
  output logic [1:0]                  pre_row,
  output logic                        tap_valid,
  output logic [4:0]                  tap_index,
  output logic                        tap_last,
  output logic [LANES+1:0][63:0]      win_color,
  output logic [LANES+1:0][63:0]      win_nd,
  output logic                        side_valid,
  output logic [LANES-1:0][39:0]      side_data
);

  // word g low, word g + 1 high
  logic [255:0]      color_even;
  logic [255:0]      color_odd;
  logic [7:0][63:0]  color_pair;
  logic [7:0][63:0]  nd_pair;
  logic [7:0][31:0]  moments_pair;

  assign color_even = tag_source_b ? mem_rdata[MEM_COL_B_EVEN] : mem_rdata[MEM_COL_A_EVEN];
  assign color_odd = tag_source_b ? mem_rdata[MEM_COL_B_ODD] : mem_rdata[MEM_COL_A_ODD];
  assign color_pair = tag_parity ? {color_even, color_odd} : {color_odd, color_even};
  assign nd_pair = tag_parity ? {mem_rdata[MEM_ND_EVEN], mem_rdata[MEM_ND_ODD]} : {mem_rdata[MEM_ND_ODD], mem_rdata[MEM_ND_EVEN]};
  assign moments_pair = tag_parity ? {mem_rdata[MEM_MOM_EVEN][127:0], mem_rdata[MEM_MOM_ODD][127:0]} : {mem_rdata[MEM_MOM_ODD][127:0], mem_rdata[MEM_MOM_EVEN][127:0]};

  // shifted select
  logic [LANES+1:0][63:0] color_select;
  logic [LANES+1:0][63:0] nd_select;
  logic [LANES-1:0][39:0] side_select;

  always_comb begin
    for (int k = 0; k < LANES + 2; k++) begin
      color_select[k] = '0;
      nd_select[k] = '0;
      for (int s = 0; s < 4; s++) begin
        if (tag_shift == 2'(s) && s + k < 8) begin
          color_select[k] = color_pair[s + k];
          nd_select[k] = nd_pair[s + k];
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      side_select[k] = '0;
      for (int s = 0; s < 4; s++) begin
        if (tag_shift == 2'(s) && s + k < 8) begin
          side_select[k] = {nd_pair[s + k][55:48], moments_pair[s + k]};
        end
      end
    end
  end

  // registered in the read cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pre_valid <= 1'b0;
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
      side_valid <= 1'b0;
    end else begin
      pre_valid <= tag_valid && tag_prefilter;
      tap_valid <= tag_valid && !tag_prefilter;
      tap_last <= tag_valid && !tag_prefilter && tag_last;
      side_valid <= tag_valid && tag_moments;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      pre_row <= tag_row;
      tap_index <= tag_tap;
      win_color <= color_select;
      win_nd <= nd_select;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid && tag_moments) begin
      side_data <= side_select;
    end
  end

endmodule
