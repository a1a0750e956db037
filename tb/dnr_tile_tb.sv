// dnr_tile testbench, checked against the reference model's tiles in tests/cases
module dnr_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dnr_pkg::*;

  localparam int PIXELS = 1936;
  localparam int BEATS = 256;
  localparam int SLOTS = 12;
  localparam int SETTINGS = 5;
  localparam int START_BIT = 665;
  localparam int ENTERED_BEATS = 100;
  localparam int TILE_LIMIT = 80000 / LANES + 4000;
  localparam real RING_PERIOD = 10.0;
  localparam logic [15:0] BLOCK_ID = 16'hD7E1;

  // ready patterns of the sinks
  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_COIN = 2;
  localparam int READY_LONG = 3;
  localparam int READY_BURST = 4;

  // ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [671:0] in_data = '0;
  logic         in_ready;
  logic         col_valid;
  logic [63:0]  col_data;
  logic         col_first;
  logic         col_ready = 1'b0;
  logic         hist_valid;
  logic [95:0]  hist_data;
  logic         hist_first;
  logic         hist_ready = 1'b0;
  logic         ring_rx_valid = 1'b0;
  logic [7:0]   ring_rx_data = '0;
  logic         ring_rx_first = 1'b0;
  logic         ring_rx_last = 1'b0;
  logic         ring_rx_ready;
  logic         ring_tx_valid;
  logic [7:0]   ring_tx_data;
  logic         ring_tx_first;
  logic         ring_tx_last;
  logic         ring_tx_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dnr_tile dut (.*);

  // run options
  string test = "workload";
  int unsigned seed = 1;
  real clk_period = 0.943;
  real ring_phase = 0.0;
  real clk_first_rise = 0.0;
  real ring_first_rise = 0.0;
  real core_reset_min;
  real ring_reset_min = 5.0 * RING_PERIOD;

  // results
  int failures = 0;
  int checks_done[string];
  string required [$];
  longint watchdog_cycles = 400000;
  int col_rule_checks = 0;
  int hist_rule_checks = 0;
  int core_quiet_checks = 0;
  int ring_quiet_checks = 0;
  int ring_ready_checks = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
    if (failures == 200) begin
      $display("BENCH FAIL: stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // a port rule broken again and again is reported once and counted
  int rule_breaks[string];

  function automatic void rule_fail(input string rule, input string text);
    if (rule_breaks.exists(rule)) begin
      rule_breaks[rule]++;
    end else begin
      rule_breaks[rule] = 1;
      fail(text);
    end
  endfunction

  function automatic void note_check(input string name);
    if (checks_done.exists(name)) begin
      checks_done[name]++;
    end else begin
      checks_done[name] = 1;
    end
  endfunction

  // clocks, with the first rising edges known beforehand so resets can be placed between edges
  task automatic run_clocks();
    real high_time;
    real low_time;
    high_time = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    low_time = clk_period - high_time;
    clk_first_rise = low_time;
    ring_first_rise = ring_phase;
    fork
      begin
        #(low_time);
        forever begin
          clk = 1'b1;
          #(high_time);
          clk = 1'b0;
          #(low_time);
        end
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  // tile data, one slot per case name
  string       slot_name [SLOTS];
  logic [15:0] slot_cfg [SLOTS * SETTINGS];
  logic [671:0] slot_pixels [SLOTS * PIXELS];
  logic [63:0] col_expect [SLOTS * BEATS];
  logic [95:0] hist_expect [SLOTS * BEATS];
  int          slots_used = 0;

  // all ones never occurs in these files, so it marks entries that a missing or short file left unread
  function automatic void unread(input string path);
    rule_fail(path, $sformatf("%s is missing or short", path));
    $finish;
  endfunction

  function automatic int tile(input string name);
    int slot;
    string base;
    for (int i = 0; i < slots_used; i++) begin
      if (slot_name[i] == name) begin
        return i;
      end
    end
    slot = slots_used;
    if (slot == SLOTS) begin
      fail("too many distinct tiles in one run");
      $finish;
    end
    base = {"tests/cases/", name};
    for (int i = 0; i < PIXELS; i++) begin
      slot_pixels[slot * PIXELS + i] = '1;
    end
    for (int i = 0; i < BEATS; i++) begin
      col_expect[slot * BEATS + i] = '1;
      hist_expect[slot * BEATS + i] = '1;
    end
    for (int i = 0; i < SETTINGS; i++) begin
      slot_cfg[slot * SETTINGS + i] = '1;
    end
    $readmemh({base, ".in.hex"}, slot_pixels, slot * PIXELS, slot * PIXELS + PIXELS - 1);
    $readmemh({base, ".col.hex"}, col_expect, slot * BEATS, slot * BEATS + BEATS - 1);
    $readmemh({base, ".hist.hex"}, hist_expect, slot * BEATS, slot * BEATS + BEATS - 1);
    $readmemh({base, ".cfg.hex"}, slot_cfg, slot * SETTINGS, slot * SETTINGS + SETTINGS - 1);

    // every tile starts with the start bit and carries it once
    for (int i = 0; i < PIXELS; i++) begin
      if (slot_pixels[slot * PIXELS + i][START_BIT] != (i == 0)) begin
        unread({base, ".in.hex"});
      end
    end
    for (int i = 0; i < BEATS; i++) begin
      if (&col_expect[slot * BEATS + i]) begin
        unread({base, ".col.hex"});
      end
      if (&hist_expect[slot * BEATS + i]) begin
        unread({base, ".hist.hex"});
      end
    end
    for (int i = 0; i < SETTINGS; i++) begin
      if (&slot_cfg[slot * SETTINGS + i]) begin
        unread({base, ".cfg.hex"});
      end
    end
    slot_name[slot] = name;
    slots_used++;
    return slot;
  endfunction

  // core domain

  // both pins are low from time zero, so the first edge is edge 0 of the first reset
  longint core_edge = 0;
  longint core_fall = 1;
  longint core_rise = -1;
  real    core_fall_time = 0.0;
  bit     core_pin = 1'b0;
  bit     core_armed = 1'b0;

  // ingress source
  int     in_queue [$];
  int     in_current = -1;
  int     in_index = 0;
  int     in_gap_percent = 0;
  bit     in_junk = 1'b0;
  bit     in_pause = 1'b0;

  // beats from the tail of each tile sent ahead of it, then one bubble before its start beat
  int     in_lead = 0;
  int     in_lead_left = 0;
  bit     in_bubble_due = 1'b0;

  // tiles in flight at the egress ports
  int     col_queue [$];
  int     hist_queue [$];
  int     tile_slot [$];
  int     col_number = -1;
  int     hist_number = -1;
  int     col_slot = -1;
  int     hist_slot = -1;
  int     col_mismatches = 0;
  int     hist_mismatches = 0;
  int     col_beat = 0;
  int     hist_beat = 0;
  int     col_tiles = 0;
  int     hist_tiles = 0;
  int     tiles_started = 0;
  int     tiles_queued = 0;
  int     tiles_entered = 0;
  int     tiles_aborted = 0;
  int     hist_beats_checked = 0;
  longint start_edge [$];
  real    start_time [$];
  longint col_last_edge = 0;
  longint col_first_offer_edge = -1;

  // tile ends for TILE_COUNT, with the ambiguity that resets leave
  real    tile_end_time [$];
  int     count_low = 0;
  int     count_high = 0;

  // output stream rules
  bit     col_refused = 1'b0;
  bit     hist_refused = 1'b0;
  logic [64:0] col_held;
  logic [96:0] hist_held;
  logic [64:0] col_last;
  logic [96:0] hist_last;
  bit          in_stall_reported = 1'b0;

  // longest run of cycles with a beat offered and refused, per output
  int     col_wait = 0;
  int     hist_wait = 0;
  int     col_wait_longest = 0;
  int     hist_wait_longest = 0;

  function automatic bit core_in_reset();
    // from edge 2 after the pin is sampled low until the domain has left reset
    if (!core_pin) begin
      return core_edge >= core_fall + 3;
    end
    return core_rise > core_fall && core_edge <= core_rise + 2;
  endfunction

  // up to edge 2 the outputs still follow the rules; the reset values may differ from the last beat
  function automatic bit core_settling();
    if (!core_pin) begin
      return core_edge >= core_fall + 3;
    end
    return core_rise > core_fall && core_edge <= core_rise + 3;
  endfunction

  function automatic string beat_name(input int number, input int beat);
    return $sformatf("tile %0d (%s) beat %0d (x %0d, y %0d)", number, slot_name[tile_slot[number]], beat,
                     14 + beat % 16, 14 + beat / 16);
  endfunction

  // the first mismatch of a tile is printed in full, the rest are counted at its end
  function automatic void mismatch(inout int count, input string text);
    count++;
    if (count == 1) begin
      fail(text);
    end
  endfunction

  function automatic void tile_summary(input string stream, input int number, input int count);
    if (count > 1) begin
      fail($sformatf("%s of tile %0d (%s): %0d of %0d beats differ from the model", stream, number,
                     slot_name[tile_slot[number]], count, BEATS));
    end
  endfunction

  task automatic check_col_beat();
    logic [63:0] expected;
    if (col_number < 0) begin
      if (col_queue.size() == 0) begin
        fail($sformatf("colour beat %h with no tile in flight", col_data));
        return;
      end
      col_number = col_queue.pop_front();
      col_slot = tile_slot[col_number];
      col_beat = 0;
      col_mismatches = 0;
    end
    expected = col_expect[col_slot * BEATS + col_beat];
    if (col_data !== expected) begin
      mismatch(col_mismatches, $sformatf("colour %s: got %h, model %h", beat_name(col_number, col_beat), col_data,
                                         expected));
    end
    if (col_first !== (col_beat == 0)) begin
      mismatch(col_mismatches, $sformatf("colour %s: col_first %b", beat_name(col_number, col_beat), col_first));
    end
    note_check("colour beat");
    col_beat++;
    if (col_beat == BEATS) begin
      tile_summary("colour", col_number, col_mismatches);
      col_number = -1;
      col_slot = -1;
      col_tiles++;
      col_last_edge = core_edge;
      tile_end_time.push_back($realtime);
      count_low++;
      count_high++;
      note_check("colour tile");
    end
  endtask

  task automatic check_hist_beat();
    logic [95:0] expected;
    if (hist_number < 0) begin
      if (hist_queue.size() == 0) begin
        fail($sformatf("history beat %h with no tile in flight", hist_data));
        return;
      end
      hist_number = hist_queue.pop_front();
      hist_slot = tile_slot[hist_number];
      hist_beat = 0;
      hist_mismatches = 0;
    end
    expected = hist_expect[hist_slot * BEATS + hist_beat];
    if (hist_data !== expected) begin
      mismatch(hist_mismatches, $sformatf("history %s: got %h, model %h", beat_name(hist_number, hist_beat),
                                          hist_data, expected));
    end
    if (hist_first !== (hist_beat == 0)) begin
      mismatch(hist_mismatches, $sformatf("history %s: hist_first %b", beat_name(hist_number, hist_beat),
                                          hist_first));
    end
    note_check("history beat");
    hist_beats_checked++;
    hist_beat++;
    if (hist_beat == BEATS) begin
      tile_summary("history", hist_number, hist_mismatches);
      hist_number = -1;
      hist_slot = -1;
      hist_tiles++;
      note_check("history tile");
    end
  endtask

  // a refused beat stays offered, unchanged, and data holds while valid is low
  task automatic check_col_rules();
    logic [64:0] now;
    now = {col_first, col_data};
    if (col_refused && (!col_valid || now !== col_held)) begin
      rule_fail("col refused", $sformatf("col beat %h refused, then valid %b with %h", col_held, col_valid, now));
    end
    if (!col_valid && now !== col_last) begin
      rule_fail("col hold", "col_data or col_first changed while col_valid is low");
    end
    col_refused = col_valid && !col_ready;
    col_held = now;
    col_rule_checks++;
  endtask

  task automatic check_hist_rules();
    logic [96:0] now;
    now = {hist_first, hist_data};
    if (hist_refused && (!hist_valid || now !== hist_held)) begin
      rule_fail("hist refused", $sformatf("hist beat %h refused, then valid %b with %h", hist_held, hist_valid,
                                          now));
    end
    if (!hist_valid && now !== hist_last) begin
      rule_fail("hist hold", "hist_data or hist_first changed while hist_valid is low");
    end
    hist_refused = hist_valid && !hist_ready;
    hist_held = now;
    hist_rule_checks++;
  endtask

  task automatic flush_core();
    if (col_slot >= 0 || col_queue.size() > 0 || hist_slot >= 0 || hist_queue.size() > 0) begin
      tiles_aborted++;
    end
    col_queue.delete();
    hist_queue.delete();
    col_slot = -1;
    hist_slot = -1;
    col_number = -1;
    hist_number = -1;
    col_refused = 1'b0;
    hist_refused = 1'b0;
  endtask

  always @(posedge clk) begin
    core_edge++;

    // reset pin as the domain samples it
    if (!rst_n && core_pin) begin
      core_fall = core_edge;
      core_fall_time = $realtime;
    end
    if (rst_n && !core_pin) begin
      core_rise = core_edge;
    end
    core_pin = rst_n;
    if (!core_pin && core_edge >= core_fall + 3) begin
      core_armed = 1'b1;
    end

    if (core_armed) begin
      // nothing moves in reset
      if (core_in_reset()) begin
        if (in_ready) begin
          fail("in_ready high while the core is in reset");
        end
        if (col_valid) begin
          fail("col_valid high while the core is in reset");
        end
        if (hist_valid) begin
          fail("hist_valid high while the core is in reset");
        end
        core_quiet_checks++;
      end

      // stream rules
      if (!core_settling()) begin
        check_col_rules();
        check_hist_rules();
      end else begin
        col_refused = 1'b0;
        hist_refused = 1'b0;
      end
      col_wait = col_valid && !col_ready ? col_wait + 1 : 0;
      hist_wait = hist_valid && !hist_ready ? hist_wait + 1 : 0;
      col_wait_longest = col_wait > col_wait_longest ? col_wait : col_wait_longest;
      hist_wait_longest = hist_wait > hist_wait_longest ? hist_wait : hist_wait_longest;

      // once the core works on a tile it takes a beat in every cycle that one is offered
      if (in_valid && !in_ready && in_current >= 0 && in_index >= ENTERED_BEATS && !core_settling() &&
          !in_stall_reported && start_edge.size() > 0 && core_fall < start_edge[start_edge.size() - 1]) begin
        fail($sformatf("ingress stalled at beat %0d of %s", in_index, slot_name[in_current]));
        in_stall_reported = 1'b1;
      end

      // ingress
      if (in_valid && in_ready && in_lead_left > 0) begin
        in_lead_left--;
        in_bubble_due = in_lead_left == 0;
      end else if (in_valid && in_ready) begin
        if (in_data[START_BIT] && in_current >= 0 && in_index == 0) begin
          col_queue.push_back(tile_slot.size());
          hist_queue.push_back(tile_slot.size());
          tile_slot.push_back(in_current);
          start_edge.push_back(core_edge);
          start_time.push_back($realtime);
          tiles_started++;
          in_stall_reported = 1'b0;
        end
        if (in_current >= 0) begin
          in_index++;
          // the skid buffer takes a tile's first beats early; from beat 100 on the core is working on it
          if (in_index == ENTERED_BEATS) begin
            tiles_entered++;
            if (!settings_match(in_current)) begin
              fail($sformatf("bench sequence: %s entered the core without its settings in the ring registers",
                             slot_name[in_current]));
            end
          end
          if (in_index == PIXELS) begin
            in_current = -1;
          end
        end
      end

      // egress
      if (col_valid && col_first_offer_edge < 0) begin
        col_first_offer_edge = core_edge;
      end
      if (col_valid && col_ready) begin
        check_col_beat();
      end
      if (hist_valid && hist_ready) begin
        check_hist_beat();
      end

      // edge 2 of a reset empties the core
      if (!core_pin && core_edge == core_fall + 2) begin
        flush_core();
        core_reset_counts();
      end
    end
    col_last = {col_first, col_data};
    hist_last = {hist_first, hist_data};
  end

  // ingress driver: tiles from in_queue back to back, bubbles at in_gap_percent; a refused beat
  // stays offered because the source may drop in_valid only after a transfer
  bit in_offer = 1'b0;
  logic in_ready_sampled = 1'b0;
  always @(posedge clk) begin
    in_ready_sampled <= in_ready;
  end

  always @(negedge clk) begin
    if (in_current < 0 && in_queue.size() > 0 && !in_pause) begin
      in_current = in_queue.pop_front();
      in_index = 0;
      in_lead_left = in_lead;
    end
    if (in_current >= 0 && !(in_valid && !in_ready_sampled)) begin
      in_offer = in_gap_percent == 0 || $urandom_range(99) >= in_gap_percent;
      if (in_bubble_due) begin
        in_offer = 1'b0;
        in_bubble_due = 1'b0;
      end
    end else if (in_current < 0) begin
      in_offer = 1'b0;
    end
    in_valid <= in_offer && in_current >= 0;
    if (in_offer && in_current >= 0 && in_lead_left > 0) begin
      in_data <= slot_pixels[in_current * PIXELS + PIXELS - in_lead_left];
    end else if (in_offer && in_current >= 0) begin
      in_data <= slot_pixels[in_current * PIXELS + in_index];
    end else if (in_junk) begin
      // data is free while valid is low, so the block must ignore it
      for (int i = 0; i < 21; i++) begin
        in_data[32 * i +: 32] <= $urandom;
      end
    end
  end


  // sink ready patterns
  int col_mode = READY_ON;
  int hist_mode = READY_ON;
  int col_timer = 0;
  int hist_timer = 0;
  logic col_level = 1'b1;
  logic hist_level = 1'b1;

  // The timer and level are passed by reference. As inout arguments the simulator kept the timer
  // in a temporary that did not survive between calls, so the long patterns never held ready low.
  task automatic step_ready(input int mode, ref int timer, ref logic level);
    case (mode)
      READY_ON: level = 1'b1;
      READY_OFF: level = 1'b0;
      READY_COIN: level = 1'($urandom_range(1));
      READY_LONG, READY_BURST: begin
        if (timer > 0) begin
          timer--;
        end else begin
          level = !level;
          if (mode == READY_LONG) begin
            timer = level ? $urandom_range(120, 1) : $urandom_range(2500, 200);
          end else begin
            timer = $urandom_range(20, 1);
          end
        end
      end
      default: level = 1'b1;
    endcase
  endtask

  always @(negedge clk) begin
    step_ready(col_mode, col_timer, col_level);
    step_ready(hist_mode, hist_timer, hist_level);
    col_ready <= col_level;
    hist_ready <= hist_level;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // waits for both streams to finish a number of tiles
  task automatic wait_tiles(input int count, input int limit);
    int waited = 0;
    while (col_tiles < count || hist_tiles < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout: %0d colour and %0d history tiles of %0d after %0d cycles",
                       col_tiles, hist_tiles, count, limit));
        return;
      end
    end
  endtask

  // ring domain

  longint ring_edge = 0;
  longint ring_fall = 1;
  longint ring_rise = -1;
  real    ring_fall_time = 0.0;
  bit     ring_pin = 1'b0;
  bit     ring_armed = 1'b0;

  // host side: beats {tag, first, last, data}
  logic [7:0] host_data [$];
  bit         host_first [$];
  bit         host_last [$];
  int         host_tag [$];
  int         host_wiggle = 0;
  longint     ring_take_edge = -1;
  int         next_tag = 0;
  bit         host_valid_driven = 1'b0;

  // node model
  int         rx_count = 0;
  logic [7:0] rx_bytes [4];
  logic [15:0] regs [6];
  int         dropped_packets = 0;

  // complete packets, in order: bytes still to load into the ring_tx register, and held until byte 2 leaves
  logic [31:0] tx_expect [$];
  logic [15:0] tx_mask [$];
  int          tx_tag [$];
  longint      tx_complete_edge [$];
  int          tx_load = 0;
  longint      held_edge [$];
  int          held_before = 0;

  // the ring_tx output register as the specification defines it
  bit          out_valid = 1'b0;
  logic [9:0]  out_beat;
  logic [7:0]  out_mask;
  int          out_tag;
  int          out_index;
  bit          tx_timing_reported = 1'b0;
  bit          ready_reported = 1'b0;
  logic [9:0]  tx_last_seen;
  bit          reply_done [int];
  logic [15:0] reply_data [int];
  int          packets_forwarded = 0;

  function automatic bit ring_in_reset();
    if (!ring_pin) begin
      return ring_edge >= ring_fall + 3;
    end
    return ring_rise > ring_fall && ring_edge <= ring_rise + 2;
  endfunction

  function automatic void reset_registers();
    regs[0] = BLOCK_ID;
    regs[1] = 16'd64;
    regs[2] = 16'd16;
    regs[3] = 16'd128;
    regs[4] = 16'd102;
    regs[5] = 16'd922;
  endfunction

  function automatic logic [15:0] writable_mask(input logic [5:0] address);
    case (address)
      6'h01, 6'h02, 6'h03: return 16'h00FF;
      6'h04, 6'h05: return 16'h03FF;
      default: return 16'h0000;
    endcase
  endfunction

  // a complete packet as the node handles it
  task automatic ring_packet_in(input int tag);
    logic [7:0]  hop;
    logic [1:0]  opcode;
    logic [5:0]  address;
    logic [15:0] data;
    logic [15:0] mask;
    logic [31:0] reply;
    hop = rx_bytes[0];
    opcode = rx_bytes[1][7:6];
    address = rx_bytes[1][5:0];
    data = {rx_bytes[3], rx_bytes[2]};
    mask = 16'hFFFF;
    reply = {rx_bytes[3], rx_bytes[2], rx_bytes[1], rx_bytes[0]};
    if (hop == 8'h00 && opcode == 2'd0) begin
      reply[7:0] = 8'hFF;
      reply[15:14] = 2'd2;
      if (writable_mask(address) != 0) begin
        regs[int'(address)] = data & writable_mask(address);
      end
    end else if (hop == 8'h00 && opcode == 2'd1) begin
      reply[7:0] = 8'hFF;
      reply[15:14] = 2'd2;
      case (address)
        6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05: reply[31:16] = regs[int'(address)];
        6'h08: begin
          reply[31:16] = 16'h0000;
          mask = 16'hFFFC;
        end
        6'h09: begin
          reply[31:16] = 16'h0000;
          mask = 16'h0000;
        end
        default: reply[31:16] = 16'h0000;
      endcase
    end else if (hop != 8'h00 && hop != 8'hFF) begin
      reply[7:0] = hop - 8'd1;
    end
    tx_expect.push_back(reply);
    tx_mask.push_back(mask);
    tx_tag.push_back(tag);
    tx_complete_edge.push_back(ring_edge);
    held_edge.push_back(ring_edge + 2);
    note_check("ring packet in");
  endtask

  task automatic ring_byte_in(input logic [7:0] data, input bit first, input bit last, input int tag);
    if (first) begin
      rx_bytes[0] = data;
      rx_count = 1;
      if (last) begin
        rx_count = 0;
        dropped_packets++;
      end
    end else if (rx_count == 0) begin
      return;
    end else begin
      rx_bytes[rx_count] = data;
      rx_count++;
      if (last) begin
        if (rx_count == 4) begin
          ring_packet_in(tag);
        end else begin
          dropped_packets++;
        end
        rx_count = 0;
      end else if (rx_count == 4) begin
        dropped_packets++;
        rx_count = 0;
      end
    end
  endtask

  // packets held in this cycle: from two cycles after completion up to the cycle whose edge takes byte 2
  function automatic int held_packets();
    int held = 0;
    foreach (held_edge[i]) begin
      if (held_edge[i] <= ring_edge) begin
        held++;
      end
    end
    return held;
  endfunction

  task automatic check_ring_tx();
    logic [9:0] now;
    bit         taken;
    now = {ring_tx_first, ring_tx_last, ring_tx_data};

    // what the port shows against the model's output register
    if (ring_tx_valid !== out_valid) begin
      if (!tx_timing_reported) begin
        fail($sformatf("ring_tx_valid %b at ring edge %0d, expected %b", ring_tx_valid, ring_edge, out_valid));
      end
      tx_timing_reported = 1'b1;
    end else if (out_valid) begin
      if (((now ^ out_beat) & {2'b11, out_mask}) != 0) begin
        fail($sformatf("ring_tx byte %0d of packet %0d: first %b last %b data %h, expected %b %b %h", out_index,
                       out_tag, ring_tx_first, ring_tx_last, ring_tx_data, out_beat[9], out_beat[8], out_beat[7:0]));
      end
      note_check("ring byte out");
    end else if (now !== tx_last_seen) begin
      rule_fail("ring hold", "ring_tx data or markers changed while ring_tx_valid is low");
    end
    if (ring_tx_valid === out_valid) begin
      tx_timing_reported = 1'b0;
    end

    // the model's register at this edge
    taken = out_valid && ring_tx_ready;
    if (taken) begin
      if (out_index == 2) begin
        reply_data[out_tag] = {8'h00, ring_tx_data};
        void'(held_edge.pop_front());
      end
      if (out_index == 3) begin
        reply_data[out_tag][15:8] = ring_tx_data;
        reply_done[out_tag] = 1'b1;
        packets_forwarded++;
        note_check("ring packet out");
      end
    end
    if (!out_valid || taken) begin
      out_valid = 1'b0;
      if (tx_expect.size() > 0 && tx_complete_edge[0] < ring_edge) begin
        out_valid = 1'b1;
        out_index = tx_load;
        out_tag = tx_tag[0];
        out_beat = {tx_load == 0, tx_load == 3, tx_expect[0][8 * tx_load +: 8]};
        out_mask = tx_load >= 2 ? tx_mask[0][8 * (tx_load - 2) +: 8] : 8'hFF;
        tx_load++;
        if (tx_load == 4) begin
          tx_load = 0;
          void'(tx_expect.pop_front());
          void'(tx_mask.pop_front());
          void'(tx_tag.pop_front());
          void'(tx_complete_edge.pop_front());
        end
      end
    end
  endtask

  task automatic flush_ring();
    tx_expect.delete();
    tx_mask.delete();
    tx_tag.delete();
    tx_complete_edge.delete();
    held_edge.delete();
    tx_load = 0;
    held_before = 0;
    out_valid = 1'b0;
    tx_timing_reported = 1'b0;
    rx_count = 0;
    reset_registers();
  endtask

  always @(posedge ring_clk) begin
    bit taken;
    ring_edge++;
    if (!ring_rst_n && ring_pin) begin
      ring_fall = ring_edge;
      ring_fall_time = $realtime;
    end
    if (ring_rst_n && !ring_pin) begin
      ring_rise = ring_edge;
    end
    ring_pin = ring_rst_n;
    if (!ring_pin && ring_edge >= ring_fall + 3) begin
      ring_armed = 1'b1;
    end

    // host beat taken
    taken = ring_rx_valid && ring_rx_ready && host_data.size() > 0 && host_valid_driven;
    if (taken) begin
      logic [7:0] data;
      bit first;
      bit last;
      int tag;
      data = host_data.pop_front();
      first = host_first.pop_front();
      last = host_last.pop_front();
      tag = host_tag.pop_front();
      ring_take_edge = ring_edge;
      // a byte taken at edge 1 or 2 of a reset is dropped
      if (ring_armed && (ring_pin || ring_edge == ring_fall)) begin
        ring_byte_in(data, first, last, tag);
      end else begin
        rx_count = 0;
      end
    end

    if (ring_armed) begin
      if (ring_in_reset()) begin
        if (ring_rx_ready) begin
          fail("ring_rx_ready high while the ring side is in reset");
        end
        if (ring_tx_valid) begin
          fail("ring_tx_valid high while the ring side is in reset");
        end
        ring_quiet_checks++;
      end else begin
        // ready is low in exactly the cycles after one with two packets held
        if (ring_rx_ready !== (held_before < 2)) begin
          if (!ready_reported) begin
            fail($sformatf("ring_rx_ready %b at ring edge %0d, with %0d packets held in the cycle before",
                           ring_rx_ready, ring_edge, held_before));
          end
          ready_reported = 1'b1;
        end else begin
          ready_reported = 1'b0;
        end
        held_before = held_packets();
        check_ring_tx();
        ring_ready_checks++;
      end

      // edge 2 of a ring reset drops every packet in the node
      if (!ring_pin && ring_edge == ring_fall + 2) begin
        flush_ring();
        ring_reset_counts();
      end
    end
    tx_last_seen = {ring_tx_first, ring_tx_last, ring_tx_data};
  end

  // host driver: offers the queued beats, and may withdraw one that is not taken
  always @(negedge ring_clk) begin
    bit offer;
    offer = host_data.size() > 0 && !(host_wiggle > 0 && $urandom_range(99) < host_wiggle);
    host_valid_driven = offer;
    ring_rx_valid <= offer;
    if (offer) begin
      ring_rx_data <= host_data[0];
      ring_rx_first <= host_first[0];
      ring_rx_last <= host_last[0];
    end else if (host_wiggle > 0) begin
      ring_rx_data <= 8'($urandom);
      ring_rx_first <= 1'($urandom);
      ring_rx_last <= 1'($urandom);
    end
  end

  // ring_tx_ready pattern
  int tx_mode = READY_ON;
  int tx_timer = 0;
  logic tx_level = 1'b1;
  always @(negedge ring_clk) begin
    if (tx_mode == READY_LONG) begin
      if (tx_timer > 0) begin
        tx_timer--;
      end else begin
        tx_level = !tx_level;
        tx_timer = tx_level ? $urandom_range(12, 1) : $urandom_range(60, 4);
      end
    end else begin
      step_ready(tx_mode, tx_timer, tx_level);
    end
    ring_tx_ready <= tx_level;
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic host_beat(input logic [7:0] data, input bit first, input bit last, input int tag);
    host_data.push_back(data);
    host_first.push_back(first);
    host_last.push_back(last);
    host_tag.push_back(tag);
  endtask

  // queues one well-formed packet and returns its tag
  task automatic ring_post(input logic [7:0] hop, input logic [1:0] opcode, input logic [5:0] address,
                           input logic [15:0] data, output int tag);
    tag = next_tag;
    next_tag++;
    host_beat(hop, 1'b1, 1'b0, tag);
    host_beat({opcode, address}, 1'b0, 1'b0, tag);
    host_beat(data[7:0], 1'b0, 1'b0, tag);
    host_beat(data[15:8], 1'b0, 1'b1, tag);
  endtask

  task automatic wait_reply(input int tag, input int limit);
    int waited = 0;
    while (!reply_done.exists(tag)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout: no ring reply for packet %0d", tag));
        return;
      end
    end
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [15:0] data);
    int tag;
    ring_post(8'h00, 2'd0, address, data, tag);
    wait_reply(tag, 4000);
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [15:0] data);
    int tag;
    ring_post(8'h00, 2'd1, address, 16'h0000, tag);
    wait_reply(tag, 4000);
    data = reply_data.exists(tag) ? reply_data[tag] : 16'hXXXX;
  endtask

  task automatic wait_host_idle(input int limit);
    int waited = 0;
    while (host_data.size() > 0 || tx_expect.size() > 0 || out_valid) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout: ring traffic not drained, %0d host beats and %0d packets left",
                       host_data.size(), tx_expect.size()));
        return;
      end
    end
  endtask

  // writes a tile's settings where the ring registers differ (all of them with force)
  task automatic program_settings(input string name, input bit force_all);
    int slot;
    slot = tile(name);
    for (int i = 0; i < SETTINGS; i++) begin
      if (force_all || regs[i + 1] != slot_cfg[slot * SETTINGS + i]) begin
        ring_write(6'(i + 1), slot_cfg[slot * SETTINGS + i]);
      end
    end
  endtask

  function automatic bit settings_match(input int slot);
    for (int i = 0; i < SETTINGS; i++) begin
      if (regs[i + 1] != slot_cfg[slot * SETTINGS + i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // STATUS and TILE_COUNT

  // the handover window of a tile-done event, with margin
  function automatic real event_window();
    return 6.0 * RING_PERIOD + 4.0 * clk_period;
  endfunction

  function automatic void ring_reset_counts();
    int later = 0;
    int maybe = 0;
    foreach (tile_end_time[i]) begin
      if (tile_end_time[i] >= ring_fall_time + 4.0 * RING_PERIOD) begin
        later++;
      end else if (tile_end_time[i] > ring_fall_time - event_window()) begin
        maybe++;
      end
    end
    count_low = later;
    count_high = later + maybe;
  endfunction

  function automatic void core_reset_counts();
    foreach (tile_end_time[i]) begin
      if (tile_end_time[i] > core_fall_time - 5.0 * RING_PERIOD && count_low > 0) begin
        count_low--;
        tile_end_time[i] = -1.0e9;
      end
    end
  endfunction

  task automatic check_tile_count(input string where);
    logic [15:0] value;
    // let any handover finish first
    #(event_window() + 2.0 * RING_PERIOD);
    ring_read(6'h09, value);
    if (int'(value) < count_low || int'(value) > count_high) begin
      fail($sformatf("TILE_COUNT %0d %s, expected %0d to %0d", value, where, count_low, count_high));
    end
    count_low = int'(value);
    count_high = int'(value);
    tile_end_time.delete();
    note_check("tile count");
  endtask

  task automatic check_status(input int busy, input int changed, input string where);
    logic [15:0] value;
    ring_read(6'h08, value);
    if (busy >= 0 && value[0] !== busy[0]) begin
      fail($sformatf("STATUS busy %b %s", value[0], where));
    end
    if (changed >= 0 && value[1] !== changed[0]) begin
      fail($sformatf("STATUS change pending %b %s", value[1], where));
    end
    note_check("status");
  endtask

  // resets

  // phase of t within a clock, in periods
  function automatic real phase_of(input real t, input real first, input real period);
    real cycles;
    cycles = (t - first) / period;
    return cycles - $floor(cycles);
  endfunction

  function automatic bit clear_of_edges(input real t, input real first, input real period);
    real phase;
    phase = phase_of(t, first, period);
    return phase > 0.04 && phase < 0.96;
  endfunction

  function automatic bit reset_time_ok(input real t, input bit core, input bit ring, input real extra);
    if (core && !(clear_of_edges(t, clk_first_rise, clk_period) &&
                  clear_of_edges(t + core_reset_min + extra, clk_first_rise, clk_period))) begin
      return 1'b0;
    end
    if (ring && !(clear_of_edges(t, ring_first_rise, RING_PERIOD) &&
                  clear_of_edges(t + ring_reset_min + extra, ring_first_rise, RING_PERIOD))) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // asserts the chosen resets together, each for its minimum time plus extra
  task automatic reset_pins(input bit core, input bit ring, input real extra);
    real start;
    real moment;
    start = $realtime;
    moment = start;
    while (!reset_time_ok(moment, core, ring, extra)) begin
      moment += 0.007;
    end
    #(moment - start);
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    fork
      begin
        if (core) begin
          #(core_reset_min + extra);
          rst_n = 1'b1;
        end
      end
      begin
        if (ring) begin
          #(ring_reset_min + extra);
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  // waits for the core to take a first pixel again
  task automatic wait_in_ready(input int limit, output int waited);
    waited = 0;
    while (!(in_ready && in_valid)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout: in_ready stays low %0d cycles", limit));
        return;
      end
    end
  endtask

  // runs


  task automatic start_watchdog();
    fork
      begin
        forever begin
          core_cycles(10000);
          if (core_edge > watchdog_cycles) begin
            fail($sformatf("watchdog: test %s still running after %0d cycles", test, core_edge));
            $display("BENCH FAIL watchdog");
            $finish;
          end
        end
      end
    join_none
  endtask

  // both pins are low from time zero; each is released after its minimum time
  task automatic bring_up();
    fork
      begin
        real moment;
        moment = core_reset_min + clk_first_rise;
        while (!clear_of_edges(moment, clk_first_rise, clk_period)) begin
          moment += 0.007;
        end
        #(moment);
        rst_n = 1'b1;
      end
      begin
        real moment;
        moment = ring_reset_min + ring_first_rise;
        while (!clear_of_edges(moment, ring_first_rise, RING_PERIOD)) begin
          moment += 0.007;
        end
        #(moment);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(4);
  endtask

  // queues tiles back to back; a tile whose settings differ is programmed once the core works on the
  // tile before it, so the write lands far from any tile boundary
  task automatic queue_tile(input string name);
    int slot;
    slot = tile(name);
    if (!settings_match(slot)) begin
      while (tiles_entered < tiles_queued) begin
        @(posedge clk);
      end
      program_settings(name, 1'b0);
    end
    in_queue.push_back(slot);
    tiles_queued++;
  endtask

  // queues a tile whatever the ring registers hold
  task automatic push_tile(input string name);
    in_queue.push_back(tile(name));
    tiles_queued++;
  endtask

  task automatic queue_tiles(input string names [$]);
    foreach (names[i]) begin
      queue_tile(names[i]);
    end
  endtask

  // waits until every queued tile has left both egress ports
  task automatic wait_drained(input int limit);
    int waited = 0;
    while (in_current >= 0 || in_queue.size() > 0 || col_slot >= 0 || col_queue.size() > 0 || hist_slot >= 0 ||
           hist_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout: tiles not drained after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_hist_beats(input int count, input int limit);
    int target;
    int waited = 0;
    target = hist_beats_checked + count;
    while (hist_beats_checked < target) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout: %0d of %0d history beats after %0d cycles", hist_beats_checked - target + count,
                       count, limit));
        return;
      end
    end
  endtask

  // ring traffic for this node and others, with malformed packets among them
  task automatic ring_traffic(input int packets, input bit settings, input bit malformed);
    int tag;
    for (int i = 0; i < packets; i++) begin
      int kind;
      logic [7:0] hop;
      logic [5:0] address;
      kind = $urandom_range(9);
      address = 6'($urandom_range(63));
      if (!settings && address >= 1 && address <= 5) begin
        address = 6'h00;
      end
      case (kind)
        0, 1: hop = 8'($urandom_range(254, 1));
        2: hop = 8'hFF;
        3: hop = 8'h01;
        default: hop = 8'h00;
      endcase
      if (malformed && $urandom_range(7) == 0) begin
        send_malformed($urandom_range(6));
      end
      ring_post(hop, 2'($urandom_range(3)), address, 16'($urandom), tag);
      if ($urandom_range(3) == 0) begin
        ring_cycles($urandom_range(12));
      end
    end
  endtask

  task automatic send_malformed(input int kind);
    case (kind)
      0: host_beat(8'h00, 1'b1, 1'b1, -1);
      1: begin
        host_beat(8'h00, 1'b1, 1'b0, -1);
        host_beat(8'h41, 1'b0, 1'b1, -1);
      end
      2: begin
        host_beat(8'h00, 1'b1, 1'b0, -1);
        host_beat(8'h01, 1'b0, 1'b0, -1);
        host_beat(8'h55, 1'b0, 1'b1, -1);
      end
      3: begin
        // no last on byte 3; the fifth byte is discarded too
        host_beat(8'h00, 1'b1, 1'b0, -1);
        host_beat(8'h01, 1'b0, 1'b0, -1);
        host_beat(8'h12, 1'b0, 1'b0, -1);
        host_beat(8'h34, 1'b0, 1'b0, -1);
        host_beat(8'h56, 1'b0, 1'b1, -1);
      end
      4: begin
        // bytes outside a packet
        host_beat(8'h00, 1'b0, 1'b0, -1);
        host_beat(8'h01, 1'b0, 1'b0, -1);
        host_beat(8'h02, 1'b0, 1'b1, -1);
      end
      5: begin
        // abandoned by the next first byte
        host_beat(8'h00, 1'b1, 1'b0, -1);
        host_beat(8'h01, 1'b0, 1'b0, -1);
      end
      default: begin
        host_beat(8'h00, 1'b1, 1'b0, -1);
        host_beat(8'h02, 1'b0, 1'b0, -1);
        host_beat(8'h34, 1'b0, 1'b0, -1);
      end
    endcase
    note_check("malformed packet");
  endtask

  // every address once, against the register model
  task automatic read_all_registers(input string where);
    logic [15:0] value;
    for (int address = 0; address < 64; address++) begin
      ring_read(6'(address), value);
      if (address == 8) begin
        if (value[15:2] != 0) begin
          fail($sformatf("STATUS %h %s has bits above 1", value, where));
        end
      end else if (address == 9) begin
        if (int'(value) < count_low || int'(value) > count_high) begin
          fail($sformatf("TILE_COUNT %0d %s, expected %0d to %0d", value, where, count_low, count_high));
        end
      end
    end
    note_check("register map");
  endtask

  // reset values and the count after a ring reset
  task automatic check_reset_values(input string where);
    logic [15:0] value;
    for (int address = 0; address < 10; address++) begin
      ring_read(6'(address), value);
      if (address == 9 && (int'(value) < count_low || int'(value) > count_high)) begin
        fail($sformatf("TILE_COUNT %0d %s, expected %0d to %0d", value, where, count_low, count_high));
      end
    end
    ring_read(6'($urandom_range(63, 10)), value);
    note_check("reset values");
  endtask

  // waits until the first colour beat of the newest tile is offered
  task automatic wait_pass3(input int limit);
    int waited = 0;
    col_first_offer_edge = -1;
    while (col_first_offer_edge < 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("timeout: no colour beat offered");
        return;
      end
    end
  endtask

  // checks that no valid comes out of an empty core
  task automatic expect_quiet(input int cycles, input string where);
    repeat (cycles) begin
      @(posedge clk);
      if (col_valid || hist_valid) begin
        fail($sformatf("col_valid %b hist_valid %b %s", col_valid, hist_valid, where));
        return;
      end
    end
    note_check("quiet after reset");
  endtask

  task automatic release_first_cycle();
    // the paused tile is offered from the first cycle after rst_n rises
    @(posedge rst_n);
    @(negedge clk);
    in_pause = 1'b0;
  endtask

  task automatic run_workload();
    string names [$] = '{"work0", "work1", "work2", "scene0"};
    longint cycles;
    required = '{"colour tile", "history tile", "throughput", "tile count", "colour rules", "history rules"};
    watchdog_cycles = 4 * 2 * TILE_LIMIT;
    bring_up();
    program_settings("work0", 1'b1);
    queue_tiles(names);
    wait_tiles(4, 4 * 2 * TILE_LIMIT);
    if (start_edge.size() == 4) begin
      for (int i = 1; i < 4; i++) begin
        $display("tile %0d started %0d cycles after tile %0d", i, start_edge[i] - start_edge[i - 1], i - 1);
      end
      cycles = start_edge[3] - start_edge[2];
      $display("FIGURE tile_cycles %0d", cycles);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE workload_from_ns %0d", longint'(start_time[1]));
      $display("FIGURE workload_to_ns %0d", longint'(start_time[3]));
      if (cycles > TILE_LIMIT) begin
        fail($sformatf("%0d cycles a tile, limit %0d", cycles, TILE_LIMIT));
      end
      note_check("throughput");
    end else begin
      fail($sformatf("%0d tiles started, 4 expected", start_edge.size()));
    end
    check_tile_count("after the workload");
    check_status(0, 0, "after the workload");
  endtask

  task automatic run_idle();
    required = '{"colour tile", "history tile", "idle", "tile count"};
    watchdog_cycles = 30000 + 2 * TILE_LIMIT;
    bring_up();
    program_settings("scene1", 1'b1);
    core_cycles(1000);
    check_status(0, -1, "before the idle stretch");
    $display("FIGURE idle_from_ns %0d", longint'($realtime));
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      if (in_ready || col_valid || hist_valid) begin
        fail($sformatf("in_ready %b col_valid %b hist_valid %b in an idle core", in_ready, col_valid,
                       hist_valid));
        break;
      end
    end
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    note_check("idle");
    queue_tile("scene1");
    wait_tiles(1, 2 * TILE_LIMIT);
    check_tile_count("after the idle stretch");
  endtask

  task automatic run_quarter();
    string names [$] = '{"work1", "work0"};
    longint period;
    required = '{"colour tile", "history tile", "tile count", "quarter"};
    watchdog_cycles = 10 * 2 * TILE_LIMIT;
    bring_up();
    program_settings("scene0", 1'b1);
    queue_tile("scene0");
    wait_tiles(1, 2 * TILE_LIMIT);
    period = 4 * (col_last_edge - start_edge[0]);
    $display("full-rate tile %0d cycles, quarter-rate period %0d cycles", period / 4, period);
    foreach (names[i]) begin
      while (core_edge < start_edge[0] + (i + 1) * period) begin
        @(posedge clk);
      end
      queue_tile(names[i]);
    end
    wait_tiles(3, 2 * TILE_LIMIT);
    if (start_time.size() == 3) begin
      $display("FIGURE quarter_from_ns %0d", longint'(start_time[1]));
      $display("FIGURE quarter_to_ns %0d", longint'(start_time[2]));
      note_check("quarter");
    end
    check_tile_count("after the quarter-rate tiles");
  endtask

  task automatic run_backpressure();
    required = '{"colour tile", "history tile", "tile count", "colour rules", "history rules", "long stall"};
    watchdog_cycles = 3 * 4 * TILE_LIMIT;
    bring_up();
    program_settings("scene0", 1'b1);
    col_mode = READY_LONG;
    hist_mode = READY_LONG;
    in_gap_percent = 10;
    in_junk = 1'b1;
    // each tile follows 40 beats of its own tail, which ingress must drop, and one bubble
    in_lead = 40;
    queue_tiles('{"scene0", "scene1"});
    wait_tiles(2, 2 * 4 * TILE_LIMIT);

    // beats held far longer than the FIFOs last, so the back end must have waited for room
    $display("longest refusals: colour %0d, history %0d cycles", col_wait_longest, hist_wait_longest);
    if (col_wait_longest < 1000 || hist_wait_longest < 1000) begin
      fail("the long ready pattern never held a beat for 1000 cycles");
    end
    note_check("long stall");
    col_mode = READY_COIN;
    hist_mode = READY_BURST;
    in_gap_percent = 0;
    queue_tile("work2");
    wait_tiles(3, 4 * TILE_LIMIT);
    col_mode = READY_ON;
    hist_mode = READY_ON;
    check_tile_count("after back-pressure");
  endtask

  task automatic run_ring();
    longint write_edge;
    required = '{"colour tile", "history tile", "tile count", "status", "register map", "ring packet out",
                 "malformed packet", "ring ready"};
    watchdog_cycles = 3 * 2 * TILE_LIMIT + 200000;
    bring_up();

    // register map after reset, one packet at a time; the core has taken its capture by now
    ring_cycles(20);
    check_status(0, 0, "after reset");
    read_all_registers("after reset");
    for (int address = 0; address < 64; address++) begin
      logic [15:0] value;
      ring_write(6'(address), 16'($urandom));
      ring_read(6'(address), value);
    end

    // back to back, for this node and others, malformed ones among them
    tx_mode = READY_LONG;
    host_wiggle = 20;
    ring_traffic(150, 1'b1, 1'b1);
    wait_host_idle(20000);
    tx_mode = READY_COIN;
    ring_traffic(100, 1'b1, 1'b1);
    wait_host_idle(20000);
    read_all_registers("after mixed traffic");

    // a write during a tile applies from the next tile
    host_wiggle = 0;
    tx_mode = READY_COIN;
    program_settings("scene0", 1'b1);
    queue_tile("scene0");
    while (tiles_entered < 1) begin
      @(posedge clk);
    end
    core_cycles(300);
    ring_traffic(30, 1'b1, 1'b1);
    ring_write(6'h01, 16'($urandom));
    wait_host_idle(20000);
    check_status(1, 1, "during a tile after a write");
    program_settings("scene1", 1'b1);
    write_edge = core_edge - start_edge[0];
    if (write_edge > 15000) begin
      fail($sformatf("settings written %0d cycles into the tile, too close to its end", write_edge));
    end
    in_queue.push_back(tile("scene1"));
    tiles_queued++;
    while (tiles_entered < 2) begin
      @(posedge clk);
    end
    core_cycles(300);
    check_status(1, 0, "during the next tile");
    ring_traffic(30, 1'b0, 1'b1);
    wait_host_idle(20000);
    wait_tiles(2, 3 * TILE_LIMIT);
    check_tile_count("after two tiles");
    check_status(0, 0, "after two tiles");
    tx_mode = READY_ON;
  endtask

  task automatic run_review();
    required = '{"colour tile", "history tile", "tile count"};
    watchdog_cycles = 9 * 2 * TILE_LIMIT;
    bring_up();
    program_settings("first_frame", 1'b1);
    queue_tiles('{"first_frame", "frame_corner", "edge_cases", "fireflies", "sparse_surface", "luminance_steps",
                  "history_weights", "grazing_normals"});
    wait_tiles(8, 8 * 2 * TILE_LIMIT);
    check_tile_count("after the review tiles");
  endtask

  // core reset alone: idle, in mid-ingress with the source going on, and in pass 3 with both sinks stopped
  task automatic run_reset_core();
    int waited;
    required = '{"colour tile", "history tile", "tile count", "core reset quiet", "quiet after reset",
                 "first cycle"};
    watchdog_cycles = 6 * 2 * TILE_LIMIT;
    bring_up();
    program_settings("scene0", 1'b1);
    core_cycles(2000);

    // idle core, then a tile offered in the first cycle after the release
    in_pause = 1'b1;
    queue_tile("scene0");
    fork
      reset_pins(1'b1, 1'b0, 0.0);
      release_first_cycle();
    join
    wait_in_ready(2000, waited);
    $display("first pixel taken %0d cycles after rst_n rose", waited);
    note_check("first cycle");
    wait_tiles(1, 2 * TILE_LIMIT);
    check_tile_count("after the reset of an idle core");

    // mid-ingress: the rest of the old tile is dropped up to the next tile-start beat
    queue_tiles('{"work2", "scene0"});
    while (!(in_current >= 0 && in_index >= 700 + $urandom_range(400))) begin
      @(posedge clk);
    end
    reset_pins(1'b1, 1'b0, 0.0);
    wait_tiles(2, 3 * TILE_LIMIT);
    check_tile_count("after a reset in mid-ingress");

    // pass 3 with both sinks stopped
    queue_tile("work1");
    wait_pass3(2 * TILE_LIMIT);
    col_mode = READY_OFF;
    hist_mode = READY_OFF;
    core_cycles(200 + $urandom_range(400));
    reset_pins(1'b1, 1'b0, 0.0);
    expect_quiet(300, "after a reset in pass 3");
    col_mode = READY_ON;
    hist_mode = READY_ON;
    expect_quiet(300, "after a reset in pass 3, sinks ready");
    queue_tile("frame_corner");
    wait_tiles(3, 2 * TILE_LIMIT);
    check_tile_count("after a reset in pass 3");
  endtask

  // ring reset alone: in mid-packet, a packet in the first cycle after it, in mid-tile and between tiles
  task automatic run_reset_ring();
    longint rise;
    int tag;
    required = '{"colour tile", "history tile", "tile count", "ring reset quiet", "ring packet out", "first cycle",
                 "status", "reset values"};
    watchdog_cycles = 4 * 2 * TILE_LIMIT;
    bring_up();

    // resets in mid-packet, in both directions, while the host goes on sending
    tx_mode = READY_LONG;
    for (int i = 0; i < 8; i++) begin
      ring_traffic(12, 1'b1, 1'b1);
      ring_cycles($urandom_range(40, 5));
      reset_pins(1'b0, 1'b1, 0.0);
      wait_host_idle(20000);
      tx_mode = READY_ON;
      check_reset_values("after a ring reset in mid-packet");
      tx_mode = READY_LONG;
    end
    tx_mode = READY_ON;

    // a packet in the first cycle after the release, taken at edge 3
    rise = ring_rise;
    reset_pins(1'b0, 1'b1, 0.0);
    ring_post(8'h00, 2'd1, 6'h00, 16'h0000, tag);
    while (ring_rise == rise || ring_take_edge < ring_rise) begin
      @(posedge ring_clk);
    end
    if (ring_take_edge != ring_rise + 3) begin
      fail($sformatf("first ring byte after the release taken at edge %0d, expected 3", ring_take_edge - ring_rise));
    end
    note_check("first cycle");
    wait_reply(tag, 1000);

    // in mid-tile: the tile keeps its settings, the next one gets the reset values
    check_tile_count("after ring resets");
    program_settings("scene1", 1'b1);
    queue_tile("scene1");
    while (tiles_entered < 1) begin
      @(posedge clk);
    end
    core_cycles(3000 + $urandom_range(8000));
    reset_pins(1'b0, 1'b1, 0.0);
    check_status(1, 1, "after a ring reset in mid-tile");
    queue_tile("scene0");
    wait_tiles(2, 3 * TILE_LIMIT);
    check_tile_count("after a ring reset in mid-tile");

    // between tiles the count clears
    reset_pins(1'b0, 1'b1, 0.0);
    ring_cycles(4);
    check_tile_count("after a ring reset between tiles");
    queue_tile("work0");
    wait_tiles(3, 2 * TILE_LIMIT);
    check_tile_count("after the last tile");
  endtask

  // both resets together in mid-traffic, and the core released while the ring stays in reset
  task automatic run_reset_both();
    int waited;
    int started;
    int tag;
    required = '{"colour tile", "history tile", "tile count", "core reset quiet", "ring reset quiet", "first cycle"};
    watchdog_cycles = 5 * 2 * TILE_LIMIT;
    bring_up();
    program_settings("scene1", 1'b1);

    // mid-traffic: a tile in its first pass and ring packets in flight
    queue_tile("scene1");
    wait_hist_beats(20 + $urandom_range(100), 2 * TILE_LIMIT);
    tx_mode = READY_COIN;
    ring_traffic(10, 1'b0, 1'b0);
    ring_cycles($urandom_range(30, 2));
    in_pause = 1'b1;
    queue_tile("scene0");
    fork
      reset_pins(1'b1, 1'b1, 0.0);
      release_first_cycle();
    join
    ring_post(8'h00, 2'd1, 6'h01, 16'h0000, tag);
    wait_host_idle(20000);
    wait_tiles(1, 2 * TILE_LIMIT);
    note_check("first cycle");
    check_tile_count("after both resets in mid-traffic");

    // the core leaves reset while the ring side is held: ingress waits for the ring
    started = tiles_started;
    in_pause = 1'b1;
    queue_tile("work1");
    fork
      begin
        ring_rst_n = 1'b0;
        #(200.0 * clk_period);
        reset_pins(1'b1, 1'b0, 0.0);
        #(2000.0 * clk_period);
        ring_rst_n = 1'b1;
      end
      release_first_cycle();
    join
    if (tiles_started > started) begin
      fail("a tile started while the ring side was in reset");
    end
    wait_in_ready(2000, waited);
    $display("first pixel taken %0d cycles after the ring release", waited);
    wait_tiles(2, 2 * TILE_LIMIT);
    check_tile_count("after the long ring reset");
  endtask

  // resets swept over the cycles of a settings capture: the capture after a core reset, hit by a second core
  // reset, by a ring reset and by both
  task automatic run_sweep_capture();
    int waited;
    int capture_cycles;
    int started;
    int points = 0;
    required = '{"history beat", "core reset quiet", "ring reset quiet", "sweep"};
    watchdog_cycles = 3000000;
    bring_up();
    program_settings("scene1", 1'b1);

    // length of the capture as ingress sees it
    in_pause = 1'b1;
    queue_tile("scene1");
    fork
      reset_pins(1'b1, 1'b0, 0.0);
      release_first_cycle();
    join
    wait_in_ready(2000, capture_cycles);
    $display("capture done %0d cycles after rst_n rose", capture_cycles);
    wait_hist_beats(4, 2 * TILE_LIMIT);

    for (int kind = 0; kind < 3; kind++) begin
      int steps;
      // the handshake returns to idle some 35 ns after ingress opens
      steps = kind == 0 ? capture_cycles + 40 : 20;
      for (int step = 0; step < steps; step++) begin
        real offset;
        // offsets in clk cycles for the core reset, in half ring periods otherwise
        if (kind == 0) begin
          offset = step * clk_period;
        end else begin
          offset = (step - 2) * RING_PERIOD / 2.0 + $urandom_range(4000) / 1000.0;
          program_settings("scene1", 1'b1);
        end

        // the capture that the trigger reset starts, hit at the offset; after a ring reset the check tile
        // waits until the core has seen the reset values flagged, and must then use them
        in_pause = 1'b1;
        started = tiles_started;
        push_tile(kind == 0 ? "scene1" : "scene0");
        fork
          reset_pins(1'b1, 1'b0, 0.0);
          begin
            if (kind == 0) begin
              release_first_cycle();
            end
          end
          begin
            @(posedge rst_n);
            if (offset > 0.0) begin
              #(offset);
            end
            reset_pins(kind != 1, kind != 0, 0.0);
          end
        join
        if (kind == 0 && tiles_started > started) begin
          // the second reset cut the tile short: the rest of it is dropped, and a new one follows
          push_tile("scene1");
        end
        if (kind != 0) begin
          ring_cycles(6);
          in_pause = 1'b0;
        end
        wait_hist_beats(4, 2 * TILE_LIMIT);
        points++;
        note_check("sweep");
      end
    end
    wait_drained(2 * TILE_LIMIT);
    $display("%0d sweep points", points);
  endtask

  // resets swept over the tile-done handover: TILE_COUNT counts each tile at most once
  task automatic run_sweep_done();
    int points = 0;
    required = '{"colour tile", "tile count", "sweep"};
    watchdog_cycles = 40 * TILE_LIMIT;
    bring_up();
    program_settings("scene0", 1'b1);
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 9; step++) begin
        int done;
        real offset;
        done = col_tiles;
        offset = step * RING_PERIOD + $urandom_range(10000) / 1000.0;
        in_pause = 1'b1;
        queue_tile(step % 2 == 0 ? "scene0" : "work1");
        in_pause = 1'b0;
        while (col_tiles == done) begin
          @(posedge clk);
        end
        // the next tile waits for the core reset
        if (kind != 1) begin
          in_pause = 1'b1;
        end
        #(offset);
        fork
          reset_pins(kind != 1, kind != 0, 0.0);
          if (kind != 1) begin
            release_first_cycle();
          end
        join
        check_tile_count($sformatf("after a reset %0.1f ns after the tile end", offset));
        points++;
        note_check("sweep");
      end
    end
    wait_drained(2 * TILE_LIMIT);
    $display("%0d sweep points", points);
  endtask

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "quarter": run_quarter();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "review": run_review();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "sweep_capture": run_sweep_capture();
      "sweep_done": run_sweep_done();
      default: fail($sformatf("no test named %s", test));
    endcase
  endtask

  task automatic finish_run();
    // let the last beats and packets leave
    core_cycles(200);
    wait_host_idle(20000);
    if (in_current >= 0 || in_queue.size() > 0) begin
      fail("tiles left unsent");
    end
    if (col_slot >= 0 || col_queue.size() > 0 || hist_slot >= 0 || hist_queue.size() > 0) begin
      fail("tiles left unfinished at the egress ports");
    end
    checks_done["colour rules"] = col_rule_checks;
    checks_done["history rules"] = hist_rule_checks;
    checks_done["core reset quiet"] = core_quiet_checks;
    checks_done["ring reset quiet"] = ring_quiet_checks;
    checks_done["ring ready"] = ring_ready_checks;
    foreach (required[i]) begin
      if (!checks_done.exists(required[i]) || checks_done[required[i]] == 0) begin
        fail($sformatf("check '%s' never ran", required[i]));
      end
    end
    foreach (checks_done[name]) begin
      $display("  %0d %s", checks_done[name], name);
    end
    foreach (rule_breaks[rule]) begin
      $display("  rule '%s' broken %0d times", rule, rule_breaks[rule]);
    end
    $display("%0d tiles started, %0d compared, %0d abandoned by resets, %0d packets forwarded, %0d dropped",
             tiles_started, col_tiles, tiles_aborted, packets_forwarded, dropped_packets);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    string seed_text;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    ring_phase = 0.5 + $urandom_range(9000) / 1000.0;
    core_reset_min = 4.0 * RING_PERIOD + 8.0 * clk_period;
    reset_registers();
    $display("dnr_tile_tb: test %s, seed %0d, clk %0.3f ns, ring phase %0.3f ns, %0d lanes", test, seed,
             clk_period, ring_phase, LANES);
    run_clocks();
    start_watchdog();
    run_test();
    finish_run();
  end

endmodule
