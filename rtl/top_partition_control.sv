// Per-partition copies of the sequencer's controls and registers for the partition's reports.
// Each copy sits beside its partition, so that no control net crosses the whole top in one
// cycle. The copies lag the sequencer by one cycle, which keeps its order of clamps, resets
// and clocks. A reset synchronizer of its own closes the clamps in the first cycle of reset.
module top_partition_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clamp_open,
  input  logic       part_reset,
  input  logic       clocks_on,
  output logic       open,
  output logic       part_rst_n,
  output logic       part_clocks_on,
  input  logic       idle,
  input  logic       err_valid,
  input  logic       err_poison,
  input  logic       err_codeword,
  input  logic [2:0] err_symbols,
  input  logic [5:0] err_position,
  output logic       idle_q,
  output logic       err_valid_q,
  output logic       err_poison_q,
  output logic       err_codeword_q,
  output logic [2:0] err_symbols_q,
  output logic [5:0] err_position_q
);

  logic local_rst_n;
  logic open_q;
  logic reset_q;

  lib_sync2 u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (local_rst_n)
  );

  // sequencer copies
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      open_q <= 1'b0;
      reset_q <= 1'b1;
      part_clocks_on <= 1'b0;
    end else begin
      open_q <= clamp_open;
      reset_q <= part_reset;
      part_clocks_on <= clocks_on;
    end
  end

  // The synchronized reset closes the clamps and request gates in its own first
  // cycle, because the partition's registered readies stay high until its first
  // reset edge.
  assign open = open_q & local_rst_n;
  assign part_rst_n = local_rst_n & ~reset_q;

  // partition reports
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      idle_q <= 1'b0;
      err_valid_q <= 1'b0;
    end else begin
      idle_q <= idle;
      err_valid_q <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    err_poison_q <= err_poison;
    err_codeword_q <= err_codeword;
    err_symbols_q <= err_symbols;
    err_position_q <= err_position;
  end

endmodule
