// Colour and history output FIFOs
module dnr_egress #(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  input  logic                       col_push,
  input  logic [63:0]                col_push_data,
  input  logic                       col_push_first,
  output logic [$clog2(DEPTH+1)-1:0] col_free,

  input  logic                       hist_push,
  input  logic [95:0]                hist_push_data,
  input  logic                       hist_push_first,
  output logic [$clog2(DEPTH+1)-1:0] hist_free,

  output logic                       col_valid,
  output logic [63:0]                col_data,
  output logic                       col_first,
  input  logic                       col_ready,

  output logic                       hist_valid,
  output logic [95:0]                hist_data,
  output logic                       hist_first,
  input  logic                       hist_ready
);

  dnr_fifo #(
    .WIDTH (65),
    .DEPTH (DEPTH)
  ) u_col_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (col_push),
    .push_data ({col_push_first, col_push_data}),
    .free      (col_free),
    .out_valid (col_valid),
    .out_data  ({col_first, col_data}),
    .out_ready (col_ready)
  );

  dnr_fifo #(
    .WIDTH (97),
    .DEPTH (DEPTH)
  ) u_hist_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (hist_push),
    .push_data ({hist_push_first, hist_push_data}),
    .free      (hist_free),
    .out_valid (hist_valid),
    .out_data  ({hist_first, hist_data}),
    .out_ready (hist_ready)
  );

endmodule
