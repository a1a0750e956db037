// Core side of the ring node. It runs the settings capture as the requesting
// end of a four-phase handshake, copying the ring side's snapshot into the
// settings registers when the acknowledge arrives, and sends each finished
// tile to the ring side as a four-phase event with one more event pending.
module dnr_ring_sync_core (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  input  logic       capture_start,
  input  logic       core_busy,
  input  logic       tile_done,
  output logic       change_pending,
  output logic       capture_busy,
  output logic       capture_done,
  output logic [7:0] sigma_l,
  output logic [7:0] sigma_z,
  output logic [7:0] sigma_n,
  output logic [9:0] depth_tol,
  output logic [9:0] normal_thr,

  input  logic       settings_ack,
  input  logic       tile_ack,
  input  logic       change_flag,
  input  logic [7:0] snapshot_sigma_l,
  input  logic [7:0] snapshot_sigma_z,
  input  logic [7:0] snapshot_sigma_n,
  input  logic [9:0] snapshot_depth_tol,
  input  logic [9:0] snapshot_normal_thr,
  output logic       settings_request,
  output logic       tile_request,
  output logic       core_busy_held
);

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_WAIT,
    CAPTURE_REQUEST,
    CAPTURE_RELEASE
  } capture_state_t;

  capture_state_t capture_state;
  logic           settings_ack_core;
  logic           tile_ack_core;
  logic           copy;
  logic           settings_clk;
  logic           tile_pending;
  logic           tile_start;

  // ring side to core
  dnr_sync u_settings_ack_sync (
    .clk      (clk),
    .async_in (settings_ack),
    .sync_out (settings_ack_core)
  );

  dnr_sync u_tile_ack_sync (
    .clk      (clk),
    .async_in (tile_ack),
    .sync_out (tile_ack_core)
  );

  dnr_sync u_change_sync (
    .clk      (clk),
    .async_in (change_flag),
    .sync_out (change_pending)
  );

  // settings capture
  assign copy = (capture_state == CAPTURE_REQUEST) & settings_ack_core;
  assign capture_busy = capture_state != CAPTURE_IDLE;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_state <= CAPTURE_IDLE;
      settings_request <= 1'b0;
      capture_done <= 1'b0;
    end
    else begin
      capture_done <= copy;
      case (capture_state)
        CAPTURE_IDLE: begin
          if (capture_start && settings_ack_core) begin
            capture_state <= CAPTURE_WAIT;
          end
          else if (capture_start) begin
            capture_state <= CAPTURE_REQUEST;
            settings_request <= 1'b1;
          end
        end
        CAPTURE_WAIT: begin
          if (!settings_ack_core) begin
            capture_state <= CAPTURE_REQUEST;
            settings_request <= 1'b1;
          end
        end
        CAPTURE_REQUEST: begin
          if (settings_ack_core) begin
            capture_state <= CAPTURE_RELEASE;
            settings_request <= 1'b0;
          end
        end
        CAPTURE_RELEASE: begin
          if (!settings_ack_core) begin
            capture_state <= CAPTURE_IDLE;
          end
        end
      endcase
    end
  end

  // settings registers
  dnr_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (copy | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // The snapshot is held steady while the acknowledge is high, so it is
  // copied here without a synchronizer of its own.
  always_ff @(posedge settings_clk) begin
    if (!core_rst_n) begin
      sigma_l <= 8'd64;
      sigma_z <= 8'd16;
      sigma_n <= 8'd128;
      depth_tol <= 10'd102;
      normal_thr <= 10'd922;
    end
    else if (copy) begin
      sigma_l <= snapshot_sigma_l;
      sigma_z <= snapshot_sigma_z;
      sigma_n <= snapshot_sigma_n;
      depth_tol <= snapshot_depth_tol;
      normal_thr <= snapshot_normal_thr;
    end
  end

  // tile-done events
  assign tile_start = !tile_request & !tile_ack_core & (tile_pending | tile_done);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tile_request <= 1'b0;
      tile_pending <= 1'b0;
    end
    else begin
      if (tile_start) begin
        tile_request <= 1'b1;
      end
      else if (tile_request && tile_ack_core) begin
        tile_request <= 1'b0;
      end
      if (tile_start) begin
        tile_pending <= tile_pending & tile_done;
      end
      else begin
        tile_pending <= tile_pending | tile_done;
      end
    end
  end

  // busy level for STATUS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_busy_held <= 1'b0;
    end
    else begin
      core_busy_held <= core_busy;
    end
  end

endmodule
