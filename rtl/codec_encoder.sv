// RS(40,32) check symbols of one codeword per cycle, in two stages.
// Each check bit is a fixed XOR of data bits. We build the bit matrix at
// elaboration from the generator polynomial, so synthesis sees only XOR trees.
module codec_encoder
  import menard_pkg::*;
(
  input  logic         clk,
  input  logic [255:0] data,
  output logic [255:0] data_out,
  output logic [63:0]  check
);

  // bit 8p+i of row 8j+k: data bit i of byte p reaches bit k of check symbol j
  function automatic logic [63:0][255:0] check_matrix();
    logic [7:0] generator [9];
    logic [7:0] remainder [8];
    logic [7:0] root;
    logic [7:0] top;
    logic [7:0] product;
    logic [63:0][255:0] matrix;

    // g(x) = (x + alpha^0) ... (x + alpha^7)
    for (int j = 0; j < 9; j++) begin
      generator[j] = 8'h00;
    end
    generator[0] = 8'h01;
    for (int i = 0; i < CHECK_SYMBOLS; i++) begin
      root = gf_alpha_pow(i);
      for (int j = 8; j > 0; j--) begin
        generator[j] = generator[j - 1] ^ gf_mul(generator[j], root);
      end
      generator[0] = gf_mul(generator[0], root);
    end

    // x^(p+8) mod g(x) for data byte p
    for (int j = 0; j < 8; j++) begin
      remainder[j] = generator[j];
    end
    for (int b = 0; b < 64; b++) begin
      matrix[b] = '0;
    end
    for (int p = 0; p < DATA_SYMBOLS; p++) begin
      for (int j = 0; j < CHECK_SYMBOLS; j++) begin
        for (int i = 0; i < 8; i++) begin
          product = gf_mul(remainder[j], 8'(1 << i));
          for (int k = 0; k < 8; k++) begin
            matrix[8 * j + k][8 * p + i] = product[k];
          end
        end
      end
      top = remainder[7];
      for (int j = 7; j > 0; j--) begin
        remainder[j] = remainder[j - 1] ^ gf_mul(top, generator[j]);
      end
      remainder[0] = gf_mul(top, generator[0]);
    end
    return matrix;
  endfunction

  localparam logic [63:0][255:0] CHECK_MATRIX = check_matrix();

  logic [255:0] stage_data;
  logic [63:0]  partial_low;
  logic [63:0]  partial_high;
  logic [63:0]  partial_low_next;
  logic [63:0]  partial_high_next;

  // stage 1: half sums over bytes 0..15 and 16..31
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      partial_low_next[b] = ^(data[127:0] & CHECK_MATRIX[b][127:0]);
      partial_high_next[b] = ^(data[255:128] & CHECK_MATRIX[b][255:128]);
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= data;
    partial_low <= partial_low_next;
    partial_high <= partial_high_next;
  end

  // stage 2
  always_ff @(posedge clk) begin
    data_out <= stage_data;
    check <= partial_low ^ partial_high;
  end

endmodule
