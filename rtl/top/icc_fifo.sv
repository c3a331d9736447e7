// Register FIFO

module icc_fifo #(
  parameter int WIDTH = 8,
  parameter int POINTER_BITS = 2,
  parameter int DEPTH = 1 << POINTER_BITS,
  parameter int COUNT_BITS = POINTER_BITS + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  store,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  not_empty,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // write the free entry at the tail, which push then adds to the queue
  always_ff @(posedge clk) begin
    if (store)
      entries[write_pointer] <= push_data;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign head      = entries[read_pointer];
  assign not_empty = (count != '0);

  // check the callers' room accounting
  assert property (@(posedge clk) disable iff (!rst_n) !push || pop || (count != COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !pop || not_empty);

endmodule
