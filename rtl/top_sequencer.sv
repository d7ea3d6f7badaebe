// Power sequencer for the VDD_MC partitions
//
// Park waits for the controller's request and every partition's idle, has the ring node
// bypass the segments, then clamps, resets and stops the partitions before the regulator
// is switched off. Wake powers up, runs the clocks under reset and clamps, opens the
// partitions and switches the segments back in. Every output is a flop, because most
// of them cross into ring_clk or leave the chip.
module top_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_park_req,
  input  logic [7:0] part_idle,
  input  logic       vreg_mc_good,
  input  logic       segments_in_ack,
  output logic       segments_in_req,
  output logic       part_reset,
  output logic       clocks_on,
  output logic [7:0] partition_clamp_open,
  output logic [7:0] partition_reset,
  output logic [7:0] partition_clocks_on,
  output logic       vreg_mc_en,
  output logic       vreg_mc_good_synced,
  output logic       ctl_parked,
  output logic [3:0] state
);

  import menard_pkg::*;

  typedef enum logic [3:0] {
    RUN       = 4'd0,
    WAIT_IDLE = 4'd1,
    BYPASS    = 4'd2,
    CLAMP     = 4'd3,
    POWER_OFF = 4'd4,
    PARKED    = 4'd5,
    POWER_ON  = 4'd6,
    RESET     = 4'd7,
    OPEN      = 4'd8,
    SWITCH_IN = 4'd9
  } sequencer_state_t;

  localparam int CLAMP_STEPS = 4;
  localparam int STEP_WIDTH = $clog2(WAKE_RESET_CYCLES);

  sequencer_state_t      current_state;
  sequencer_state_t      next_state;
  logic [STEP_WIDTH-1:0] step;
  logic                  step_last;
  logic                  power_good;
  logic                  segments_in;
  logic                  next_clamp_open;
  logic                  next_part_reset;
  logic                  next_clocks_on;
  logic                  next_vreg_mc_en;
  logic                  next_segments_in_req;
  logic                  park_request;
  logic                  all_idle;

  // asynchronous inputs
  lib_sync2 u_power_good_sync (
    .clk      (clk),
    .data_in  (vreg_mc_good),
    .data_out (power_good)
  );

  lib_sync2 u_segments_ack_sync (
    .clk      (clk),
    .data_in  (segments_in_ack),
    .data_out (segments_in)
  );

  // The request arrives late in the cycle and the idle reports come from both
  // ends of the top, while the partition copies of the controls lie up to 1 mm
  // away. Both are therefore registered before the next state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_request <= 1'b0;
      all_idle <= 1'b0;
    end else begin
      park_request <= ctl_park_req;
      all_idle <= &part_idle;
    end
  end

  // step limits
  always_comb begin
    case (current_state)
      CLAMP:   step_last = (step == STEP_WIDTH'(CLAMP_STEPS - 1));
      RESET:   step_last = (step == STEP_WIDTH'(WAKE_RESET_CYCLES - 1));
      default: step_last = 1'b0;
    endcase
  end

  // state transitions
  // Park also waits for the segments to be switched in, because a ring reset leaves them
  // bypassed for a while and a low acknowledge would then be taken for the bypass.
  always_comb begin
    next_state = current_state;
    case (current_state)
      RUN: begin
        if (park_request) begin
          next_state = WAIT_IDLE;
        end
      end
      WAIT_IDLE: begin
        if (!park_request) begin
          next_state = RUN;
        end else if (all_idle && segments_in) begin
          next_state = BYPASS;
        end
      end
      BYPASS: begin
        if (!segments_in) begin
          next_state = CLAMP;
        end
      end
      CLAMP: begin
        if (step_last) begin
          next_state = POWER_OFF;
        end
      end
      POWER_OFF: begin
        if (!power_good) begin
          next_state = PARKED;
        end
      end
      PARKED: begin
        if (!park_request) begin
          next_state = POWER_ON;
        end
      end
      POWER_ON: begin
        if (power_good) begin
          next_state = RESET;
        end
      end
      RESET: begin
        if (step_last) begin
          next_state = OPEN;
        end
      end
      OPEN: begin
        next_state = SWITCH_IN;
      end
      SWITCH_IN: begin
        if (segments_in) begin
          next_state = RUN;
        end
      end
      default: begin
        next_state = POWER_ON;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_state <= POWER_ON;
      step <= '0;
    end else begin
      current_state <= next_state;
      if (next_state != current_state) begin
        step <= '0;
      end else begin
        step <= step + 1'b1;
      end
    end
  end

  // outputs of the next state
  // Within CLAMP the clamps close in step 0, resets assert from step 1 and the clocks
  // stop from step 3, so the partitions see two clock edges with reset asserted.
  always_comb begin
    next_clamp_open = 1'b0;
    next_part_reset = 1'b1;
    next_clocks_on = 1'b0;
    next_vreg_mc_en = 1'b1;
    next_segments_in_req = segments_in_req;
    case (next_state)
      RUN, WAIT_IDLE: begin
        next_clamp_open = 1'b1;
        next_part_reset = 1'b0;
        next_clocks_on = 1'b1;
        next_segments_in_req = 1'b1;
      end
      BYPASS: begin
        next_clamp_open = 1'b1;
        next_part_reset = 1'b0;
        next_clocks_on = 1'b1;
        next_segments_in_req = 1'b0;
      end
      CLAMP: begin
        if (next_state != current_state) begin
          next_part_reset = 1'b0;
          next_clocks_on = 1'b1;
        end else begin
          next_clocks_on = (step < STEP_WIDTH'(2));
        end
      end
      POWER_OFF, PARKED: begin
        next_vreg_mc_en = 1'b0;
        next_segments_in_req = 1'b0;
      end
      RESET: begin
        next_clocks_on = 1'b1;
      end
      OPEN: begin
        next_clamp_open = 1'b1;
        next_part_reset = 1'b0;
        next_clocks_on = 1'b1;
      end
      SWITCH_IN: begin
        next_clamp_open = 1'b1;
        next_part_reset = 1'b0;
        next_clocks_on = 1'b1;
        next_segments_in_req = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // A core reset keeps the segment request where the ring node already is, so that it
  // leaves the ring bypass state unchanged. The block is kept because synthesis would
  // otherwise merge part_reset and clocks_on into partition 7's copies, which load the
  // same values, and the netlist would lose the RTL's register names.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_reset <= 1'b1;
      clocks_on <= 1'b0;
      vreg_mc_en <= 1'b1;
      segments_in_req <= segments_in;
      ctl_parked <= 1'b0;
    end else begin
      part_reset <= next_part_reset;
      clocks_on <= next_clocks_on;
      vreg_mc_en <= next_vreg_mc_en;
      segments_in_req <= next_segments_in_req;
      ctl_parked <= (next_state == PARKED);
    end
  end

  // One copy of the partition controls for each partition. The single clamp
  // register drove 96 flops across the whole top and missed timing by 117 ps
  // after placement, so each copy is kept apart and placed toward its own
  // partition.
  for (genvar k = 0; k < 8; k++) begin : g_partition
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        partition_clamp_open[k] <= 1'b0;
        partition_reset[k] <= 1'b1;
        partition_clocks_on[k] <= 1'b0;
      end else begin
        partition_clamp_open[k] <= next_clamp_open;
        partition_reset[k] <= next_part_reset;
        partition_clocks_on[k] <= next_clocks_on;
      end
    end
  end

  assign state = current_state;
  assign vreg_mc_good_synced = power_good;

endmodule
