module dnr_tile
  import dnr_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         in_valid,
  input  logic [671:0] in_data,
  output logic         in_ready,

  output logic         col_valid,
  output logic [63:0]  col_data,
  output logic         col_first,
  input  logic         col_ready,

  output logic         hist_valid,
  output logic [95:0]  hist_data,
  output logic         hist_first,
  input  logic         hist_ready,

  input  logic         ring_rx_valid,
  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_first,
  input  logic         ring_rx_last,
  output logic         ring_rx_ready,

  output logic         ring_tx_valid,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_first,
  output logic         ring_tx_last,
  input  logic         ring_tx_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
