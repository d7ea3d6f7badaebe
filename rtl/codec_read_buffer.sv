// Read-line buffer, 64 slots of 512 bits in two single-port macros
module codec_read_buffer (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   slot,
  input  logic [511:0] write_data,
  output logic [511:0] read_data,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata
);

  // codeword 0, line bytes 0 to 31
  lib_sram_64x256 u_sram0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ce),
    .we          (we),
    .addr        (slot),
    .wdata       (write_data[255:0]),
    .rdata       (read_data[255:0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // codeword 1, line bytes 32 to 63
  lib_sram_64x256 u_sram1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (ce),
    .we          (we),
    .addr        (slot),
    .wdata       (write_data[511:256]),
    .rdata       (read_data[511:256]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

endmodule
