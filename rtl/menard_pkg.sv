// Menard-ECC constants and GF(2^8) arithmetic
package menard_pkg;

  // chipkill code
  localparam int SYMBOLS = 40;
  localparam int DATA_SYMBOLS = 32;
  localparam int CHECK_SYMBOLS = 8;
  localparam int MAX_CORRECT = 4;
  localparam logic [7:0] FIELD_POLY_LOW = 8'h1D;

  // channel sizes
  localparam int DFI_WIDTH = 320;
  localparam int LINE_WIDTH = 512;
  localparam int CODEWORD_DATA_WIDTH = 256;
  localparam int ADDR_WIDTH = 30;
  localparam int TAG_WIDTH = 8;
  localparam int SLOT_WIDTH = 6;
  localparam int SCAN_CHAINS = 9;

  // read and write timing
  localparam int READ_LATENCY = 8;
  localparam int WRITE_LATENCY = 6;
  localparam int READ_INFLIGHT_MAX = 16;
  localparam int ROUND_TRIP_MAX = 48;
  localparam int DRAIN_CYCLES = 64;
  localparam int SYNDROME_QUEUE_DEPTH = 16;
  localparam int READ_BUFFER_SLOTS = 64;
  localparam int WRITE_SLOTS = 64;

  // multi-symbol stage
  localparam int SEARCH_WIDTH = 5;

  // top level
  localparam int PARTITIONS = 8;
  localparam int WAKE_RESET_CYCLES = 64;
  localparam int LOG_ENTRIES = 16;
  localparam int REGIONS = 8;
  localparam int SWAP_NIBBLES = 10;

  // ring bytes
  localparam logic [7:0] RING_IDLE = 8'h00;
  localparam logic [7:0] PARTITION_ID = 8'hC0;
  localparam logic [7:0] TOP_ID = 8'h7A;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY_LOW : 8'h00);
    end
    return product;
  endfunction

  // alpha to a non-negative power, for constants
  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < (exponent % 255); step++) begin
      value = gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // codeword position of logical pin p
  function automatic int pin_position(input int pin);
    return (pin < DATA_SYMBOLS) ? pin + CHECK_SYMBOLS : pin - DATA_SYMBOLS;
  endfunction

endpackage
