// Bank requests of the tile buffers. The back end's read commands become word addresses here, and
// the pass results are combined into whole words for the destination buffer or sent to the egress
// FIFOs. A static phase register then picks the front-end or back-end request of each bank into the
// channel registers that drive the macros. A tag follows each read to the cycle its data appears.
module dnr_buffer_ctrl
  import dnr_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,

  input  logic                        back_phase,
  input  sram_req_t [MEMS-1:0]        front_req,
  output sram_req_t [MEMS-1:0]        mem_req,

  input  logic                        rd_valid,
  input  logic                        rd_prefilter,
  input  logic [1:0]                  rd_row,
  input  logic [4:0]                  rd_tap,
  input  logic                        rd_last,
  input  logic [5:0]                  rd_x,
  input  logic [5:0]                  rd_y,
  input  logic                        rd_moments,
  input  logic                        rd_source_b,

  output logic                        tag_valid,
  output logic                        tag_prefilter,
  output logic [1:0]                  tag_row,
  output logic [4:0]                  tag_tap,
  output logic                        tag_last,
  output logic [1:0]                  tag_shift,
  output logic                        tag_parity,
  output logic                        tag_source_b,
  output logic                        tag_moments,

  input  logic                        pass_start,
  input  logic [1:0]                  pass_index,
  input  logic                        res_valid,
  input  logic [$clog2(LANES)-1:0]    res_lane,
  input  logic [63:0]                 res_data,
  input  logic                        side_valid,
  input  logic [LANES-1:0][39:0]      side_data,

  output logic                        col_push,
  output logic [63:0]                 col_push_data,
  output logic                        col_push_first,
  output logic                        hist_push,
  output logic [95:0]                 hist_push_data,
  output logic                        hist_push_first,
  output logic                        res_done,
  output logic [1:0]                  res_done_pass
);

  // A history group holds a side entry only while its results are reserved in the egress FIFO, so
  // no more groups than the FIFO can take are ever waiting.
  localparam int SIDE_DEPTH = EGRESS_DEPTH / LANES;
  localparam int SIDE_BITS = SIDE_DEPTH > 1 ? $clog2(SIDE_DEPTH) : 1;
  localparam logic [SIDE_BITS-1:0] SIDE_LAST = SIDE_BITS'(SIDE_DEPTH - 1);

  // read word, 11 y + x / 4
  logic [8:0] read_word;

  assign read_word = 9'({rd_y, 3'b000}) + 9'({rd_y, 1'b0}) + 9'(rd_y) + 9'(rd_x[5:2]);

  // result position
  logic [1:0] res_pass;
  logic [5:0] res_x;
  logic [5:0] res_y;
  logic [8:0] res_row_base;
  logic [8:0] res_word;
  logic       res_row_end;
  logic       res_emit;
  logic       res_centre;
  logic [5:0] res_first;
  logic [5:0] res_last;

  assign res_first = pass_first(res_pass);
  assign res_last = pass_last(res_pass);
  assign res_word = res_row_base + 9'(res_x[5:2]);
  assign res_row_end = res_x == res_last;
  assign res_emit = res_valid && res_pass != 2'd3 && (res_x[1:0] == 2'd3 || res_row_end);
  assign res_centre = res_x >= 6'(CENTRE_LO) && res_x <= 6'(CENTRE_HI) && res_y >= 6'(CENTRE_LO) && res_y <= 6'(CENTRE_HI);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res_pass <= 2'd1;
      res_x <= 6'd0;
      res_y <= 6'd0;
      res_row_base <= 9'd0;
    end else if (pass_start) begin
      res_pass <= pass_index;
      res_x <= pass_first(pass_index);
      res_y <= pass_first(pass_index);
      res_row_base <= 9'(pass_first(pass_index)) * 9'd11;
    end else if (res_valid) begin
      if (res_row_end) begin
        res_x <= res_first;
        res_y <= res_y + 6'd1;
        res_row_base <= res_row_base + 9'd11;
      end else begin
        res_x <= res_x + 6'd1;
      end
    end
  end

  // write combining
  logic [3:0][63:0] word_slots;
  logic [3:0][63:0] word_merged;

  always_comb begin
    word_merged = word_slots;
    word_merged[res_x[1:0]] = res_data;
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      word_slots[res_x[1:0]] <= res_data;
    end
  end

  // Back-end requests. The read word is registered here and split into the two bank addresses on
  // the way into the channel registers, which keeps the multiply by 11 in a cycle of its own.
  logic [MEMS-1:0]       back_ce;
  logic [MEMS-1:0]       back_we;
  logic [8:0]            back_read_word;
  logic [7:0]            back_write_addr;
  logic [255:0]          back_wdata;
  logic [MEMS-1:0]       read_hit;
  logic [MEMS-1:0]       write_hit;

  always_comb begin
    read_hit = '0;
    write_hit = '0;
    if (rd_valid) begin
      read_hit[MEM_ND_EVEN] = 1'b1;
      read_hit[MEM_ND_ODD] = 1'b1;
      read_hit[rd_source_b ? MEM_COL_B_EVEN : MEM_COL_A_EVEN] = 1'b1;
      read_hit[rd_source_b ? MEM_COL_B_ODD : MEM_COL_A_ODD] = 1'b1;
      read_hit[MEM_MOM_EVEN] = rd_moments;
      read_hit[MEM_MOM_ODD] = rd_moments;
    end
    if (res_emit) begin
      if (res_pass == 2'd1) begin
        write_hit[res_word[0] ? MEM_COL_B_ODD : MEM_COL_B_EVEN] = 1'b1;
      end else begin
        write_hit[res_word[0] ? MEM_COL_A_ODD : MEM_COL_A_EVEN] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      back_ce <= '0;
      back_we <= '0;
    end else begin
      back_ce <= read_hit | write_hit;
      back_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      back_read_word <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (res_emit) begin
      back_write_addr <= res_word[8:1];
      back_wdata <= word_merged;
    end
  end

  // channel registers
  logic [7:0]           read_even_addr;
  logic [7:0]           read_odd_addr;
  logic [MEMS-1:0][7:0] back_addr;
  logic [MEMS-1:0]      channel_ce;
  logic [MEMS-1:0]      channel_we;
  logic [MEMS-1:0][7:0] channel_addr;

  assign read_even_addr = back_read_word[8:1] + 8'(back_read_word[0]);
  assign read_odd_addr = back_read_word[8:1];

  always_comb begin
    for (int k = 0; k < MEMS; k++) begin
      if (back_we[k]) begin
        back_addr[k] = back_write_addr;
      end else if (k % 2 == 0) begin
        back_addr[k] = read_even_addr;
      end else begin
        back_addr[k] = read_odd_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      channel_ce <= '0;
      channel_we <= '0;
    end else begin
      for (int k = 0; k < MEMS; k++) begin
        channel_ce[k] <= back_phase ? back_ce[k] : front_req[k].ce;
        channel_we[k] <= back_phase ? back_we[k] : front_req[k].we;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MEMS; k++) begin
      if (back_phase ? back_ce[k] : front_req[k].ce) begin
        channel_addr[k] <= back_phase ? back_addr[k] : front_req[k].addr;
      end
    end
  end

  // write data, 128 bits for the moments banks
  for (genvar k = 0; k < MEMS; k++) begin : g_channel
    localparam int WIDTH = (k == MEM_MOM_EVEN || k == MEM_MOM_ODD) ? 128 : 256;

    logic [WIDTH-1:0] channel_wdata;

    always_ff @(posedge clk) begin
      if (back_phase ? back_we[k] && back_ce[k] : front_req[k].we && front_req[k].ce) begin
        channel_wdata <= back_phase ? back_wdata[WIDTH-1:0] : front_req[k].wdata[WIDTH-1:0];
      end
    end

    assign mem_req[k].ce = channel_ce[k];
    assign mem_req[k].we = channel_we[k];
    assign mem_req[k].addr = channel_addr[k];
    assign mem_req[k].wdata = 256'(channel_wdata);
  end

  // read tag, three cycles to the data
  logic       tag1_valid;
  logic       tag1_prefilter;
  logic [1:0] tag1_row;
  logic [4:0] tag1_tap;
  logic       tag1_last;
  logic [1:0] tag1_shift;
  logic       tag1_parity;
  logic       tag1_source_b;
  logic       tag1_moments;
  logic       tag2_valid;
  logic       tag2_prefilter;
  logic [1:0] tag2_row;
  logic [4:0] tag2_tap;
  logic       tag2_last;
  logic [1:0] tag2_shift;
  logic       tag2_parity;
  logic       tag2_source_b;
  logic       tag2_moments;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      tag1_valid <= rd_valid;
      tag2_valid <= tag1_valid;
      tag_valid <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      tag1_prefilter <= rd_prefilter;
      tag1_row <= rd_row;
      tag1_tap <= rd_tap;
      tag1_last <= rd_last;
      tag1_shift <= rd_x[1:0];
      tag1_parity <= read_word[0];
      tag1_source_b <= rd_source_b;
      tag1_moments <= rd_moments;
    end
  end

  always_ff @(posedge clk) begin
    if (tag1_valid) begin
      tag2_prefilter <= tag1_prefilter;
      tag2_row <= tag1_row;
      tag2_tap <= tag1_tap;
      tag2_last <= tag1_last;
      tag2_shift <= tag1_shift;
      tag2_parity <= tag1_parity;
      tag2_source_b <= tag1_source_b;
      tag2_moments <= tag1_moments;
    end
  end

  always_ff @(posedge clk) begin
    if (tag2_valid) begin
      tag_prefilter <= tag2_prefilter;
      tag_row <= tag2_row;
      tag_tap <= tag2_tap;
      tag_last <= tag2_last;
      tag_shift <= tag2_shift;
      tag_parity <= tag2_parity;
      tag_source_b <= tag2_source_b;
      tag_moments <= tag2_moments;
    end
  end

  // history side data, one entry a group from the centre tap to its last result
  logic [SIDE_DEPTH-1:0][LANES-1:0][39:0] side_fifo;
  logic [SIDE_BITS-1:0]                   side_write;
  logic [SIDE_BITS-1:0]                   side_read;
  logic                                   hist_result;
  logic [39:0]                            side_pixel;

  assign hist_result = res_valid && res_pass == 2'd1 && res_centre;
  assign side_pixel = side_fifo[side_read][res_lane];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      side_write <= '0;
      side_read <= '0;
    end else begin
      if (side_valid) begin
        side_write <= side_write == SIDE_LAST ? '0 : side_write + 1'b1;
      end
      if (hist_result && res_lane == $clog2(LANES)'(LANES - 1)) begin
        side_read <= side_read == SIDE_LAST ? '0 : side_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (side_valid) begin
      side_fifo[side_write] <= side_data;
    end
  end

  // egress pushes
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      col_push <= 1'b0;
      hist_push <= 1'b0;
      res_done <= 1'b0;
    end else begin
      col_push <= res_valid && res_pass == 2'd3;
      hist_push <= hist_result;
      res_done <= res_valid && res_row_end && res_y == res_last;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid && res_pass == 2'd3) begin
      col_push_data <= res_data;
      col_push_first <= res_x == 6'(CENTRE_LO) && res_y == 6'(CENTRE_LO);
    end
    if (hist_result) begin
      hist_push_data <= {8'd0, side_pixel, res_data[47:0]};
      hist_push_first <= res_x == 6'(CENTRE_LO) && res_y == 6'(CENTRE_LO);
    end
    if (res_valid) begin
      res_done_pass <= res_pass;
    end
  end

endmodule
