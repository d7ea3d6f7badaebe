// Four-state park and wake of the top netlist with VDD_MC dropped in between
`timescale 1ns/1ps

module sim_power_cycle;

  localparam real CLK_PERIOD = 0.938;
  localparam real RING_PERIOD = 8.0;

  // Regulator: power-good follows the enable after these delays, and the rail
  // itself goes down between enable and power-good and is up before power-good
  localparam real GOOD_FALL_NS = 200.0;
  localparam real GOOD_RISE_NS = 300.0;
  localparam real RAIL_FALL_NS = 100.0;
  localparam real RAIL_RISE_NS = 250.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic ctl_park_req = 1'b0;
  logic ctl_parked;
  logic ctl_err_irq;
  logic vreg_mc_en;
  logic vreg_mc_good = 1'b0;
  logic [7:0] ring_in = 8'h00;
  logic [7:0] ring_out;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Subchannel ports, inputs idle
`define SUBCHANNEL(k) \
  logic [319:0] dfi``k``_rddata = '0; \
  logic         dfi``k``_rddata_valid = 1'b0; \
  logic [319:0] dfi``k``_wrdata; \
  logic         dfi``k``_wrdata_en; \
  logic         line``k``_rd_req_valid = 1'b0; \
  logic         line``k``_rd_req_ready; \
  logic [29:0]  line``k``_rd_req_addr = '0; \
  logic [7:0]   line``k``_rd_req_tag = '0; \
  logic         line``k``_rd_valid; \
  logic         line``k``_rd_ready = 1'b0; \
  logic [511:0] line``k``_rd_data; \
  logic [7:0]   line``k``_rd_tag; \
  logic         line``k``_rd_poison; \
  logic         line``k``_wr_valid = 1'b0; \
  logic         line``k``_wr_ready; \
  logic [5:0]   line``k``_wr_slot = '0; \
  logic [511:0] line``k``_wr_data = '0; \
  logic         line``k``_wr_issue_valid = 1'b0; \
  logic         line``k``_wr_issue_ready; \
  logic [5:0]   line``k``_wr_issue_slot = '0; \
  wire  [4:0]   control``k`` = {dfi``k``_wrdata_en, line``k``_rd_req_ready, line``k``_rd_valid, \
                                line``k``_wr_ready, line``k``_wr_issue_ready};

  `SUBCHANNEL(0)
  `SUBCHANNEL(1)
  `SUBCHANNEL(2)
  `SUBCHANNEL(3)
  `SUBCHANNEL(4)
  `SUBCHANNEL(5)
  `SUBCHANNEL(6)
  `SUBCHANNEL(7)

  menard_top dut (.*);

  // Top control outputs that must never be unknown once reset has acted
  wire [40+11-1:0] control_outputs = {control0, control1, control2, control3, control4, control5,
                                      control6, control7, ctl_parked, ctl_err_irq, vreg_mc_en,
                                      ring_out};

  // Regulator model
  logic rail_on;

  always @(vreg_mc_en) begin
    if (vreg_mc_en === 1'b1) begin
      rail_on <= #(RAIL_RISE_NS) 1'b1;
      vreg_mc_good <= #(GOOD_RISE_NS) 1'b1;
    end else if (vreg_mc_en === 1'b0) begin
      rail_on <= #(RAIL_FALL_NS) 1'b0;
      vreg_mc_good <= #(GOOD_FALL_NS) 1'b0;
    end
  end

  // Every partition output is unknown while the rail is down
`define PARTITION_OFF(k) \
  force dut.u_codec``k``.dfi_wrdata = 'x; \
  force dut.u_codec``k``.dfi_wrdata_en = 1'bx; \
  force dut.u_codec``k``.line_rd_req_ready = 1'bx; \
  force dut.u_codec``k``.line_rd_valid = 1'bx; \
  force dut.u_codec``k``.line_rd_data = 'x; \
  force dut.u_codec``k``.line_rd_tag = 'x; \
  force dut.u_codec``k``.line_rd_poison = 1'bx; \
  force dut.u_codec``k``.line_wr_ready = 1'bx; \
  force dut.u_codec``k``.line_wr_issue_ready = 1'bx; \
  force dut.u_codec``k``.err_valid = 1'bx; \
  force dut.u_codec``k``.err_poison = 1'bx; \
  force dut.u_codec``k``.err_codeword = 1'bx; \
  force dut.u_codec``k``.err_symbols = 'x; \
  force dut.u_codec``k``.err_position = 'x; \
  force dut.u_codec``k``.idle = 1'bx; \
  force dut.u_codec``k``.ring_out = 'x; \
  force dut.u_codec``k``.scan_out = 'x;

`define PARTITION_ON(k) \
  release dut.u_codec``k``.dfi_wrdata; \
  release dut.u_codec``k``.dfi_wrdata_en; \
  release dut.u_codec``k``.line_rd_req_ready; \
  release dut.u_codec``k``.line_rd_valid; \
  release dut.u_codec``k``.line_rd_data; \
  release dut.u_codec``k``.line_rd_tag; \
  release dut.u_codec``k``.line_rd_poison; \
  release dut.u_codec``k``.line_wr_ready; \
  release dut.u_codec``k``.line_wr_issue_ready; \
  release dut.u_codec``k``.err_valid; \
  release dut.u_codec``k``.err_poison; \
  release dut.u_codec``k``.err_codeword; \
  release dut.u_codec``k``.err_symbols; \
  release dut.u_codec``k``.err_position; \
  release dut.u_codec``k``.idle; \
  release dut.u_codec``k``.ring_out; \
  release dut.u_codec``k``.scan_out;

  int rail_drops = 0;

  always @(rail_on) begin
    if (rail_on) begin
      `PARTITION_ON(0)
      `PARTITION_ON(1)
      `PARTITION_ON(2)
      `PARTITION_ON(3)
      `PARTITION_ON(4)
      `PARTITION_ON(5)
      `PARTITION_ON(6)
      `PARTITION_ON(7)
      $display("%0.1f ns: VDD_MC up, partition outputs released", $realtime);
    end else begin
      `PARTITION_OFF(0)
      `PARTITION_OFF(1)
      `PARTITION_OFF(2)
      `PARTITION_OFF(3)
      `PARTITION_OFF(4)
      `PARTITION_OFF(5)
      `PARTITION_OFF(6)
      `PARTITION_OFF(7)
      rail_drops++;
      $display("%0.1f ns: VDD_MC down, partition outputs forced unknown", $realtime);
    end
  end

  // Watched top registers and clamp controls, listed from the netlist
  `include "power_cycle_watch.svh"

  // Checks on every falling clk edge once reset has acted
  bit checking = 1'b0;
  int samples = 0;
  int samples_off = 0;
  int failures = 0;
  string phase = "reset";

  always @(negedge clk) begin
    if (checking) begin
      int unknown;
      string first;
      unknown = 0;
      first = "";
      samples++;
      samples_off += !rail_on;
      if ($isunknown(control_outputs)) begin
        unknown++;
        first = $sformatf("control outputs %b", control_outputs);
      end
      check_watched(unknown, first);
      if (unknown != 0) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL  %0.1f ns (%s, VDD_MC %s): %0d unknown, first %s", $realtime, phase,
                   rail_on ? "up" : "down", unknown, first);
        end
      end
    end
  end

`define WAIT_FOR(signal, value, limit_ns, what) \
  begin \
    real start; \
    start = $realtime; \
    while (signal !== value && $realtime - start <= limit_ns) @(negedge clk); \
    if (signal === value) begin \
      $display("%0.1f ns: %s", $realtime, what); \
    end else begin \
      $display("FAIL  %s not seen within %0.0f ns", what, limit_ns); \
      failures++; \
    end \
  end

  initial begin
    int data_known;
    int clamps_open;
    #0.1;
    rail_on = 1'b0;

    // Both resets together; the synchronizers need two edges of their clocks
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    phase = "power-up";

    // Reset leaves the sequencer in POWER_ON, which brings the rail up
    `WAIT_FOR(vreg_mc_en, 1'b1, 100.0, "vreg_mc_en high after reset")
    #(GOOD_RISE_NS + 1500.0);
    phase = "run";
    #500.0;

    // Park, with the rail dropping after vreg_mc_en falls
    phase = "park";
    ctl_park_req = 1'b1;
    `WAIT_FOR(vreg_mc_en, 1'b0, 4000.0, "vreg_mc_en low")
    `WAIT_FOR(ctl_parked, 1'b1, 1000.0, "ctl_parked high")
    count_clamps(data_known, clamps_open);
    if (rail_on !== 1'b0 || data_known != 0 || clamps_open != 0) begin
      $display("FAIL  parked with VDD_MC %s, %0d clamp inputs known and %0d clamps open",
               rail_on ? "up" : "down", data_known, clamps_open);
      failures++;
    end
    phase = "parked";
    #300.0;

    // Wake
    phase = "wake";
    ctl_park_req = 1'b0;
    `WAIT_FOR(vreg_mc_en, 1'b1, 500.0, "vreg_mc_en high")
    `WAIT_FOR(vreg_mc_good, 1'b1, 1000.0, "vreg_mc_good high")
    `WAIT_FOR(ctl_parked, 1'b0, 500.0, "ctl_parked low")
    #1500.0;
    phase = "run after wake";
    #500.0;
    count_clamps(data_known, clamps_open);
    if (clamps_open != CLAMPS) begin
      $display("FAIL  %0d of %0d clamps open after wake", clamps_open, CLAMPS);
      failures++;
    end

    if (rail_drops < 2 || samples_off == 0) begin
      $display("FAIL  the rail dropped %0d times, %0d samples with it down", rail_drops, samples_off);
      failures++;
    end
    $display("%0d samples, %0d with VDD_MC down, %0d watched registers and clamp controls",
             samples, samples_off, WATCHED);
    $display("sim_power_cycle: %s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
