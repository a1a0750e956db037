// Tile control. A tile starts, when needed, with a capture of the ring settings, then offers ingress
// to the front end and hands every bank to the back end on front_done. The back end walks the three
// passes group by group in slots of 28 read cycles: tap 0 of the group, the next group's three
// prefilter rows, then taps 1 to 24. A group waits at its first tap until the egress FIFO it feeds
// has room for every result in flight, and each pass drains its writes before the next one reads.
module dnr_sequencer
  import dnr_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  output logic                        clk_dp,

  input  logic                        in_valid,

  output logic                        capture_start,
  input  logic                        capture_busy,
  input  logic                        capture_done,
  input  logic                        change_pending,
  output logic                        core_busy,
  output logic                        tile_done,

  output logic                        front_enable,
  input  logic                        front_start,
  input  logic                        front_done,

  output logic                        back_phase,
  output logic                        pass_start,
  output logic [1:0]                  pass_index,
  output logic                        rd_valid,
  output logic                        rd_prefilter,
  output logic [1:0]                  rd_row,
  output logic [4:0]                  rd_tap,
  output logic                        rd_last,
  output logic [5:0]                  rd_x,
  output logic [5:0]                  rd_y,
  output logic                        rd_moments,
  output logic                        rd_source_b,
  input  logic                        res_done,
  input  logic [1:0]                  res_done_pass,

  input  logic [EGRESS_FREE_BITS-1:0] col_free,
  input  logic [EGRESS_FREE_BITS-1:0] hist_free,
  input  logic                        col_push,
  input  logic                        hist_push
);

  typedef enum logic [2:0] {
    SETTLE,
    CAPTURE,
    OFFER,
    FRONT,
    PASS,
    DRAIN,
    TAIL
  } state_t;

  localparam int QUIET_CYCLES = 4;
  localparam int TAIL_CYCLES = 3;
  localparam int RESERVE_BITS = EGRESS_FREE_BITS + 1;

  state_t                      state;
  logic                        in_valid_q;
  logic                        block_enable;
  logic [2:0]                  offer_idle;
  logic                        quiet;
  logic                        tail_pending;
  logic [1:0]                  tail_count;

  logic [1:0]                  pass;
  logic [4:0]                  pos;
  logic                        cur_valid;
  logic [5:0]                  cur_x;
  logic                        next_valid;
  logic [5:0]                  next_x;
  logic [5:0]                  next_y;
  logic [2:0]                  tap_i;
  logic [4:0]                  tap_count;

  logic [RESERVE_BITS-1:0]     col_reserved;
  logic [RESERVE_BITS-1:0]     hist_reserved;

  // The prefilter rows of the next group sit in slot cycles 1 to 3, so the slot itself gives the
  // lanes their lead time.
  if (SLOT_CYCLES - 3 < PRE_LEAD) begin : g_lead_check
    $error("slot too short for the prefilter lead");
  end

  // The normalizer reads each lane's held sums during the next slot, up to NORM_LEAD + 6 x LANES
  // cycles after they are valid; the next group's sums load SLOT_CYCLES cycles after these.
  if (NORM_LEAD + 6 * LANES > SLOT_CYCLES) begin : g_norm_check
    $error("slot too short for the normalizer: %0d + 6 x %0d lanes > %0d cycles", NORM_LEAD, LANES,
           SLOT_CYCLES);
  end

  // pass geometry
  logic [5:0]                  first;
  logic [5:0]                  last;
  logic [1:0]                  shift;

  assign first = pass_first(pass);
  assign last = pass_last(pass);
  assign shift = pass_shift(pass);

  // wake and block clock gate
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      offer_idle <= 3'd0;
    end else if (front_enable) begin
      offer_idle <= 3'd0;
    end else if (!quiet) begin
      offer_idle <= offer_idle + 3'd1;
    end
  end

  assign quiet = offer_idle == 3'(QUIET_CYCLES);

  logic tile_active;
  logic egress_busy;

  assign tile_active = state == FRONT || state == PASS || state == DRAIN || state == TAIL;
  assign egress_busy = col_free != EGRESS_FREE_BITS'(EGRESS_DEPTH) || hist_free != EGRESS_FREE_BITS'(EGRESS_DEPTH);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      block_enable <= 1'b0;
    end else begin
      block_enable <= in_valid_q || front_enable || !quiet || tile_active || tail_pending || egress_busy;
    end
  end

  dnr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_dp)
  );

  // group slot
  logic egress_short;
  logic issue_tap;
  logic issue_pre;
  logic slot_end;
  logic hist_group;
  logic stall;

  // slot position flags, registered with the position
  logic in_pass;
  logic at_first;
  logic at_pre;
  logic at_end;
  logic start_pass;
  logic [4:0] pos_next;

  assign start_pass = (state == FRONT && front_done) || (state == DRAIN && res_done && res_done_pass == pass);

  always_comb begin
    pos_next = pos;
    if (start_pass) begin
      pos_next = 5'd0;
    end else if (in_pass && !stall) begin
      pos_next = at_end ? 5'd0 : pos + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pos <= 5'd0;
      at_first <= 1'b1;
      at_pre <= 1'b0;
      at_end <= 1'b0;
    end else begin
      pos <= pos_next;
      at_first <= pos_next == 5'd0;
      at_pre <= pos_next >= 5'd1 && pos_next <= 5'd3;
      at_end <= pos_next == 5'(SLOT_CYCLES - 1);
    end
  end

  // Room for one more group, registered. A push lowers the free count and the reservation in the
  // same cycle and a pop only adds room, so a flag one cycle old is safe; groups issue 28 cycles
  // apart, so it never misses the previous group's own reservation.
  logic col_room;
  logic hist_room;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      col_room <= 1'b0;
      hist_room <= 1'b0;
    end else begin
      col_room <= {1'b0, col_free} >= col_reserved + RESERVE_BITS'(LANES);
      hist_room <= {1'b0, hist_free} >= hist_reserved + RESERVE_BITS'(LANES);
    end
  end

  always_comb begin
    egress_short = 1'b0;
    if (pass == 2'd3) begin
      egress_short = !col_room;
    end else if (hist_group) begin
      egress_short = !hist_room;
    end
  end

  assign stall = in_pass && at_first && cur_valid && egress_short;
  assign issue_tap = in_pass && cur_valid && (at_first ? !egress_short : !at_pre);
  assign issue_pre = in_pass && next_valid && at_pre;
  assign slot_end = in_pass && at_end;

  // successor of the next group in raster order
  logic [5:0] after_x;
  logic [5:0] after_y;
  logic       after_valid;

  always_comb begin
    after_x = next_x + 6'(LANES);
    after_y = next_y;
    after_valid = 1'b1;
    if (next_x + 6'(LANES) > last) begin
      after_x = first;
      after_y = next_y + 6'd1;
      after_valid = next_y != last;
    end
  end

  // tile phases
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= SETTLE;
      capture_start <= 1'b0;
      front_enable <= 1'b0;
      back_phase <= 1'b0;
      pass <= 2'd1;
      pass_start <= 1'b0;
      tail_count <= 2'd0;
      in_pass <= 1'b0;
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      pass_start <= 1'b0;
      case (state)
        SETTLE: begin
          if (quiet && !tail_pending && !capture_busy) begin
            capture_start <= 1'b1;
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          if (capture_done) begin
            state <= OFFER;
          end
        end

        OFFER: begin
          front_enable <= in_valid_q && block_enable && !change_pending && !front_start;
          if (front_start) begin
            state <= FRONT;
          end else if (change_pending && quiet) begin
            state <= SETTLE;
          end
        end

        FRONT: begin
          front_enable <= 1'b0;
          if (front_done) begin
            back_phase <= 1'b1;
            pass <= 2'd1;
            pass_start <= 1'b1;
            in_pass <= 1'b1;
            cur_valid <= 1'b0;
            next_valid <= 1'b1;
            state <= PASS;
          end
        end

        PASS: begin
          if (slot_end) begin
            cur_valid <= next_valid;
            next_valid <= next_valid && after_valid;
            if (!next_valid) begin
              in_pass <= 1'b0;
              state <= pass == 2'd3 ? TAIL : DRAIN;
            end
          end
        end

        DRAIN: begin
          if (res_done && res_done_pass == pass) begin
            pass <= pass + 2'd1;
            pass_start <= 1'b1;
            in_pass <= 1'b1;
            cur_valid <= 1'b0;
            next_valid <= 1'b1;
            state <= PASS;
          end
        end

        TAIL: begin
          tail_count <= tail_count + 2'd1;
          if (tail_count == 2'(TAIL_CYCLES - 1)) begin
            tail_count <= 2'd0;
            back_phase <= 1'b0;
            state <= change_pending ? SETTLE : OFFER;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // group coordinates
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cur_x <= 6'd0;
      next_x <= 6'd0;
      next_y <= 6'd0;
    end else if ((state == FRONT && front_done) || (state == DRAIN && res_done && res_done_pass == pass)) begin
      next_x <= pass_first(state == FRONT ? 2'd1 : pass + 2'd1);
      next_y <= pass_first(state == FRONT ? 2'd1 : pass + 2'd1);
    end else if (slot_end) begin
      cur_x <= next_x;
      next_x <= after_x;
      next_y <= after_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hist_group <= 1'b0;
    end else if (slot_end) begin
      hist_group <= pass == 2'd1 && next_y >= 6'(CENTRE_LO) && next_y <= 6'(CENTRE_HI) && next_x >= 6'(CENTRE_LO) && next_x <= 6'(CENTRE_HI);
    end
  end

  // Tap order within a group. The tap position is kept in registers and stepped, so the read command
  // needs no multiply by the step.
  logic [5:0] step;
  logic [5:0] tap_x;
  logic [5:0] tap_y;

  assign step = 6'd1 << shift;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tap_i <= 3'd0;
      tap_count <= 5'd0;
      tap_x <= 6'd0;
      tap_y <= 6'd0;
    end else if (slot_end) begin
      tap_i <= 3'd0;
      tap_count <= 5'd0;
      tap_x <= next_x - (step << 1);
      tap_y <= next_y - (step << 1);
    end else if (issue_tap) begin
      tap_count <= tap_count + 5'd1;
      if (tap_i == 3'd4) begin
        tap_i <= 3'd0;
        tap_x <= cur_x - (step << 1);
        tap_y <= tap_y + step;
      end else begin
        tap_i <= tap_i + 3'd1;
        tap_x <= tap_x + step;
      end
    end
  end

  // read command
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue_tap || issue_pre;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_prefilter <= 1'b0;
      rd_row <= 2'd0;
      rd_tap <= 5'd0;
      rd_last <= 1'b0;
      rd_x <= 6'd0;
      rd_y <= 6'd0;
      rd_moments <= 1'b0;
      rd_source_b <= 1'b0;
    end else if (issue_tap || issue_pre) begin
      rd_prefilter <= issue_pre;
      rd_row <= pos[1:0] - 2'd1;
      rd_tap <= tap_count;
      rd_last <= issue_tap && tap_count == 5'd24;
      rd_x <= issue_pre ? next_x - 6'd1 : tap_x;
      rd_y <= issue_pre ? next_y + 6'(pos[1:0]) - 6'd2 : tap_y;
      rd_moments <= issue_tap && hist_group && tap_count == 5'd12;
      rd_source_b <= pass == 2'd2;
    end
  end

  assign pass_index = pass;

  // Egress reservations. A push leaves the reservation in the same cycle as the FIFO's registered
  // free count drops, so their difference stays exact.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      col_reserved <= '0;
      hist_reserved <= '0;
    end else begin
      col_reserved <= col_reserved + ((issue_tap && at_first && pass == 2'd3) ? RESERVE_BITS'(LANES) : '0) - RESERVE_BITS'(col_push);
      hist_reserved <= hist_reserved + ((issue_tap && at_first && hist_group) ? RESERVE_BITS'(LANES) : '0) - RESERVE_BITS'(hist_push);
    end
  end

  // tile status for the ring node
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tail_pending <= 1'b0;
      tile_done <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      tile_done <= res_done && res_done_pass == 2'd3;
      if (res_done && res_done_pass == 2'd3) begin
        tail_pending <= 1'b0;
      end else if (state == DRAIN && res_done && res_done_pass == pass && pass == 2'd2) begin
        tail_pending <= 1'b1;
      end
      core_busy <= tile_active || tail_pending || (state == OFFER && front_enable);
    end
  end

endmodule
