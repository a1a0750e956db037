// Handshake events at the block's pixel ports, one line each, numbered by clk edge
module dnr_port_monitor (
  input logic clk,
  input logic in_valid,
  input logic in_ready,
  input logic in_start,
  input logic col_valid,
  input logic col_ready,
  input logic col_first,
  input logic hist_valid,
  input logic hist_ready,
  input logic hist_first
);

  longint edge_count = 0;
  logic in_ready_before = 1'bx;

  // Every signal is read as a register would sample it at this edge, before the block and the
  // bench update their own.
  always @(posedge clk) begin
    if (in_ready !== in_ready_before) begin
      $display("PORT %0d in_ready %b", edge_count, in_ready);
    end
    if (in_valid && in_ready) begin
      $display("PORT %0d in %b", edge_count, in_start);
    end
    if (hist_valid && hist_ready) begin
      $display("PORT %0d hist %b", edge_count, hist_first);
    end else if (hist_valid) begin
      $display("PORT %0d hist_wait", edge_count);
    end
    if (col_valid && col_ready) begin
      $display("PORT %0d col %b", edge_count, col_first);
    end else if (col_valid) begin
      $display("PORT %0d col_wait", edge_count);
    end
    in_ready_before <= in_ready;
    edge_count <= edge_count + 1;
  end

endmodule

bind dnr_tile_tb dnr_port_monitor u_port_monitor (
  .clk(clk),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .in_start(in_data[665]),
  .col_valid(col_valid),
  .col_ready(col_ready),
  .col_first(col_first),
  .hist_valid(hist_valid),
  .hist_ready(hist_ready),
  .hist_first(hist_first)
);
