// Multi-symbol correction of a buffered line, line-side output register and error events
module codec_line_output
  import menard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [511:0] read_data,
  input  logic [7:0]   tag,
  input  logic [1:0]   class0,
  input  logic [5:0]   single_position0,
  input  logic [1:0]   class1,
  input  logic [5:0]   single_position1,
  input  logic         engine_fail0,
  input  logic [2:0]   engine_count0,
  input  logic [23:0]  engine_position0,
  input  logic [31:0]  engine_value0,
  input  logic         engine_fail1,
  input  logic [2:0]   engine_count1,
  input  logic [23:0]  engine_position1,
  input  logic [31:0]  engine_value1,
  output logic         busy,
  output logic         line_rd_valid,
  input  logic         line_rd_ready,
  output logic [511:0] line_rd_data,
  output logic [7:0]   line_rd_tag,
  output logic         line_rd_poison,
  output logic         err_valid,
  output logic         err_poison,
  output logic         err_codeword,
  output logic [2:0]   err_symbols,
  output logic [5:0]   err_position
);

  localparam logic [1:0] CLASS_SINGLE = 2'd1;
  localparam logic [1:0] CLASS_POISON = 2'd2;
  localparam logic [1:0] CLASS_ENGINE = 2'd3;

  logic [1:0]  class_code [2];
  logic [5:0]  single_position [2];
  logic        engine_fail [2];
  logic [2:0]  engine_count [2];
  logic [23:0] engine_position [2];
  logic [31:0] engine_value [2];

  assign class_code[0] = class0;
  assign class_code[1] = class1;
  assign single_position[0] = single_position0;
  assign single_position[1] = single_position1;
  assign engine_fail[0] = engine_fail0;
  assign engine_fail[1] = engine_fail1;
  assign engine_count[0] = engine_count0;
  assign engine_count[1] = engine_count1;
  assign engine_position[0] = engine_position0;
  assign engine_position[1] = engine_position1;
  assign engine_value[0] = engine_value0;
  assign engine_value[1] = engine_value1;

  // engine corrections
  logic [255:0] correction [2];
  logic         apply [2];

  always_comb begin
    for (int codeword = 0; codeword < 2; codeword++) begin
      apply[codeword] = (class_code[codeword] == CLASS_ENGINE) & ~engine_fail[codeword];
      correction[codeword] = '0;
      for (int entry = 0; entry < MAX_CORRECT; entry++) begin
        for (int data_byte = 0; data_byte < 32; data_byte++) begin
          if ((3'(entry) < engine_count[codeword]) && (engine_position[codeword][6*entry +: 6] == 6'(data_byte + 8))) begin
            correction[codeword][8*data_byte +: 8] = correction[codeword][8*data_byte +: 8] ^ engine_value[codeword][8*entry +: 8];
          end
        end
      end
    end
  end

  // event of each codeword
  logic       event_valid [2];
  logic       event_poison [2];
  logic [2:0] event_symbols [2];
  logic [5:0] event_position [2];

  always_comb begin
    for (int codeword = 0; codeword < 2; codeword++) begin
      event_valid[codeword] = 1'b0;
      event_poison[codeword] = 1'b0;
      event_symbols[codeword] = 3'd0;
      event_position[codeword] = 6'd0;
      case (class_code[codeword])
        CLASS_SINGLE: begin
          event_valid[codeword] = 1'b1;
          event_symbols[codeword] = 3'd1;
          event_position[codeword] = single_position[codeword];
        end
        CLASS_POISON: begin
          event_valid[codeword] = 1'b1;
          event_poison[codeword] = 1'b1;
        end
        CLASS_ENGINE: begin
          if (engine_fail[codeword]) begin
            event_valid[codeword] = 1'b1;
            event_poison[codeword] = 1'b1;
          end else if (engine_count[codeword] != 3'd0) begin
            event_valid[codeword] = 1'b1;
            event_symbols[codeword] = engine_count[codeword];
            event_position[codeword] = engine_position[codeword][5:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // line-side register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_rd_valid <= 1'b0;
      line_rd_tag <= '0;
      line_rd_poison <= 1'b0;
    end else begin
      if (load) begin
        line_rd_valid <= 1'b1;
        line_rd_tag <= tag;
        line_rd_poison <= event_poison[0] | event_poison[1];
      end else if (line_rd_ready) begin
        line_rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line_rd_data[255:0] <= read_data[255:0] ^ (apply[0] ? correction[0] : '0);
      line_rd_data[511:256] <= read_data[511:256] ^ (apply[1] ? correction[1] : '0);
    end
  end

  // events, codeword 0 first, the second one a cycle later
  logic       held_valid;
  logic       held_poison;
  logic [2:0] held_symbols;
  logic [5:0] held_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_poison <= 1'b0;
      err_codeword <= 1'b0;
      err_symbols <= '0;
      err_position <= '0;
      held_valid <= 1'b0;
      held_poison <= 1'b0;
      held_symbols <= '0;
      held_position <= '0;
    end else begin
      held_valid <= load & event_valid[0] & event_valid[1];
      if (load) begin
        held_poison <= event_poison[1];
        held_symbols <= event_symbols[1];
        held_position <= event_position[1];
      end
      if (load) begin
        err_valid <= event_valid[0] | event_valid[1];
        err_codeword <= ~event_valid[0];
        err_poison <= event_valid[0] ? event_poison[0] : event_poison[1];
        err_symbols <= event_valid[0] ? event_symbols[0] : event_symbols[1];
        err_position <= event_valid[0] ? event_position[0] : event_position[1];
      end else begin
        err_valid <= held_valid;
        err_codeword <= 1'b1;
        err_poison <= held_poison;
        err_symbols <= held_symbols;
        err_position <= held_position;
      end
    end
  end

  assign busy = line_rd_valid | err_valid | held_valid;

`ifndef SYNTHESIS
  // Checks wait for the first reset, since a gate-level run starts from random
  // register values before the partition reset is asserted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // loads come at least two cycles apart
  load_only_when_empty : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(load && (line_rd_valid || held_valid)));
`endif

endmodule
