// Flop FIFO with the head readable in the same cycle
module codec_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  // the pointers wrap by overflow, so DEPTH must be a power of two
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_WIDTH'(1);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head_data = entries[read_pointer];

`ifndef SYNTHESIS
  // Checks wait for the first reset, since a gate-level run starts from random
  // register values before the partition reset is asserted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // overflow checks
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && (count == COUNT_WIDTH'(DEPTH))));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && (count == '0)));
`endif

endmodule
