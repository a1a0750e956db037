// Two-flop synchronizer, also used for the raw resets
module dnr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // No reset on these flops, so a reset passing through them is synchronous on both edges.
  logic [1:0][WIDTH-1:0] sync;

  always_ff @(posedge clk) begin
    sync[0] <= async_in;
    sync[1] <= sync[0];
  end

  assign sync_out = sync[1];

endmodule
