// Output FIFO whose port side runs from registers only.
// The ready input is sampled into a flop before any logic sees it, so the
// FIFO cannot know within a cycle whether its beat was taken. It therefore
// offers each beat for one cycle, drops valid in the next cycle while the
// sampled ready tells the outcome, and then offers the next beat or the same
// one again. The port carries at most one beat every two cycles.
module dnr_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  output logic [$clog2(DEPTH+1)-1:0]   free,
  output logic                         out_valid,
  output logic [WIDTH-1:0]             out_data,
  input  logic                         out_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [$clog2(DEPTH+1)-1:0] ALL_FREE = ($clog2(DEPTH+1))'(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    ready_sampled;
  logic                    offered;
  logic                    holding;
  logic                    taken;
  logic                    waiting;
  logic                    stored;
  logic                    pop;
  logic                    storage_clk;
  logic                    output_clk;

  // port handshake
  assign taken = offered & ready_sampled;
  assign waiting = holding & !taken;
  assign stored = free != ALL_FREE;
  assign pop = !out_valid & !waiting & stored;

  always_ff @(posedge clk) begin
    ready_sampled <= out_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
      out_valid <= 1'b0;
      holding <= 1'b0;
    end
    else begin
      offered <= out_valid;
      if (out_valid) begin
        out_valid <= 1'b0;
      end
      else begin
        out_valid <= waiting | stored;
        holding <= waiting | stored;
      end
    end
  end

  // pointers and free count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free <= ALL_FREE;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      free <= free - push + pop;
    end
  end

  // storage, clocked only on a push
  dnr_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // output register
  dnr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end
    else if (pop) begin
      out_data <= storage[read_pointer];
    end
  end

  push_into_full: assert property (@(posedge clk) disable iff (!rst_n) !(push && free == '0))
    else $error("push into a full FIFO");

endmodule
