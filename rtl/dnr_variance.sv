// Variance unit and front-phase bank scheduler. Every word the temporal unit finishes opens a slot
// of at least four cycles: the word is written, and the same word column of the three rows around
// the row one above it is read back from the moments buffer. Column sums of m1 and m2 over in-frame
// pixels then slide along the row, one pixel a cycle, and each finished word of variances is joined
// with its staged colour from B and written to colour A. After the last ingress word the slots run
// on their own to finish the last row, and front_done follows the last request.
module dnr_variance
  import dnr_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,

  input  logic                    word_ready,
  input  logic [255:0]            word_nd,
  input  logic [127:0]            word_moments,
  input  logic [255:0]            word_color,

  input  logic [MEMS-1:0][255:0]  mem_rdata,
  output sram_req_t [MEMS-1:0]    front_req,
  output logic                    front_done
);

  localparam int LAST_ROW = TILE - 1;
  localparam int LAST_WORD = WORDS_PER_ROW - 1;

  // Offsets from the slot's first cycle: 0 word write, 1 to 3 moments reads of rows Y-2, Y-1 and Y,
  // 4 to 7 column steps, 7 colour B read, 13 colour A write. Slots are at least four cycles apart,
  // so no two slots meet on one bank in one cycle.
  localparam int DELAY = 13;

  // slot counter
  logic [5:0] slot_row;
  logic [3:0] slot_word;
  logic [8:0] slot_base;
  logic [1:0] slot_mod3;
  logic       trigger;
  logic [DELAY-1:0] after;

  assign trigger = (slot_row <= 6'(LAST_ROW)) ? word_ready : after[3];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_row <= 6'd0;
      slot_word <= 4'd0;
      slot_base <= 9'd0;
      slot_mod3 <= 2'd0;
    end else if (trigger) begin
      if (slot_row == 6'(TILE + 1)) begin
        slot_row <= 6'd0;
        slot_word <= 4'd0;
        slot_base <= 9'd0;
        slot_mod3 <= 2'd0;
      end else if (slot_word == 4'(LAST_WORD)) begin
        slot_row <= slot_row + 6'd1;
        slot_word <= 4'd0;
        slot_base <= slot_base + 9'(WORDS_PER_ROW);
        slot_mod3 <= (slot_mod3 == 2'd2) ? 2'd0 : slot_mod3 + 2'd1;
      end else begin
        slot_word <= slot_word + 4'd1;
      end
    end
  end

  // the slot in progress
  logic [5:0] current_row;
  logic [3:0] current_word;
  logic [8:0] current_base;
  logic [1:0] current_mod3;
  logic [DELAY-1:0] parity_after;
  logic [DELAY-1:0] output_after;
  logic [DELAY:0]   final_after;
  logic       slot_parity;
  logic       slot_output;

  assign slot_parity = slot_row[0] ^ slot_word[0];
  assign slot_output = (slot_word == 4'd0) ? (slot_row >= 6'd2 && slot_row <= 6'(TILE + 1))
                                           : (slot_row >= 6'd1 && slot_row <= 6'(TILE));

  always_ff @(posedge clk) begin
    if (trigger) begin
      current_row <= slot_row;
      current_word <= slot_word;
      current_base <= slot_base;
      current_mod3 <= slot_mod3;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      after <= '0;
      parity_after <= '0;
      output_after <= '0;
      final_after <= '0;
    end else begin
      after <= {after[DELAY-2:0], trigger};
      parity_after <= {parity_after[DELAY-2:0], slot_parity};
      output_after <= {output_after[DELAY-2:0], trigger && slot_output};
      final_after <= {final_after[DELAY-1:0], trigger && slot_row == 6'(TILE + 1)};
    end
  end

  // rows of the slot and their presence in the tile
  logic       top_present;
  logic       middle_present;
  logic       bottom_present;
  logic [1:0] top_mod3;
  logic [1:0] middle_mod3;

  always_comb begin
    top_present = current_row >= 6'd2 && current_row <= 6'(TILE);
    middle_present = current_row >= 6'd1 && current_row <= 6'(TILE);
    bottom_present = current_row >= 6'd1 && current_row <= 6'(LAST_ROW);
    top_mod3 = (current_mod3 == 2'd2) ? 2'd0 : current_mod3 + 2'd1;
    middle_mod3 = (current_mod3 == 2'd0) ? 2'd2 : current_mod3 - 2'd1;
  end

  // in-frame bits of three rows and long-history bits of two, stored by row modulo 3 and 2
  logic [2:0][TILE-1:0] frame_rows;
  logic [1:0][TILE-1:0] long_rows;

  always_ff @(posedge clk) begin
    if (after[0] && current_row <= 6'(LAST_ROW)) begin
      for (int p = 0; p < 4; p++) begin
        frame_rows[current_mod3][4 * current_word + p] <= word_nd[64 * p + 56];
        long_rows[current_row[0]][4 * current_word + p] <= word_nd[64 * p + 48 +: 8] >= 8'd4;
      end
    end
  end

  // bank requests
  logic [MEMS-1:0]      request_ce;
  logic [MEMS-1:0]      request_we;
  logic [MEMS-1:0][7:0] request_addr;
  logic [8:0]           read_word;
  logic [8:0]           write_word;
  logic [255:0]         color_a_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_ce <= '0;
      request_we <= '0;
      read_word <= 9'd0;
      write_word <= 9'd0;
    end else begin
      request_ce <= '0;
      request_we <= '0;

      // the finished ingress word
      if (trigger && slot_row <= 6'(LAST_ROW)) begin
        for (int k = 0; k < MEMS; k++) begin
          if ((k == MEM_ND_EVEN + int'(slot_parity)) || (k == MEM_MOM_EVEN + int'(slot_parity))
              || (k == MEM_COL_B_EVEN + int'(slot_parity))) begin
            request_ce[k] <= 1'b1;
            request_we[k] <= 1'b1;
            request_addr[k] <= 8'((slot_base + 9'(slot_word)) >> 1);
          end
        end
      end

      // moments of rows Y-2, Y-1 and Y
      if (after[0] && top_present) begin
        request_ce[MEM_MOM_EVEN + int'(parity_after[0])] <= 1'b1;
        request_addr[MEM_MOM_EVEN + int'(parity_after[0])] <= 8'((current_base - 9'(2 * WORDS_PER_ROW) + 9'(current_word)) >> 1);
      end
      if (after[1] && middle_present) begin
        request_ce[MEM_MOM_ODD - int'(parity_after[1])] <= 1'b1;
        request_addr[MEM_MOM_ODD - int'(parity_after[1])] <= 8'((current_base - 9'(WORDS_PER_ROW) + 9'(current_word)) >> 1);
      end
      if (after[2] && bottom_present) begin
        request_ce[MEM_MOM_EVEN + int'(parity_after[2])] <= 1'b1;
        request_addr[MEM_MOM_EVEN + int'(parity_after[2])] <= 8'((current_base + 9'(current_word)) >> 1);
      end

      // staged colour of the output word, then the word with its variances
      if (output_after[6]) begin
        request_ce[MEM_COL_B_EVEN + int'(read_word[0])] <= 1'b1;
        request_addr[MEM_COL_B_EVEN + int'(read_word[0])] <= read_word[8:1];
        read_word <= (read_word == 9'(TILE_WORDS - 1)) ? 9'd0 : read_word + 9'd1;
      end
      if (output_after[12]) begin
        request_ce[MEM_COL_A_EVEN + int'(write_word[0])] <= 1'b1;
        request_we[MEM_COL_A_EVEN + int'(write_word[0])] <= 1'b1;
        request_addr[MEM_COL_A_EVEN + int'(write_word[0])] <= write_word[8:1];
        write_word <= (write_word == 9'(TILE_WORDS - 1)) ? 9'd0 : write_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      front_done <= 1'b0;
    end else begin
      front_done <= final_after[13];
    end
  end

  always_comb begin
    for (int k = 0; k < MEMS; k++) begin
      front_req[k].ce = request_ce[k];
      front_req[k].we = request_we[k];
      front_req[k].addr = request_addr[k];
    end
    front_req[MEM_MOM_EVEN].wdata = {128'd0, word_moments};
    front_req[MEM_MOM_ODD].wdata = {128'd0, word_moments};
    front_req[MEM_ND_EVEN].wdata = word_nd;
    front_req[MEM_ND_ODD].wdata = word_nd;
    front_req[MEM_COL_B_EVEN].wdata = word_color;
    front_req[MEM_COL_B_ODD].wdata = word_color;
    front_req[MEM_COL_A_EVEN].wdata = color_a_data;
    front_req[MEM_COL_A_ODD].wdata = color_a_data;
  end

  // moments rows as they return
  logic [127:0] top_data;
  logic [127:0] middle_data;
  logic [127:0] bottom_data;

  always_ff @(posedge clk) begin
    if (after[3]) begin
      top_data <= mem_rdata[MEM_MOM_EVEN + int'(parity_after[3])][127:0];
    end
    if (after[4]) begin
      middle_data <= mem_rdata[MEM_MOM_ODD - int'(parity_after[4])][127:0];
    end
    if (after[5]) begin
      bottom_data <= mem_rdata[MEM_MOM_EVEN + int'(parity_after[5])][127:0];
    end
  end

  // column steps, one a cycle, four a slot
  typedef struct packed {
    logic [5:0] column;
    logic [1:0] top_mod3;
    logic [1:0] middle_mod3;
    logic [1:0] bottom_mod3;
    logic       long_row;
    logic       top_present;
    logic       middle_present;
    logic       bottom_present;
    logic       row_valid;
    logic       pixel_valid;
    logic       left_edge;
    logic       right_edge;
  } step_t;

  logic  step_valid;
  step_t step;
  logic  step_load;
  logic  step_advance;

  assign step_load = after[3] && current_row >= 6'd1 && current_row <= 6'(TILE + 1);
  assign step_advance = step_valid && step.column[1:0] != 2'd3;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= step_load || step_advance;
    end
  end

  // step 0 finishes the word on the left (the previous row's last word at a row start), steps 1 to
  // 3 belong to the first three pixels of this word
  always_ff @(posedge clk) begin
    if (step_load) begin
      step.column <= 6'(4 * current_word);
      step.top_mod3 <= top_mod3;
      step.middle_mod3 <= middle_mod3;
      step.bottom_mod3 <= current_mod3;
      step.long_row <= !current_row[0];
      step.top_present <= top_present;
      step.middle_present <= middle_present;
      step.bottom_present <= bottom_present;
      step.row_valid <= middle_present;
      step.pixel_valid <= (current_word == 4'd0) ? current_row >= 6'd2 : middle_present;
      step.left_edge <= 1'b0;
      step.right_edge <= current_word == 4'd0;
    end else if (step_advance) begin
      step.column <= step.column + 6'd1;
      step.pixel_valid <= step.row_valid;
      step.left_edge <= step.column == 6'd0;
      step.right_edge <= 1'b0;
    end
  end

  // one pixel of each of the three rows
  logic [15:0] top_m1;
  logic [15:0] top_m2;
  logic [15:0] middle_m1;
  logic [15:0] middle_m2;
  logic [15:0] bottom_m1;
  logic [15:0] bottom_m2;

  typedef struct packed {
    logic [19:0] sum_m1;
    logic [33:0] sum_m2;
    logic [1:0]  count;
    logic [17:0] own_m1;
    logic [31:0] own_m2;
    logic        long_history;
  } column_t;

  step_t     top_step;
  step_t     middle_step;
  logic      top_valid;
  logic      middle_valid;
  logic      column_valid;
  logic [19:0] top_m1_sum;
  logic [33:0] top_m2_sum;
  logic [1:0]  top_count;
  column_t   middle_column;
  column_t   column_right;
  column_t   column_centre;
  column_t   column_left;
  step_t     column_step;

  logic [17:0] top_fixed_m1;
  logic [31:0] top_fixed_m2;
  logic [17:0] middle_fixed_m1;
  logic [31:0] middle_fixed_m2;
  logic [17:0] bottom_fixed_m1;
  logic [31:0] bottom_fixed_m2;

  assign top_m1 = top_data[32 * step.column[1:0] +: 16];
  assign top_m2 = top_data[32 * step.column[1:0] + 16 +: 16];
  assign middle_m1 = middle_data[32 * top_step.column[1:0] +: 16];
  assign middle_m2 = middle_data[32 * top_step.column[1:0] + 16 +: 16];
  assign bottom_m1 = bottom_data[32 * middle_step.column[1:0] +: 16];
  assign bottom_m2 = bottom_data[32 * middle_step.column[1:0] + 16 +: 16];

  dnr_front_to_fixed #(.FRAC(10), .WIDTH(18)) u_top_m1 (.half(top_m1), .value(top_fixed_m1));
  dnr_front_to_fixed #(.FRAC(16), .WIDTH(32)) u_top_m2 (.half(top_m2), .value(top_fixed_m2));
  dnr_front_to_fixed #(.FRAC(10), .WIDTH(18)) u_middle_m1 (.half(middle_m1), .value(middle_fixed_m1));
  dnr_front_to_fixed #(.FRAC(16), .WIDTH(32)) u_middle_m2 (.half(middle_m2), .value(middle_fixed_m2));
  dnr_front_to_fixed #(.FRAC(10), .WIDTH(18)) u_bottom_m1 (.half(bottom_m1), .value(bottom_fixed_m1));
  dnr_front_to_fixed #(.FRAC(16), .WIDTH(32)) u_bottom_m2 (.half(bottom_m2), .value(bottom_fixed_m2));

  logic top_in;
  logic middle_in;
  logic bottom_in;

  assign top_in = step.top_present && frame_rows[step.top_mod3][step.column];
  assign middle_in = top_step.middle_present && frame_rows[top_step.middle_mod3][top_step.column];
  assign bottom_in = middle_step.bottom_present && frame_rows[middle_step.bottom_mod3][middle_step.column];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      top_valid <= 1'b0;
      middle_valid <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      top_valid <= step_valid;
      middle_valid <= top_valid;
      column_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      top_step <= step;
      top_m1_sum <= top_in ? 20'(top_fixed_m1) : 20'd0;
      top_m2_sum <= top_in ? 34'(top_fixed_m2) : 34'd0;
      top_count <= 2'(top_in);
    end
    if (top_valid) begin
      middle_step <= top_step;
      middle_column.sum_m1 <= top_m1_sum + (middle_in ? 20'(middle_fixed_m1) : 20'd0);
      middle_column.sum_m2 <= top_m2_sum + (middle_in ? 34'(middle_fixed_m2) : 34'd0);
      middle_column.count <= top_count + 2'(middle_in);
      middle_column.own_m1 <= middle_fixed_m1;
      middle_column.own_m2 <= middle_fixed_m2;
      middle_column.long_history <= long_rows[top_step.long_row][top_step.column];
    end
    if (middle_valid) begin
      column_step <= middle_step;
      column_right.sum_m1 <= middle_column.sum_m1 + (bottom_in ? 20'(bottom_fixed_m1) : 20'd0);
      column_right.sum_m2 <= middle_column.sum_m2 + (bottom_in ? 34'(bottom_fixed_m2) : 34'd0);
      column_right.count <= middle_column.count + 2'(bottom_in);
      column_right.own_m1 <= middle_column.own_m1;
      column_right.own_m2 <= middle_column.own_m2;
      column_right.long_history <= middle_column.long_history;
      column_centre <= column_right;
      column_left <= column_centre;
    end
  end

  // 3 x 3 sums of the pixel left of the newest column
  logic [21:0] window_m1;
  logic [35:0] window_m2;
  logic [3:0]  window_count;

  always_comb begin
    window_m1 = 22'(column_centre.sum_m1);
    window_m2 = 36'(column_centre.sum_m2);
    window_count = 4'(column_centre.count);
    if (!column_step.left_edge) begin
      window_m1 = window_m1 + 22'(column_left.sum_m1);
      window_m2 = window_m2 + 36'(column_left.sum_m2);
      window_count = window_count + 4'(column_left.count);
    end
    if (!column_step.right_edge) begin
      window_m1 = window_m1 + 22'(column_right.sum_m1);
      window_m2 = window_m2 + 36'(column_right.sum_m2);
      window_count = window_count + 4'(column_right.count);
    end
  end

  logic [4:0]  pixel_valid;
  logic [1:0]  sums_slot;
  logic [21:0] sums_m1;
  logic [35:0] sums_m2;
  logic [3:0]  sums_count;
  logic [17:0] sums_own_m1;
  logic [31:0] sums_own_m2;
  logic        sums_long;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pixel_valid <= '0;
    end else begin
      pixel_valid <= {pixel_valid[3:0], column_valid && column_step.pixel_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      sums_slot <= column_step.column[1:0] - 2'd1;
      sums_m1 <= window_m1;
      sums_m2 <= window_m2;
      sums_count <= window_count;
      sums_own_m1 <= column_centre.own_m1;
      sums_own_m2 <= column_centre.own_m2;
      sums_long <= column_centre.long_history;
    end
  end

  // means
  logic [20:0] mean_reciprocal;

  always_comb begin
    case (sums_count)
      4'd1: mean_reciprocal = 21'd1048576;
      4'd2: mean_reciprocal = 21'd524288;
      4'd3: mean_reciprocal = 21'd349526;
      4'd4: mean_reciprocal = 21'd262144;
      4'd5: mean_reciprocal = 21'd209716;
      4'd6: mean_reciprocal = 21'd174763;
      4'd7: mean_reciprocal = 21'd149797;
      4'd8: mean_reciprocal = 21'd131072;
      4'd9: mean_reciprocal = 21'd116509;
      default: mean_reciprocal = 21'd0;
    endcase
  end

  logic [1:0]  mean_slot;
  logic [19:0] mean_m1;
  logic [35:0] mean_m2;

  always_ff @(posedge clk) begin
    if (pixel_valid[0]) begin
      mean_slot <= sums_slot;
      if (sums_long) begin
        mean_m1 <= 20'(sums_own_m1);
        mean_m2 <= 36'(sums_own_m2);
      end else begin
        mean_m1 <= 20'((43'(sums_m1) * 43'(mean_reciprocal)) >> 20);
        mean_m2 <= 36'((57'(sums_m2) * 57'(mean_reciprocal)) >> 20);
      end
    end
  end

  // square of the mean m1
  logic [1:0]  square_slot;
  logic [35:0] square_m2;
  logic [35:0] square_m1;

  always_ff @(posedge clk) begin
    if (pixel_valid[1]) begin
      square_slot <= mean_slot;
      square_m2 <= mean_m2;
      square_m1 <= 36'((40'(mean_m1) * 40'(mean_m1) + 40'd8) >> 4);
    end
  end

  // m2 - m1^2, clamped to U8.16
  logic [1:0]  value_slot;
  logic [23:0] value;

  always_ff @(posedge clk) begin
    if (pixel_valid[2]) begin
      value_slot <= square_slot;
      if (square_m2 <= square_m1) begin
        value <= 24'd0;
      end else if (square_m2 - square_m1 > 36'hff_ffff) begin
        value <= 24'hff_ffff;
      end else begin
        value <= 24'(square_m2 - square_m1);
      end
    end
  end

  // FP16 and word assembly
  logic [15:0] half;
  logic [1:0]  result_slot;
  logic [15:0] result;
  logic [2:0][15:0] assembled;

  dnr_front_to_half #(.WIDTH(24), .FRAC(16)) u_half (.value(value), .half(half));

  always_ff @(posedge clk) begin
    if (pixel_valid[3]) begin
      result_slot <= value_slot;
      result <= half;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid[4] && result_slot != 2'd3) begin
      assembled[result_slot] <= result;
    end
  end

  // colour A word: staged colour at offset 9, variances at offset 12
  always_ff @(posedge clk) begin
    if (output_after[9]) begin
      for (int p = 0; p < 4; p++) begin
        color_a_data[64 * p +: 48] <= mem_rdata[MEM_COL_B_EVEN + int'(parity_after[9])][64 * p +: 48];
      end
    end
    if (output_after[12]) begin
      for (int p = 0; p < 3; p++) begin
        color_a_data[64 * p + 48 +: 16] <= assembled[p];
      end
      color_a_data[64 * 3 + 48 +: 16] <= result;
    end
  end

endmodule
