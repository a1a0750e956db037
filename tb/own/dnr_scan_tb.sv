// Scan shift through every chain of the stitched netlist
module dnr_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int MAX_CYCLES = 8192;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dnr_tile dut (.*);

  // chain lengths and output polarity, from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles = 0;

  // both clocks at the shift period, chain 15 on ring_clk
  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;

  // pattern: one LFSR a chain
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    int longest;
    int invert;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN no length given for chain %0d", chain);
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert));
      inverted[chain] = invert[0];
      lfsr[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end

    // Edge k shifts in the bit driven before it; scan_out then shows the bit of edge k - length + 1.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_count] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      @(posedge clk);
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = sent[chain][edge_count - length[chain] + 1] ^ inverted[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown", chain, length[chain],
               compared[chain], mismatches[chain], unknown[chain]);
    end
    $finish;
  end

endmodule
