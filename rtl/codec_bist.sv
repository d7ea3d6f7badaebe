// March C- over the four buffer macros in parallel, one operation per cycle
// with the same address and data to every macro. We use a stripe background
// (0x55.. for 0) so that neighbouring bits of a word always hold opposite
// values, and the last element writes zeros after its read to leave every
// macro at zero. A mismatch in a macro's read data sets its fail bit.
module codec_bist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          running,
  output logic          done,
  output logic          pass,
  output logic [3:0]    fail_mask,
  output logic          bist_active,
  output logic          bist_ce,
  output logic          bist_we,
  output logic [5:0]    bist_addr,
  output logic [255:0]  bist_wdata,
  input  logic [255:0]  rdata_write0,
  input  logic [255:0]  rdata_write1,
  input  logic [255:0]  rdata_read0,
  input  logic [255:0]  rdata_read1,
  output logic          clear_slots
);

  localparam int LAST_ELEMENT = 5;
  localparam int FLUSH_CYCLES = 4;

  logic         marching;
  logic [2:0]   element;
  logic         second_op;
  logic [5:0]   address;
  logic [2:0]   flush_count;
  logic         finish;
  logic         op_read;
  logic         descending;
  logic         last_op;
  logic         last_address;
  logic         read_inverted;
  logic         write_inverted;
  logic         write_zero;
  logic         wdata_even;
  logic         wdata_odd;
  logic         check_issue;
  logic         check_data;
  logic         expect_odd_issue;
  logic         expect_odd_data;
  logic [255:0] expected;
  logic [1023:0] read_data;
  logic [31:0]  mismatch_next;
  logic [31:0]  mismatch;

  // operation of the current state
  assign op_read = (element != 3'd0) & ~second_op;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_op = (element == 3'd0) | second_op;
  assign last_address = descending ? (address == 6'd0) : (address == 6'd63);
  assign read_inverted = (element == 3'd2) | (element == 3'd4);
  assign write_inverted = (element == 3'd1) | (element == 3'd3);
  assign write_zero = element == 3'(LAST_ELEMENT);
  assign finish = running & ~marching & (flush_count == 3'd1);

  // march sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      marching <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      flush_count <= '0;
    end else if (start && !running) begin
      running <= 1'b1;
      marching <= 1'b1;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else if (marching) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 6'd1 : address + 6'd1;
        end else if (element == 3'(LAST_ELEMENT)) begin
          marching <= 1'b0;
          flush_count <= 3'(FLUSH_CYCLES);
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
        end
      end
    end else if (running) begin
      flush_count <= flush_count - 3'd1;
      if (finish) begin
        running <= 1'b0;
      end
    end
  end

  // macro port, one cycle behind the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      check_issue <= 1'b0;
    end else begin
      bist_ce <= marching;
      check_issue <= marching & op_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= ~op_read;
    bist_addr <= address;
    wdata_even <= ~write_zero & ~write_inverted;
    wdata_odd <= ~write_zero & write_inverted;
    expect_odd_issue <= read_inverted;
  end

  assign bist_active = running;
  assign bist_wdata = {128{wdata_odd, wdata_even}};

  // compare, read data is valid in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_data <= 1'b0;
    end else begin
      check_data <= check_issue;
    end
  end

  always_ff @(posedge clk) begin
    expect_odd_data <= expect_odd_issue;
  end

  assign expected = {128{expect_odd_data, ~expect_odd_data}};
  assign read_data = {rdata_read1, rdata_read0, rdata_write1, rdata_write0};

  // eight 32-bit groups per macro
  always_comb begin
    for (int group = 0; group < 32; group++) begin
      mismatch_next[group] = check_data & (|(read_data[32 * group +: 32] ^ expected[32 * (group % 8) +: 32]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch <= mismatch_next;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= 1'b0;
      fail_mask <= '0;
      clear_slots <= 1'b0;
    end else begin
      clear_slots <= finish;
      if (start && !running) begin
        done <= 1'b0;
        pass <= 1'b0;
        fail_mask <= '0;
      end else begin
        for (int macro = 0; macro < 4; macro++) begin
          fail_mask[macro] <= fail_mask[macro] | (|mismatch[8 * macro +: 8]);
        end
        if (finish) begin
          done <= 1'b1;
          pass <= fail_mask == 4'd0;
        end
      end
    end
  end

endmodule
