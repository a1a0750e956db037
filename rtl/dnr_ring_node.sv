// Register ring node. Packets of four bytes arrive on ring_clk, are stored
// whole, acted on when their hop count is zero and forwarded with the hop
// count updated. Two complete packets can be held, the one being sent and one
// waiting, and ring_tx sends a byte every cycle from its output register. The
// settings registers cross to the core through a snapshot that the core side
// copies by a four-phase handshake.
module dnr_ring_node (
  input  logic       ring_clk,
  input  logic       ring_side_rst_n,
  input  logic       ring_rx_valid,
  input  logic [7:0] ring_rx_data,
  input  logic       ring_rx_first,
  input  logic       ring_rx_last,
  output logic       ring_rx_ready,
  output logic       ring_tx_valid,
  output logic [7:0] ring_tx_data,
  output logic       ring_tx_first,
  output logic       ring_tx_last,
  input  logic       ring_tx_ready,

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
  output logic [9:0] normal_thr
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_SIGMA_L = 6'h01;
  localparam logic [5:0] ADDR_SIGMA_Z = 6'h02;
  localparam logic [5:0] ADDR_SIGMA_N = 6'h03;
  localparam logic [5:0] ADDR_DEPTH_TOL = 6'h04;
  localparam logic [5:0] ADDR_NORMAL_THR = 6'h05;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [5:0] ADDR_TILE_COUNT = 6'h09;

  localparam logic [15:0] BLOCK_ID = 16'hD7E1;

  // port sampling
  logic       rx_valid_sampled;
  logic [7:0] rx_data_sampled;
  logic       rx_first_sampled;
  logic       rx_last_sampled;
  logic       rx_ready_sampled;

  // framing
  logic       rx_byte;
  logic       receiving;
  logic [1:0] position;
  logic       packet_start;
  logic       packet_middle;
  logic       packet_complete;
  logic [7:0] rx_hop;
  logic [7:0] rx_command;
  logic [7:0] rx_data_low;
  logic       assembly_clk;

  // packet processing
  logic [1:0]  opcode;
  logic [5:0]  address;
  logic [15:0] write_data;
  logic        addressed;
  logic        acted;
  logic        register_write;
  logic        settings_write;
  logic [15:0] read_value;
  logic [7:0]  forward_hop;
  logic [7:0]  forward_command;
  logic [15:0] forward_data;
  logic [31:0] new_packet;

  // packet buffer
  logic [31:0] packet_slot [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  packet_count;
  logic [1:0]  count_after_pop;
  logic        buffer_clk;

  // transmit
  logic [31:0] tx_packet;
  logic        tx_available;
  logic        tx_load;
  logic        tx_release;
  logic [1:0]  byte_index;
  logic        transmit_clk;

  // registers and crossings
  logic [7:0]  ring_sigma_l;
  logic [7:0]  ring_sigma_z;
  logic [7:0]  ring_sigma_n;
  logic [9:0]  ring_depth_tol;
  logic [9:0]  ring_normal_thr;
  logic [15:0] tile_count;
  logic        change_flag;
  logic        register_clk;
  logic [7:0]  snapshot_sigma_l;
  logic [7:0]  snapshot_sigma_z;
  logic [7:0]  snapshot_sigma_n;
  logic [9:0]  snapshot_depth_tol;
  logic [9:0]  snapshot_normal_thr;
  logic        snapshot_clk;
  logic        snapshot_load;
  logic        settings_request;
  logic        settings_request_ring;
  logic        settings_ack;
  logic        tile_request;
  logic        tile_request_ring;
  logic        tile_ack;
  logic        tile_step;
  logic        core_busy_held;
  logic        core_busy_ring;

  // port sampling
  always_ff @(posedge ring_clk) begin
    rx_valid_sampled <= ring_rx_valid;
    rx_data_sampled <= ring_rx_data;
    rx_first_sampled <= ring_rx_first;
    rx_last_sampled <= ring_rx_last;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      rx_ready_sampled <= 1'b0;
    end
    else begin
      rx_ready_sampled <= ring_rx_ready;
    end
  end

  // framing
  assign rx_byte = rx_valid_sampled & rx_ready_sampled;
  assign packet_start = rx_byte & rx_first_sampled & !rx_last_sampled;
  assign packet_middle = rx_byte & !rx_first_sampled & receiving & !rx_last_sampled & (position != 2'd3);
  assign packet_complete = rx_byte & !rx_first_sampled & receiving & rx_last_sampled & (position == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      receiving <= 1'b0;
      position <= 2'd0;
    end
    else if (rx_byte) begin
      if (rx_first_sampled) begin
        receiving <= !rx_last_sampled;
        position <= 2'd1;
      end
      else if (packet_middle) begin
        position <= position + 2'd1;
      end
      else begin
        receiving <= 1'b0;
      end
    end
  end

  dnr_clock_gate u_assembly_gate (
    .clk         (ring_clk),
    .enable      (packet_start | packet_middle | !ring_side_rst_n),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (packet_start) begin
      rx_hop <= rx_data_sampled;
    end
    if (packet_middle && position == 2'd1) begin
      rx_command <= rx_data_sampled;
    end
    if (packet_middle && position == 2'd2) begin
      rx_data_low <= rx_data_sampled;
    end
  end

  // packet processing
  assign opcode = rx_command[7:6];
  assign address = rx_command[5:0];
  assign write_data = {rx_data_sampled, rx_data_low};
  assign addressed = rx_hop == 8'h00;
  assign acted = addressed & (opcode == OP_WRITE || opcode == OP_READ);
  assign register_write = packet_complete & addressed & (opcode == OP_WRITE);
  assign settings_write = register_write & (address >= ADDR_SIGMA_L) & (address <= ADDR_NORMAL_THR);

  always_comb begin
    case (address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_SIGMA_L: read_value = {8'd0, ring_sigma_l};
      ADDR_SIGMA_Z: read_value = {8'd0, ring_sigma_z};
      ADDR_SIGMA_N: read_value = {8'd0, ring_sigma_n};
      ADDR_DEPTH_TOL: read_value = {6'd0, ring_depth_tol};
      ADDR_NORMAL_THR: read_value = {6'd0, ring_normal_thr};
      ADDR_STATUS: read_value = {14'd0, change_flag, core_busy_ring};
      ADDR_TILE_COUNT: read_value = tile_count;
      default: read_value = 16'd0;
    endcase
  end

  always_comb begin
    forward_command = rx_command;
    forward_data = write_data;
    if (acted) begin
      forward_hop = 8'hFF;
      forward_command = {OP_RESPONSE, address};
    end
    else if (addressed || rx_hop == 8'hFF) begin
      forward_hop = rx_hop;
    end
    else begin
      forward_hop = rx_hop - 8'd1;
    end
    if (addressed && opcode == OP_READ) begin
      forward_data = read_value;
    end
  end

  assign new_packet = {forward_data, forward_command, forward_hop};

  // packet buffer
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      packet_count <= 2'd0;
    end
    else begin
      if (packet_complete) begin
        write_slot <= !write_slot;
      end
      if (tx_release) begin
        read_slot <= !read_slot;
      end
      packet_count <= count_after_pop + {1'b0, packet_complete};
    end
  end

  dnr_clock_gate u_buffer_gate (
    .clk         (ring_clk),
    .enable      (packet_complete | !ring_side_rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (packet_complete) begin
      packet_slot[write_slot] <= new_packet;
    end
  end

  // transmit
  // A packet that completes while the buffer is empty goes to the output
  // register at once, without waiting a cycle in its slot.
  assign tx_packet = (packet_count == 2'd0) ? new_packet : packet_slot[read_slot];
  assign tx_available = (packet_count != 2'd0) | packet_complete;
  assign tx_load = tx_available & (!ring_tx_valid | ring_tx_ready);
  assign tx_release = tx_load & (byte_index == 2'd3);
  assign count_after_pop = packet_count - {1'b0, tx_release};

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      byte_index <= 2'd0;
      ring_tx_valid <= 1'b0;
      ring_rx_ready <= 1'b0;
    end
    else begin
      if (tx_load) begin
        byte_index <= byte_index + 2'd1;
      end
      ring_tx_valid <= tx_available | (ring_tx_valid & !ring_tx_ready);
      // Ready follows the stored count a cycle late and so never sees
      // ring_tx_ready. That is safe because packets complete at least four
      // cycles apart.
      ring_rx_ready <= packet_count != 2'd2;
    end
  end

  dnr_clock_gate u_transmit_gate (
    .clk         (ring_clk),
    .enable      (tx_load | !ring_side_rst_n),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  // As in the egress FIFOs, only the gate holds the output register.
  always_ff @(posedge transmit_clk) begin
    if (!ring_side_rst_n) begin
      ring_tx_data <= 8'd0;
      ring_tx_first <= 1'b0;
      ring_tx_last <= 1'b0;
    end
    else begin
      ring_tx_data <= tx_packet[8*byte_index +: 8];
      ring_tx_first <= byte_index == 2'd0;
      ring_tx_last <= byte_index == 2'd3;
    end
  end

  // register file
  assign tile_step = ring_side_rst_n & tile_request_ring & !tile_ack;

  dnr_clock_gate u_register_gate (
    .clk         (ring_clk),
    .enable      (settings_write | tile_step | !ring_side_rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!ring_side_rst_n) begin
      ring_sigma_l <= 8'd64;
      ring_sigma_z <= 8'd16;
      ring_sigma_n <= 8'd128;
      ring_depth_tol <= 10'd102;
      ring_normal_thr <= 10'd922;
      tile_count <= 16'd0;
    end
    else begin
      if (settings_write && address == ADDR_SIGMA_L) begin
        ring_sigma_l <= write_data[7:0];
      end
      if (settings_write && address == ADDR_SIGMA_Z) begin
        ring_sigma_z <= write_data[7:0];
      end
      if (settings_write && address == ADDR_SIGMA_N) begin
        ring_sigma_n <= write_data[7:0];
      end
      if (settings_write && address == ADDR_DEPTH_TOL) begin
        ring_depth_tol <= write_data[9:0];
      end
      if (settings_write && address == ADDR_NORMAL_THR) begin
        ring_normal_thr <= write_data[9:0];
      end
      if (tile_step) begin
        tile_count <= tile_count + 16'd1;
      end
    end
  end

  // A write in the cycle of a snapshot keeps the flag set, so the core
  // captures again.
  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      change_flag <= 1'b1;
    end
    else if (settings_write) begin
      change_flag <= 1'b1;
    end
    else if (snapshot_load) begin
      change_flag <= 1'b0;
    end
  end

  // settings handshake, ring side
  dnr_sync u_settings_request_sync (
    .clk      (ring_clk),
    .async_in (settings_request),
    .sync_out (settings_request_ring)
  );

  assign snapshot_load = ring_side_rst_n & settings_request_ring & !settings_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      settings_ack <= 1'b0;
    end
    else begin
      settings_ack <= settings_request_ring;
    end
  end

  dnr_clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_load | !ring_side_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // No reset, so a ring reset never changes a snapshot that the core may
  // still be copying.
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_load) begin
      snapshot_sigma_l <= ring_sigma_l;
      snapshot_sigma_z <= ring_sigma_z;
      snapshot_sigma_n <= ring_sigma_n;
      snapshot_depth_tol <= ring_depth_tol;
      snapshot_normal_thr <= ring_normal_thr;
    end
  end

  // tile events and busy, ring side
  dnr_sync u_tile_request_sync (
    .clk      (ring_clk),
    .async_in (tile_request),
    .sync_out (tile_request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      tile_ack <= 1'b0;
    end
    else begin
      tile_ack <= tile_request_ring;
    end
  end

  dnr_sync u_busy_sync (
    .clk      (ring_clk),
    .async_in (core_busy_held),
    .sync_out (core_busy_ring)
  );

  // core side
  dnr_ring_sync_core u_core (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .capture_start       (capture_start),
    .core_busy           (core_busy),
    .tile_done           (tile_done),
    .change_pending      (change_pending),
    .capture_busy        (capture_busy),
    .capture_done        (capture_done),
    .sigma_l             (sigma_l),
    .sigma_z             (sigma_z),
    .sigma_n             (sigma_n),
    .depth_tol           (depth_tol),
    .normal_thr          (normal_thr),
    .settings_ack        (settings_ack),
    .tile_ack            (tile_ack),
    .change_flag         (change_flag),
    .snapshot_sigma_l    (snapshot_sigma_l),
    .snapshot_sigma_z    (snapshot_sigma_z),
    .snapshot_sigma_n    (snapshot_sigma_n),
    .snapshot_depth_tol  (snapshot_depth_tol),
    .snapshot_normal_thr (snapshot_normal_thr),
    .settings_request    (settings_request),
    .tile_request        (tile_request),
    .core_busy_held      (core_busy_held)
  );

  // off while the reset is low or still unknown in a four-state start
  packet_overflow: assert property (@(posedge ring_clk) disable iff (ring_side_rst_n !== 1'b1) !(packet_complete && count_after_pop == 2'd2))
    else $error("ring packet buffer overflow");

endmodule
