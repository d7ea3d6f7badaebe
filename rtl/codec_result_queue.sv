// Engine results of pending lines, in line order, until the line is read out
module codec_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  start_slot,
  input  logic        done0,
  input  logic        fail0,
  input  logic [2:0]  count0,
  input  logic [23:0] position0,
  input  logic [31:0] value0,
  input  logic        done1,
  input  logic        fail1,
  input  logic [2:0]  count1,
  input  logic [23:0] position1,
  input  logic [31:0] value1,
  input  logic        pop,
  output logic        busy,
  output logic        push,
  output logic [1:0]  count,
  output logic [5:0]  head_slot,
  output logic        head_fail0,
  output logic [2:0]  head_count0,
  output logic [23:0] head_position0,
  output logic [31:0] head_value0,
  output logic        head_fail1,
  output logic [2:0]  head_count1,
  output logic [23:0] head_position1,
  output logic [31:0] head_value1
);

  // two entries, so one line can be decoded while the one before waits
  localparam int DEPTH = 2;

  logic [5:0]  slot [DEPTH];
  logic        fail_a [DEPTH];
  logic [2:0]  count_a [DEPTH];
  logic [23:0] position_a [DEPTH];
  logic [31:0] value_a [DEPTH];
  logic        fail_b [DEPTH];
  logic [2:0]  count_b [DEPTH];
  logic [23:0] position_b [DEPTH];
  logic [31:0] value_b [DEPTH];

  logic write_pointer;
  logic read_pointer;
  logic collected0;
  logic collected1;

  // both engines report into the entry at the write pointer
  assign push = busy & (collected0 | done0) & (collected1 | done1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      collected0 <= 1'b0;
      collected1 <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (push) begin
        busy <= 1'b0;
      end
      collected0 <= ~push & (collected0 | done0);
      collected1 <= ~push & (collected1 | done1);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // entry storage
  always_ff @(posedge clk) begin
    if (start) begin
      slot[write_pointer] <= start_slot;
    end
    if (done0) begin
      fail_a[write_pointer] <= fail0;
      count_a[write_pointer] <= count0;
      position_a[write_pointer] <= position0;
      value_a[write_pointer] <= value0;
    end
    if (done1) begin
      fail_b[write_pointer] <= fail1;
      count_b[write_pointer] <= count1;
      position_b[write_pointer] <= position1;
      value_b[write_pointer] <= value1;
    end
  end

  assign head_slot = slot[read_pointer];
  assign head_fail0 = fail_a[read_pointer];
  assign head_count0 = count_a[read_pointer];
  assign head_position0 = position_a[read_pointer];
  assign head_value0 = value_a[read_pointer];
  assign head_fail1 = fail_b[read_pointer];
  assign head_count1 = count_b[read_pointer];
  assign head_position1 = position_b[read_pointer];
  assign head_value1 = value_b[read_pointer];

`ifndef SYNTHESIS
  // Checks wait for the first reset, since a gate-level run starts from random
  // register values before the partition reset is asserted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // protocol checks
  start_only_with_room : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && (busy || (count == 2'(DEPTH)))));
  done_only_while_busy : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !((done0 && (collected0 || !busy)) || (done1 && (collected1 || !busy))));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && (count == '0)));
`endif

endmodule
