// Read path stages 1 to 4: DFI capture, swizzle undo and syndromes, single-symbol locate.
// Stage 2 sums each device group's four symbols into partial syndromes next to its pins, so that
// stage 3 only adds ten bytes per syndrome. Stage 4 finds the one position j with
// S1 = alpha^j S0 by comparing alpha^r S0 against alpha^-4k S1 (j = 4k + r), and checks the
// remaining syndromes with the rank-one test S(i) S(i+2) = S(i+1)^2, which with S0 and S1 nonzero
// is the same as S(i+1) = alpha^j S(i) for every i.
module codec_read_front
  import menard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [319:0] dfi_rddata,
  input  logic         dfi_rddata_valid,
  input  logic         accept,
  input  logic [79:0]  swap,
  output logic         st4_valid,
  output logic         st4_codeword,
  output logic [255:0] st4_data,
  output logic [63:0]  st4_syndrome,
  output logic         st4_clean,
  output logic         st4_single,
  output logic [5:0]   st4_position,
  output logic [7:0]   st4_value
);

  localparam int GROUP_PINS = 4;
  localparam int GROUPS = SYMBOLS / GROUP_PINS;

  function automatic logic [7:0] gf_square(input logic [7:0] operand);
    logic [7:0] result;
    result = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (operand[bit_index]) begin
        result = result ^ gf_alpha_pow(2 * bit_index);
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] expansion_mask(input int base, input int span, input logic [2:0] bit_index);
    logic [31:0] mask;
    logic [7:0] power;
    mask = '0;
    power = gf_alpha_pow(base);
    for (int offset = 0; offset < span; offset++) begin
      mask[offset] = power[bit_index];
      power = gf_mul(power, 8'h02);
    end
    return mask;
  endfunction

  function automatic logic [SYMBOLS-1:0] index_mask(input int bit_index);
    logic [SYMBOLS-1:0] mask;
    for (int position = 0; position < SYMBOLS; position++) begin
      mask[position] = ((position >> bit_index) & 1) == 1;
    end
    return mask;
  endfunction

  // stage 1: capture at the pins
  // A line is two consecutive valid cycles, so a valid cycle after an invalid one
  // is codeword 0 and the one after a codeword 0 is codeword 1. The count sees
  // every valid cycle, in reset and in the drain too, so dropped cycles never
  // shift the pairing of later ones.
  logic [319:0] st1_data;
  logic         st1_valid;
  logic         st1_codeword;
  logic         codeword_toggle;

  always_ff @(posedge clk) begin
    st1_data <= dfi_rddata;
    st1_codeword <= codeword_toggle;
    codeword_toggle <= dfi_rddata_valid & ~codeword_toggle;
    if (!rst_n) begin
      st1_valid <= 1'b0;
    end else begin
      st1_valid <= dfi_rddata_valid & accept;
    end
  end

  // swizzle undo, logical pin 4n+i from board pin 4n+SWAP<n>[2i+1:2i]
  logic [7:0] pin_symbol [SYMBOLS];

  always_comb begin
    for (int pin = 0; pin < SYMBOLS; pin++) begin
      logic [1:0] field;
      field = swap[8 * (pin / 4) + 2 * (pin % 4) +: 2];
      for (int beat = 0; beat < 8; beat++) begin
        pin_symbol[pin][beat] = st1_data[40 * beat + 4 * (pin / 4) + int'(field)];
      end
    end
  end

  // partial syndromes per device group
  // Bit b of the symbol at position q adds alpha^(i q + b) to S(i). Within a group the positions
  // are consecutive, so we first sum the bits of equal exponent and then expand each sum.
  logic [7:0] group_partial [GROUPS][CHECK_SYMBOLS];

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    for (genvar index = 0; index < CHECK_SYMBOLS; index++) begin : gen_index
      localparam int FIRST_PIN = GROUP_PINS * group;
      localparam int SPAN = index * (GROUP_PINS - 1) + 8;
      logic [SPAN-1:0] exponent_sum;

      always_comb begin
        exponent_sum = '0;
        for (int member = 0; member < GROUP_PINS; member++) begin
          for (int beat = 0; beat < 8; beat++) begin
            exponent_sum[index * member + beat] ^= pin_symbol[FIRST_PIN + member][beat];
          end
        end
      end

      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_bit
        localparam logic [31:0] MASK = expansion_mask(index * pin_position(FIRST_PIN), SPAN, 3'(bit_index));
        assign group_partial[group][index][bit_index] = ^(exponent_sum & MASK[SPAN-1:0]);
      end
    end
  end

  // stage 2
  logic [255:0] st2_data;
  logic [7:0]   st2_partial [GROUPS][CHECK_SYMBOLS];
  logic         st2_valid;
  logic         st2_codeword;

  always_ff @(posedge clk) begin
    for (int pin = 0; pin < DATA_SYMBOLS; pin++) begin
      st2_data[8 * pin +: 8] <= pin_symbol[pin];
    end
    st2_partial <= group_partial;
    st2_codeword <= st1_codeword;
    if (!rst_n) begin
      st2_valid <= 1'b0;
    end else begin
      st2_valid <= st1_valid;
    end
  end

  // syndrome sums
  logic [63:0] syndrome_sum;

  always_comb begin
    for (int index = 0; index < CHECK_SYMBOLS; index++) begin
      syndrome_sum[8 * index +: 8] = 8'h00;
      for (int group = 0; group < GROUPS; group++) begin
        syndrome_sum[8 * index +: 8] = syndrome_sum[8 * index +: 8] ^ st2_partial[group][index];
      end
    end
  end

  // stage 3
  logic [255:0] st3_data;
  logic [63:0]  st3_syndrome;
  logic         st3_valid;
  logic         st3_codeword;

  always_ff @(posedge clk) begin
    st3_data <= st2_data;
    st3_syndrome <= syndrome_sum;
    st3_codeword <= st2_codeword;
    if (!rst_n) begin
      st3_valid <= 1'b0;
    end else begin
      st3_valid <= st2_valid;
    end
  end

  // candidate position
  logic [7:0]  syndrome [CHECK_SYMBOLS];
  logic [7:0]  scaled_first [4];
  logic [7:0]  scaled_second [SYMBOLS / 4];
  logic [SYMBOLS-1:0] position_match;
  logic [5:0]  match_position;

  for (genvar offset = 0; offset < 4; offset++) begin : gen_first
    localparam logic [7:0] FACTOR = gf_alpha_pow(offset);
    assign scaled_first[offset] = gf_mul(syndrome[0], FACTOR);
  end

  for (genvar block = 0; block < SYMBOLS / 4; block++) begin : gen_second
    localparam logic [7:0] FACTOR = gf_alpha_pow(255 - 4 * block);
    assign scaled_second[block] = gf_mul(syndrome[1], FACTOR);
  end

  always_comb begin
    for (int index = 0; index < CHECK_SYMBOLS; index++) begin
      syndrome[index] = st3_syndrome[8 * index +: 8];
    end
    for (int position = 0; position < SYMBOLS; position++) begin
      position_match[position] = scaled_first[position % 4] == scaled_second[position / 4];
    end
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : gen_match_position
    localparam logic [SYMBOLS-1:0] MASK = index_mask(bit_index);
    assign match_position[bit_index] = |(position_match & MASK);
  end

  // rank-one check
  logic [5:0] minor_zero;

  always_comb begin
    for (int index = 0; index < CHECK_SYMBOLS - 2; index++) begin
      minor_zero[index] = gf_mul(syndrome[index], syndrome[index + 2]) == gf_square(syndrome[index + 1]);
    end
  end

  // stage 4
  always_ff @(posedge clk) begin
    st4_data <= st3_data;
    st4_syndrome <= st3_syndrome;
    st4_codeword <= st3_codeword;
    st4_clean <= st3_syndrome == 64'd0;
    st4_single <= (syndrome[0] != 8'h00) && (position_match != '0) && (&minor_zero);
    st4_position <= match_position;
    st4_value <= syndrome[0];
    if (!rst_n) begin
      st4_valid <= 1'b0;
    end else begin
      st4_valid <= st3_valid;
    end
  end

endmodule
