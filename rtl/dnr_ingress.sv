// Pixel ingress. Beats land in a capture register straight from the pins; a skid register behind it
// keeps one more beat, so in_ready can be a register and still never lose a beat that was already
// in flight when the tile ended or front_enable fell. A tile begins only with a beat carrying the
// tile-start bit, and the raster counters then count its 1936 pixels out to the temporal unit.
module dnr_ingress
  import dnr_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  input  logic [671:0] in_data,
  output logic         in_ready,

  input  logic         front_enable,
  output logic         front_start,

  output logic         pix_valid,
  output logic [671:0] pix_data,
  output logic [5:0]   pix_x,
  output logic [5:0]   pix_y
);

  localparam int START_BIT = 665;

  // capture and skid registers
  logic         valid_sampled;
  logic         ready_sampled;
  logic         capture_held;
  logic [671:0] capture_data;
  logic         skid_valid;
  logic [671:0] skid_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_sampled <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      valid_sampled <= in_valid;
      ready_sampled <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      capture_data <= in_data;
    end
  end

  // head of the queue and what happens to it
  logic         capture_valid;
  logic         head_valid;
  logic [671:0] head_data;
  logic         receiving;
  logic         consume;
  logic         emit;
  logic         capture_moves;
  logic         skid_next;
  logic         held_next;
  logic [5:0]   next_x;
  logic [5:0]   next_y;
  logic         receiving_next;

  always_comb begin
    capture_valid = ready_sampled ? valid_sampled : capture_held;
    head_valid = skid_valid || capture_valid;
    head_data = skid_valid ? skid_data : capture_data;
    emit = head_valid && (receiving || (head_data[START_BIT] && front_enable));
    consume = emit || (head_valid && !receiving && !head_data[START_BIT]);

    if (skid_valid) begin
      capture_moves = capture_valid && consume;
      skid_next = capture_valid || !consume;
    end else begin
      capture_moves = capture_valid;
      skid_next = capture_valid && !consume;
    end
    held_next = capture_valid && !capture_moves;

    receiving_next = receiving;
    if (emit) begin
      receiving_next = !(next_x == 6'(TILE - 1) && next_y == 6'(TILE - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      capture_held <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      capture_held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && capture_moves && (skid_valid || !consume)) begin
      skid_data <= capture_data;
    end
  end

  // A beat may land in the capture register one cycle after any cycle with in_ready high, so ready
  // stays high only while the skid register and the possible capture leave room for it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (front_enable || receiving_next) && !(skid_next && (in_ready || held_next));
    end
  end

  // raster position and pixel register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      receiving <= 1'b0;
      next_x <= 6'd0;
      next_y <= 6'd0;
      pix_valid <= 1'b0;
      pix_x <= 6'd0;
      pix_y <= 6'd0;
      front_start <= 1'b0;
    end else begin
      receiving <= receiving_next;
      pix_valid <= emit;
      front_start <= emit && !receiving;
      if (emit) begin
        pix_x <= next_x;
        pix_y <= next_y;
        if (next_x == 6'(TILE - 1)) begin
          next_x <= 6'd0;
          next_y <= (next_y == 6'(TILE - 1)) ? 6'd0 : next_y + 6'd1;
        end else begin
          next_x <= next_x + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      pix_data <= head_data;
    end
  end

endmodule
