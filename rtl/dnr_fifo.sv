// Output FIFO whose port is driven from an output register. The storage
// behind it pops into that register whenever the register is empty or its
// beat is taken, so the port can carry a beat every cycle and holds valid and
// data until the beat is taken. The ready input drives only that load and pop.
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

  logic [WIDTH-1:0]                 storage [DEPTH];
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [$clog2(DEPTH+1)-1:0]       free_after_push;
  logic                             stored;
  logic                             pop;
  logic                             storage_clk;
  logic                             output_clk;

  // port handshake
  assign stored = free != ALL_FREE;
  assign pop = stored & (!out_valid | out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= stored | (out_valid & !out_ready);
    end
  end

  // pointers and free count
  // free counts the storage only, so a ninth beat can wait in the output
  // register.
  assign free_after_push = free - push;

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
      free <= pop ? free_after_push + 1'b1 : free_after_push;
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
  // The gate alone holds the register between loads. An enable on the data
  // side as well would put out_ready on the select of every data bit.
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
    else begin
      out_data <= storage[read_pointer];
    end
  end

  // off while the reset is low or still unknown in a four-state start
  push_into_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && free == '0))
    else $error("push into a full FIFO");

endmodule
