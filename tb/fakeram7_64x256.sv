// Behavioural model of fakeram7_64x256: read data registered on the clock edge.
// +sram_stuck_word=W +sram_stuck_bit=B holds that bit of word W at zero in every instance.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];
  int stuck_word;
  int stuck_bit;
  bit stuck_enable;

  initial begin
    stuck_enable = 1'b0;
    if ($value$plusargs("sram_stuck_word=%d", stuck_word)) begin
      if ($value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
        stuck_enable = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (stuck_enable && (int'(addr_in) == stuck_word)) begin
          rd_out[stuck_bit] <= 1'b0;
        end
      end
    end
  end

endmodule
