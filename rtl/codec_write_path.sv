// Write buffer, encoder and DFI write port.
// Fills wait in one holding register and are written to both macros in the
// next cycle that no issue read uses. An issue reads both macros in the cycle
// after it is accepted, then the two codewords pass one after the other
// through the encoder and the swizzle to the DFI register,
// so codeword 0 leaves exactly WRITE_LATENCY cycles after the issue.
module codec_write_path
  import menard_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          run,
  input  logic [79:0]   swap,
  input  logic          line_wr_valid,
  output logic          line_wr_ready,
  input  logic [5:0]    line_wr_slot,
  input  logic [511:0]  line_wr_data,
  input  logic          line_wr_issue_valid,
  output logic          line_wr_issue_ready,
  input  logic [5:0]    line_wr_issue_slot,
  output logic [319:0]  dfi_wrdata,
  output logic          dfi_wrdata_en,
  input  logic          clear_slots,
  output logic          idle_write,
  input  logic          bist_active,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [5:0]    bist_addr,
  input  logic [255:0]  bist_wdata,
  output logic [255:0]  bist_rdata0,
  output logic [255:0]  bist_rdata1
);

  logic         fill_accept;
  logic         fill_full;
  logic         fill_full_next;
  logic         fill_write;
  logic [5:0]   fill_slot;
  logic [511:0] fill_data;
  logic         issue_accept;
  logic [5:0]   issue_slot;
  logic [5:0]   issue_stage;
  logic [3:1]   send_stage;
  logic         slot_filled;
  logic [63:0]  slot_valid;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] read_data0;
  logic [255:0] read_data1;
  logic [255:0] codeword0;
  logic [255:0] codeword1;
  logic [255:0] encoder_in;
  logic [255:0] encoded_data;
  logic [63:0]  encoded_check;
  logic [319:0] logical_word;
  logic [319:0] board_word;

  assign fill_accept = line_wr_valid & line_wr_ready;
  assign issue_accept = line_wr_issue_valid & line_wr_issue_ready;

  // issue port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_wr_issue_ready <= 1'b0;
    end else begin
      line_wr_issue_ready <= run & ~issue_accept;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= line_wr_issue_slot;
  end

  // issue_stage[k] is high k+1 cycles after an accepted issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_stage <= '0;
    end else begin
      issue_stage <= {issue_stage[4:0], issue_accept};
    end
  end

  // Holding register for the waiting fill. A fill may be taken while the
  // previous one drains, so ready looks ahead at the issue accepted now,
  // whose read blocks the macros in the next cycle.
  assign fill_write = fill_full & ~issue_stage[0];
  assign fill_full_next = fill_accept | (fill_full & ~fill_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_full <= 1'b0;
      line_wr_ready <= 1'b0;
    end else begin
      fill_full <= fill_full_next;
      line_wr_ready <= run & (~fill_full_next | ~issue_accept);
    end
  end

  // Loaded whenever ready is high, which keeps the input pins off the
  // 512-bit enable. Without a fill this only rewrites an empty register.
  always_ff @(posedge clk) begin
    if (line_wr_ready) begin
      fill_slot <= line_wr_slot;
      fill_data <= line_wr_data;
    end
  end

  // slot valid bits
  always_ff @(posedge clk) begin
    if (!rst_n || clear_slots) begin
      slot_valid <= '0;
    end else if (fill_write) begin
      slot_valid[fill_slot] <= 1'b1;
    end
  end

  // The read in the cycle after an issue needs no bypass of the holding
  // register: the issue cycle itself is never a read cycle, so any fill
  // accepted before the issue has been written by then.
  assign macro_ce = issue_stage[0] | fill_write;
  assign macro_we = ~issue_stage[0];
  assign macro_addr = issue_stage[0] ? issue_slot : fill_slot;

  lib_sram_64x256 u_write0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (fill_data[255:0]),
    .rdata       (read_data0),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  lib_sram_64x256 u_write1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (macro_ce),
    .we          (macro_we),
    .addr        (macro_addr),
    .wdata       (fill_data[511:256]),
    .rdata       (read_data1),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_rdata0 = read_data0;
  assign bist_rdata1 = read_data1;

  // read data capture, empty slots send zeros
  assign slot_filled = slot_valid[issue_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_stage <= '0;
    end else begin
      send_stage <= {send_stage[2:1], issue_stage[0] & slot_filled};
    end
  end

  always_ff @(posedge clk) begin
    codeword0 <= read_data0;
    if (issue_stage[1]) begin
      codeword1 <= read_data1;
    end
  end

  always_comb begin
    if (send_stage[2]) begin
      encoder_in = codeword0;
    end else if (send_stage[3]) begin
      encoder_in = codeword1;
    end else begin
      encoder_in = '0;
    end
  end

  // encoder
  codec_encoder u_encoder (
    .clk      (clk),
    .data     (encoder_in),
    .data_out (encoded_data),
    .check    (encoded_check)
  );

  // beats of each logical pin, beat b of pin q at bit 40b+q
  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      for (int pin = 0; pin < DATA_SYMBOLS; pin++) begin
        logical_word[40 * beat + pin] = encoded_data[8 * pin + beat];
      end
      for (int pin = 0; pin < CHECK_SYMBOLS; pin++) begin
        logical_word[40 * beat + DATA_SYMBOLS + pin] = encoded_check[8 * pin + beat];
      end
    end
  end

  // swizzle, board pin 4n+field(i) driven with logical pin 4n+i
  always_comb begin
    board_word = '0;
    for (int beat = 0; beat < 8; beat++) begin
      for (int nibble = 0; nibble < SWAP_NIBBLES; nibble++) begin
        for (int board = 0; board < 4; board++) begin
          for (int field = 0; field < 4; field++) begin
            if (swap[8 * nibble + 2 * field +: 2] == 2'(board)) begin
              board_word[40 * beat + 4 * nibble + board] = board_word[40 * beat + 4 * nibble + board] | logical_word[40 * beat + 4 * nibble + field];
            end
          end
        end
      end
    end
  end

  // DFI output register
  always_ff @(posedge clk) begin
    dfi_wrdata <= board_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_wrdata_en <= issue_stage[4] | issue_stage[5];
    end
  end

  assign idle_write = ~fill_full & ~(|issue_stage) & ~dfi_wrdata_en;

  // invariants
  always_ff @(posedge clk) begin
    // The checks wait for the first reset, since a gate-level run starts from
    // random register values before the partition reset is asserted. Only the
    // body is left out of synthesis, because dropping the whole process
    // renumbers the names that Yosys gives and changes the mapped netlist.
`ifndef SYNTHESIS
    static logic reset_seen = 1'b0;

    if (!rst_n) begin
      reset_seen <= 1'b1;
    end

    if (rst_n && reset_seen) begin
      assert (!(issue_accept && issue_stage[0]));
      assert (!(fill_accept && fill_full && !fill_write));
    end
`endif
  end

endmodule
