// Four-state reset check: no control output is unknown once both resets have been applied
module dnr_four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 0.943;
  localparam real RING_PERIOD = 10.0;
  localparam int PIXELS = 1936;
  localparam int START_BIT = 665;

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
  logic         col_ready = 1'b1;
  logic         hist_valid;
  logic [95:0]  hist_data;
  logic         hist_first;
  logic         hist_ready = 1'b1;
  logic         ring_rx_valid = 1'b0;
  logic [7:0]   ring_rx_data = '0;
  logic         ring_rx_first = 1'b0;
  logic         ring_rx_last = 1'b0;
  logic         ring_rx_ready;
  logic         ring_tx_valid;
  logic [7:0]   ring_tx_data;
  logic         ring_tx_first;
  logic         ring_tx_last;
  logic         ring_tx_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dnr_tile dut (.*);

  // run options
  string tile_file = "tests/cases/scene0.in.hex";
  int run_cycles = 3000;
  real core_reset_ns = 4.0 * RING_PERIOD + 8.0 * CLK_PERIOD;
  real ring_reset_ns = 5.0 * RING_PERIOD;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(1.3);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // control outputs, sampled between edges
  bit checking = 1'b0;
  int cycles_checked = 0;
  int unknown_samples = 0;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $error("FOUR-STATE unknown %s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      check_known("in_ready", in_ready);
      check_known("col_valid", col_valid);
      check_known("col_first", col_first);
      check_known("hist_valid", hist_valid);
      check_known("hist_first", hist_first);
      check_known("ring_rx_ready", ring_rx_ready);
      check_known("ring_tx_valid", ring_tx_valid);
      check_known("ring_tx_first", ring_tx_first);
      check_known("ring_tx_last", ring_tx_last);
    end
  end

  // one tile from its start beat, as far as the run goes
  logic [671:0] pixels [PIXELS];
  int sent = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready === 1'b1) begin
      sent++;
    end
  end

  always @(negedge clk) begin
    if (checking && sent < PIXELS) begin
      in_valid <= 1'b1;
      in_data <= pixels[sent];
    end
    else begin
      in_valid <= 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("tile=%s", tile_file));
    void'($value$plusargs("cycles=%d", run_cycles));
    $readmemh(tile_file, pixels);
    if ($isunknown(pixels[0]) || pixels[0][START_BIT] !== 1'b1) begin
      $fatal(1, "FOUR-STATE %s does not start with a tile start beat", tile_file);
    end

    // both resets at their minimum length, released together
    #(core_reset_ns > ring_reset_ns ? core_reset_ns : ring_reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("FOUR-STATE resets released at %0.3f ns", $realtime);

    // Checking starts at the release of the pins, since the synchronized resets still hold every
    // output at its reset value for two more edges of its clock.
    @(negedge clk);
    checking = 1'b1;
    repeat (run_cycles) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    $display("FOUR-STATE %0d cycles checked, %0d beats sent, %0d unknown samples", cycles_checked, sent,
             unknown_samples);
    $finish;
  end

endmodule
