// Four-state power cycles of the top netlist: VDD_MC lost in mid-traffic without a park, and a park with lines in flight
`timescale 1ns/1ps

module sim_power_cycle;

  import tb_code_pkg::*;

  localparam real CLK_PERIOD = 0.938;
  localparam real RING_PERIOD = 8.0;
  localparam int CHANNELS = 8;
  localparam int WRITE_LATENCY = 6;
  localparam int PHY_DELAY = 10;
  localparam int READS_IN_FLIGHT = 8;
  localparam int LINES_PER_PHASE = 12;
  localparam logic [79:0] IDENTITY_SWAP = {10{8'hE4}};
  localparam int STOP_AFTER_FAILURE = 1000;

  // Regulator: power-good follows the enable after these delays, and the rail
  // itself goes down between enable and power-good and is up before power-good
  localparam real GOOD_FALL_NS = 200.0;
  localparam real GOOD_RISE_NS = 300.0;
  localparam real RAIL_FALL_NS = 100.0;
  localparam real RAIL_RISE_NS = 250.0;

  // Supply loss: the regulator reports it after this delay, and the host holds
  // both top resets for the given time
  localparam real FAULT_GOOD_NS = 50.0;
  localparam real RESET_HOLD_NS = 64.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic ctl_park_req = 1'b0;
  wire  ctl_parked;
  wire  ctl_err_irq;
  wire  vreg_mc_en;
  wire  vreg_mc_good;
  logic [7:0] ring_in = 8'h00;
  wire  [7:0] ring_out;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;
  longint cycle = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  always @(posedge clk) cycle++;

  // subchannels
  logic [CHANNELS-1:0][319:0] dfi_rddata = '0;
  logic [CHANNELS-1:0]        dfi_rddata_valid = '0;
  wire  [CHANNELS-1:0][319:0] dfi_wrdata;
  wire  [CHANNELS-1:0]        dfi_wrdata_en;
  logic [CHANNELS-1:0]        line_rd_req_valid = '0;
  wire  [CHANNELS-1:0]        line_rd_req_ready;
  logic [CHANNELS-1:0][29:0]  line_rd_req_addr = '0;
  logic [CHANNELS-1:0][7:0]   line_rd_req_tag = '0;
  wire  [CHANNELS-1:0]        line_rd_valid;
  logic [CHANNELS-1:0]        line_rd_ready = '0;
  wire  [CHANNELS-1:0][511:0] line_rd_data;
  wire  [CHANNELS-1:0][7:0]   line_rd_tag;
  wire  [CHANNELS-1:0]        line_rd_poison;
  logic [CHANNELS-1:0]        line_wr_valid = '0;
  wire  [CHANNELS-1:0]        line_wr_ready;
  logic [CHANNELS-1:0][5:0]   line_wr_slot = '0;
  logic [CHANNELS-1:0][511:0] line_wr_data = '0;
  logic [CHANNELS-1:0]        line_wr_issue_valid = '0;
  wire  [CHANNELS-1:0]        line_wr_issue_ready;
  logic [CHANNELS-1:0][5:0]   line_wr_issue_slot = '0;

`define SUBCHANNEL_PORTS(k) \
    .dfi``k``_rddata (dfi_rddata[k]), \
    .dfi``k``_rddata_valid (dfi_rddata_valid[k]), \
    .dfi``k``_wrdata (dfi_wrdata[k]), \
    .dfi``k``_wrdata_en (dfi_wrdata_en[k]), \
    .line``k``_rd_req_valid (line_rd_req_valid[k]), \
    .line``k``_rd_req_ready (line_rd_req_ready[k]), \
    .line``k``_rd_req_addr (line_rd_req_addr[k]), \
    .line``k``_rd_req_tag (line_rd_req_tag[k]), \
    .line``k``_rd_valid (line_rd_valid[k]), \
    .line``k``_rd_ready (line_rd_ready[k]), \
    .line``k``_rd_data (line_rd_data[k]), \
    .line``k``_rd_tag (line_rd_tag[k]), \
    .line``k``_rd_poison (line_rd_poison[k]), \
    .line``k``_wr_valid (line_wr_valid[k]), \
    .line``k``_wr_ready (line_wr_ready[k]), \
    .line``k``_wr_slot (line_wr_slot[k]), \
    .line``k``_wr_data (line_wr_data[k]), \
    .line``k``_wr_issue_valid (line_wr_issue_valid[k]), \
    .line``k``_wr_issue_ready (line_wr_issue_ready[k]), \
    .line``k``_wr_issue_slot (line_wr_issue_slot[k]),

  menard_top dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    `SUBCHANNEL_PORTS(0)
    `SUBCHANNEL_PORTS(1)
    `SUBCHANNEL_PORTS(2)
    `SUBCHANNEL_PORTS(3)
    `SUBCHANNEL_PORTS(4)
    `SUBCHANNEL_PORTS(5)
    `SUBCHANNEL_PORTS(6)
    `SUBCHANNEL_PORTS(7)
    .ctl_park_req (ctl_park_req),
    .ctl_parked   (ctl_parked),
    .ctl_err_irq  (ctl_err_irq),
    .vreg_mc_en   (vreg_mc_en),
    .vreg_mc_good (vreg_mc_good),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Top control outputs that must never be unknown once reset has acted
  wire [5*CHANNELS+11-1:0] control_outputs = {dfi_wrdata_en, line_rd_req_ready, line_rd_valid, line_wr_ready,
                                              line_wr_issue_ready, ctl_parked, ctl_err_irq, vreg_mc_en, ring_out};

  // Every top output that a partition drives through a clamp. The top's scan_out
  // is not among them, because scan insertion ends the chains in top registers.
  wire [CHANNELS*(320+1+1+1+512+8+1+1+1)-1:0] clamped_outputs =
    {dfi_wrdata, dfi_wrdata_en, line_rd_req_ready, line_rd_valid, line_rd_data, line_rd_tag, line_rd_poison,
     line_wr_ready, line_wr_issue_ready};

  function automatic string clamped_nonzero();
    string ports;
    ports = "";
    for (int k = 0; k < CHANNELS; k++) begin
      if (dfi_wrdata[k] !== '0) ports = {ports, $sformatf(" dfi%0d_wrdata", k)};
      if (dfi_wrdata_en[k] !== 1'b0) ports = {ports, $sformatf(" dfi%0d_wrdata_en", k)};
      if (line_rd_req_ready[k] !== 1'b0) ports = {ports, $sformatf(" line%0d_rd_req_ready", k)};
      if (line_rd_valid[k] !== 1'b0) ports = {ports, $sformatf(" line%0d_rd_valid", k)};
      if (line_rd_data[k] !== '0) ports = {ports, $sformatf(" line%0d_rd_data", k)};
      if (line_rd_tag[k] !== '0) ports = {ports, $sformatf(" line%0d_rd_tag", k)};
      if (line_rd_poison[k] !== 1'b0) ports = {ports, $sformatf(" line%0d_rd_poison", k)};
      if (line_wr_ready[k] !== 1'b0) ports = {ports, $sformatf(" line%0d_wr_ready", k)};
      if (line_wr_issue_ready[k] !== 1'b0) ports = {ports, $sformatf(" line%0d_wr_issue_ready", k)};
    end
    return ports;
  endfunction

  // checks
  typedef enum int {
    OUTPUTS_KNOWN,
    REGISTERS_KNOWN,
    CLAMPED_ZERO,
    INJECTION,
    SEQUENCE,
    CONFIGURATION,
    READ_LINES,
    WRITE_WORDS,
    PARK,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT];
  int check_passes [CHECK_COUNT];
  int check_failures [CHECK_COUNT];

  initial begin
    check_name[OUTPUTS_KNOWN] = "top control outputs known on every clk cycle once the top's reset has acted, outside the loss windows";
    check_name[REGISTERS_KNOWN] = "watched top control registers known on every clk cycle once the top's reset has acted, outside the loss windows";
    check_name[CLAMPED_ZERO] = "every clamp closed and every clamped top output zero on every clk cycle with VDD_MC down, outside the loss windows";
    check_name[INJECTION] = "lines in flight at each loss, unknowns reach the top during it, partition registers unknown when VDD_MC returns";
    check_name[SEQUENCE] = "vreg_mc_en, vreg_mc_good, ctl_parked and the sequencer's wake as specified, every clamp open after wake";
    check_name[CONFIGURATION] = "segments switched in, CONFIGURE taken without NACK by every partition, readies high after the drain";
    check_name[READ_LINES] = "every read line returned in order with its data, tag and no poison";
    check_name[WRITE_WORDS] = "both codewords of every issued write on DFI exactly 6 and 7 cycles after the issue";
    check_name[PARK] = "park with reads and writes in flight: WAIT_IDLE while lines are held, none left at vreg_mc_en low, clamps closed on unknown inputs";
  end

  longint first_failure_cycle = -1;

  function automatic void record(input check_t check, input bit passed, input string message);
    if (passed) begin
      check_passes[check]++;
    end else begin
      check_failures[check]++;
      if (first_failure_cycle < 0) begin
        first_failure_cycle = cycle;
      end
      if (check_failures[check] <= 5) begin
        $display("FAIL  %0.1f ns: %s", $realtime, message);
      end
    end
  endfunction

  // Regulator model, with a fault that takes the rail and then power-good away
  logic rail_enabled = 1'b0;
  logic good_enabled = 1'b0;
  logic fault = 1'b0;
  logic fault_reported = 1'b0;
  logic rail_on = 1'bx;

  always @(rail_enabled or fault) rail_on = rail_enabled & ~fault;
  initial #0.1 rail_on = rail_enabled & ~fault;

  assign vreg_mc_good = good_enabled & ~fault_reported;

  always @(vreg_mc_en) begin
    if (vreg_mc_en === 1'b1) begin
      rail_enabled <= #(RAIL_RISE_NS) 1'b1;
      good_enabled <= #(GOOD_RISE_NS) 1'b1;
    end else if (vreg_mc_en === 1'b0) begin
      rail_enabled <= #(RAIL_FALL_NS) 1'b0;
      good_enabled <= #(GOOD_FALL_NS) 1'b0;
    end
  end

  // Every partition output is unknown while the rail is down, through the
  // forces listed from the netlist in partitions_off. The partition's registers
  // and macros lose their state through the VDD_MC cell models below.
`define PARTITION_LOST(k) \
  $isunknown({dut.u_codec``k``.dfi_wrdata_en, dut.u_codec``k``.line_rd_req_ready, dut.u_codec``k``.line_rd_valid, \
              dut.u_codec``k``.line_wr_ready, dut.u_codec``k``.line_wr_issue_ready, dut.u_codec``k``.idle})

  int rail_drops = 0;
  int partitions_lost = 0;

  always @(rail_on) begin
    if (rail_on) begin
      partitions_on();
      $display("%0.1f ns: VDD_MC up, partition outputs released", $realtime);

      // the registers behind the released outputs must still be unknown
      #0.001;
      partitions_lost = `PARTITION_LOST(0) + `PARTITION_LOST(1) + `PARTITION_LOST(2) + `PARTITION_LOST(3)
                      + `PARTITION_LOST(4) + `PARTITION_LOST(5) + `PARTITION_LOST(6) + `PARTITION_LOST(7);
      record(INJECTION, partitions_lost == CHANNELS,
             $sformatf("%0d of %0d partitions have unknown output registers as VDD_MC returns", partitions_lost,
                       CHANNELS));
    end else begin
      partitions_off();
      rail_drops++;
      $display("%0.1f ns: VDD_MC down, partition outputs forced unknown", $realtime);
    end
  end

  // Watched top registers and clamp controls, listed from the netlist
  `include "power_cycle_watch.svh"

  // Sampled on every falling clk edge once reset has acted, except between a
  // supply loss and the top's reset, where nothing in the design knows of it
  bit checking = 1'b0;
  bit loss_window = 1'b0;
  int loss_unknowns = 0;
  int samples_off = 0;
  int clamps_data_known;
  int clamps_open;
  string phase = "reset";

  always @(negedge clk) begin
    int unknown;
    string first;
    bit outputs_unknown;
    unknown = 0;
    first = "";
    outputs_unknown = $isunknown(control_outputs);
    check_watched(unknown, first);
    if (loss_window) begin
      loss_unknowns += (outputs_unknown || unknown != 0);
    end else if (checking) begin
      record(OUTPUTS_KNOWN, !outputs_unknown,
             $sformatf("%s, VDD_MC %s: control outputs %b", phase, rail_on ? "up" : "down", control_outputs));
      record(REGISTERS_KNOWN, unknown == 0,
             $sformatf("%s, VDD_MC %s: %0d registers unknown, first %s", phase, rail_on ? "up" : "down", unknown,
                       first));
      if (!rail_on) begin
        samples_off++;
        count_clamps(clamps_data_known, clamps_open);
        record(CLAMPED_ZERO, clamps_open == 0 && clamped_outputs === '0,
               $sformatf("%s, VDD_MC down: %0d clamps open, clamped outputs not zero:%s", phase, clamps_open,
                         clamped_nonzero()));
      end
    end
  end

  // ring host: packets of header, address and data, each followed by an idle byte
  logic [7:0] ring_send_bytes [$];
  logic [23:0] ring_answers [$];
  int ring_receive_state = 0;
  logic [23:0] ring_packet;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_receive_state = 0;
    end else begin
      case (ring_receive_state)
        0: begin
          if (ring_out[7] === 1'b1) begin
            ring_packet[23:16] = ring_out;
            ring_receive_state = 1;
          end
        end
        1: begin
          ring_packet[15:8] = ring_out;
          ring_receive_state = 2;
        end
        default: begin
          ring_packet[7:0] = ring_out;
          ring_answers.push_back(ring_packet);
          ring_receive_state = 0;
        end
      endcase
    end
    ring_in = (ring_send_bytes.size() > 0) ? ring_send_bytes.pop_front() : 8'h00;
  end

  task automatic ring_post(input int hop, input bit write, input logic [7:0] address, input logic [7:0] data);
    ring_send_bytes.push_back({1'b1, write, 2'b00, 4'(hop)});
    ring_send_bytes.push_back(address);
    ring_send_bytes.push_back(data);
    ring_send_bytes.push_back(8'h00);
  endtask

  task automatic ring_collect(input int count, output bit complete);
    int waited;
    waited = 0;
    while (ring_answers.size() < count && waited < 60 + 8 * count) begin
      @(negedge ring_clk);
      waited++;
    end
    complete = (ring_answers.size() >= count);
  endtask

  // segments switched in, then CONFIGURE to every partition, then the readies
  task automatic configure_partitions(input string what);
    bit complete;
    logic [23:0] answer;
    logic [7:0] segments;
    int polls;
    int refused;
    longint start;

    segments = 8'h00;
    for (polls = 0; polls < 60 && segments !== 8'hFF; polls++) begin
      ring_answers.delete();
      ring_post(0, 1'b0, 8'h02, 8'h00);
      ring_collect(1, complete);
      answer = complete ? ring_answers[0] : 'x;
      segments = answer[7:0];
    end
    record(CONFIGURATION, segments === 8'hFF, $sformatf("%s: SEGMENTS reads %h after %0d polls", what, segments, polls));

    ring_answers.delete();
    for (int k = 0; k < CHANNELS; k++) begin
      ring_post(k + 1, 1'b1, 8'h01, 8'h01);
    end
    ring_collect(CHANNELS, complete);
    refused = 0;
    for (int k = 0; k < CHANNELS && k < ring_answers.size(); k++) begin
      answer = ring_answers[k];
      refused += (answer[23:8] !== 16'hE001);
    end
    record(CONFIGURATION, complete && refused == 0,
           $sformatf("%s: %0d of %0d CONFIGURE answers, %0d not DONE without NACK", what, ring_answers.size(),
                     CHANNELS, refused));

    start = cycle;
    while (!(line_rd_req_ready === '1 && line_wr_ready === '1 && line_wr_issue_ready === '1) &&
           cycle - start < 2000) begin
      @(negedge clk);
    end
    record(CONFIGURATION, line_rd_req_ready === '1 && line_wr_ready === '1 && line_wr_issue_ready === '1,
           $sformatf("%s: readies %b %b %b after CONFIGURE", what, line_rd_req_ready, line_wr_ready,
                     line_wr_issue_ready));
    $display("%0.1f ns: %s: partitions configured", $realtime, what);
  endtask

  // Controller and PHY model per subchannel. Reads take one ring of entries:
  // requested at read_tail, on DFI from read_phy, returned at read_head.
  bit traffic_on = 1'b0;
  bit traffic_checks = 1'b0;
  bit issuing = 1'b1;
  bit line_hold = 1'b0;
  int reads_left [CHANNELS];
  int fills_left [CHANNELS];
  logic [511:0] read_data [CHANNELS][32];
  logic [319:0] read_error [CHANNELS][32];
  logic [7:0] read_tag [CHANNELS][32];
  longint read_due [CHANNELS][32];
  int read_tail [CHANNELS];
  int read_phy [CHANNELS];
  int read_head [CHANNELS];
  bit phy_second [CHANNELS];
  longint request_cycle [CHANNELS];
  int read_count [CHANNELS];
  logic [511:0] slot_data [CHANNELS][64];
  int fills [CHANNELS];
  int issues [CHANNELS];
  longint fill_cycle [CHANNELS][64];
  logic [319:0] write_word [CHANNELS][16];
  longint write_due [CHANNELS][16];
  int write_tail [CHANNELS];
  int write_head [CHANNELS];
  int lines_checked = 0;
  int words_checked = 0;

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32 * i +: 32] = $urandom;
    end
    return line;
  endfunction

  function automatic void controller_reset();
    for (int k = 0; k < CHANNELS; k++) begin
      reads_left[k] = 0;
      fills_left[k] = 0;
      read_tail[k] = 0;
      read_phy[k] = 0;
      read_head[k] = 0;
      phy_second[k] = 1'b0;
      request_cycle[k] = -10;
      fills[k] = 0;
      issues[k] = 0;
      write_tail[k] = 0;
      write_head[k] = 0;
    end
    traffic_on = 1'b0;
    traffic_checks = 1'b0;
    issuing = 1'b1;
    line_hold = 1'b0;
    dfi_rddata_valid = '0;
    line_rd_req_valid = '0;
    line_rd_ready = '0;
    line_wr_valid = '0;
    line_wr_issue_valid = '0;
  endfunction

  function automatic int lines_in_flight();
    int count;
    count = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      count += (read_tail[k] - read_head[k]) + (write_tail[k] - write_head[k] + 1) / 2;
    end
    return count;
  endfunction

  function automatic bit traffic_done();
    for (int k = 0; k < CHANNELS; k++) begin
      if (reads_left[k] != 0 || fills_left[k] != 0 || issues[k] != fills[k] || read_head[k] != read_tail[k] ||
          write_head[k] != write_tail[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Outputs seen at a falling edge come from the last rising edge, and inputs
  // driven here are taken at the next one, so a handshake is decided here.
  function automatic void drive_channel(input int k);
    int entry;
    int slot;
    int position;
    logic [319:0] codeword;
    logic [319:0] expected;

    // line side, stalled one cycle in four
    line_rd_ready[k] = traffic_on && !line_hold && (cycle % 4 != 3);
    if (traffic_checks && line_rd_valid[k] === 1'b1 && line_rd_ready[k]) begin
      entry = read_head[k] % 32;
      if (read_head[k] == read_phy[k]) begin
        record(READ_LINES, 1'b0, $sformatf("channel %0d: line tag %h with no read on DFI", k, line_rd_tag[k]));
      end else begin
        record(READ_LINES, line_rd_data[k] === read_data[k][entry] && line_rd_tag[k] === read_tag[k][entry] &&
                           line_rd_poison[k] === 1'b0,
               $sformatf("channel %0d: line tag %h poison %b, expected tag %h%s", k, line_rd_tag[k], line_rd_poison[k],
                         read_tag[k][entry], (line_rd_data[k] === read_data[k][entry]) ? "" : ", data differs"));
        read_head[k]++;
        lines_checked++;
      end
    end

    // DFI write words
    if (traffic_checks && write_head[k] != write_tail[k]) begin
      entry = write_head[k] % 16;
      if (dfi_wrdata_en[k] === 1'b1 || write_due[k][entry] <= cycle) begin
        expected = write_word[k][entry];
        record(WRITE_WORDS, write_due[k][entry] == cycle && dfi_wrdata_en[k] === 1'b1 && dfi_wrdata[k] === expected,
               $sformatf("channel %0d: DFI write word due in cycle %0d, seen in cycle %0d with enable %b%s", k,
                         write_due[k][entry], cycle, dfi_wrdata_en[k],
                         (dfi_wrdata[k] === expected) ? "" : " and other data"));
        write_head[k]++;
        words_checked++;
      end
    end else if (traffic_checks && dfi_wrdata_en[k] !== 1'b0) begin
      record(WRITE_WORDS, 1'b0, $sformatf("channel %0d: dfi_wrdata_en %b with no write issued", k, dfi_wrdata_en[k]));
    end

    // read requests, at most one every two cycles
    if (line_rd_req_valid[k] && line_rd_req_ready[k] !== 1'b1) begin
      line_rd_req_valid[k] = 1'b1;
    end else begin
      line_rd_req_valid[k] = traffic_on && issuing && reads_left[k] > 0 &&
                             read_tail[k] - read_head[k] < READS_IN_FLIGHT && request_cycle[k] < cycle - 1;
      if (line_rd_req_valid[k]) begin
        entry = read_tail[k] % 32;
        read_data[k][entry] = random_line();
        read_tag[k][entry] = 8'(read_count[k]);
        read_error[k][entry] = '0;

        // every third line has one symbol in error in codeword 0
        if (read_count[k] % 3 == 1) begin
          position = read_count[k] % 40;
          read_error[k][entry][8 * position +: 8] = 8'(read_count[k] % 255 + 1);
        end
        line_rd_req_addr[k] = 30'($urandom);
        line_rd_req_tag[k] = read_tag[k][entry];
      end
    end
    if (line_rd_req_valid[k] && line_rd_req_ready[k] === 1'b1) begin
      entry = read_tail[k] % 32;
      read_due[k][entry] = cycle + PHY_DELAY;
      read_tail[k]++;
      reads_left[k]--;
      read_count[k]++;
      request_cycle[k] = cycle;
    end

    // PHY read data
    dfi_rddata_valid[k] = 1'b0;
    if (phy_second[k]) begin
      entry = read_phy[k] % 32;
      dfi_rddata[k] = to_dfi(rs_encode(read_data[k][entry][511:256]), IDENTITY_SWAP);
      dfi_rddata_valid[k] = 1'b1;
      phy_second[k] = 1'b0;
      read_phy[k]++;
    end else if (read_phy[k] != read_tail[k] && read_due[k][read_phy[k] % 32] <= cycle) begin
      entry = read_phy[k] % 32;
      codeword = rs_encode(read_data[k][entry][255:0]) ^ read_error[k][entry];
      dfi_rddata[k] = to_dfi(codeword, IDENTITY_SWAP);
      dfi_rddata_valid[k] = 1'b1;
      phy_second[k] = 1'b1;
    end

    // Issues go to slots filled in an earlier cycle, so the new line is sent
    if (line_wr_issue_valid[k] && line_wr_issue_ready[k] !== 1'b1) begin
      line_wr_issue_valid[k] = 1'b1;
    end else begin
      line_wr_issue_valid[k] = traffic_on && issuing && issues[k] < fills[k] &&
                               fill_cycle[k][issues[k] % 64] < cycle && write_tail[k] - write_head[k] <= 12;
      line_wr_issue_slot[k] = 6'(issues[k] % 64);
    end
    if (line_wr_issue_valid[k] && line_wr_issue_ready[k] === 1'b1) begin
      slot = issues[k] % 64;
      write_word[k][write_tail[k] % 16] = to_dfi(rs_encode(slot_data[k][slot][255:0]), IDENTITY_SWAP);
      write_due[k][write_tail[k] % 16] = cycle + WRITE_LATENCY;
      write_tail[k]++;
      write_word[k][write_tail[k] % 16] = to_dfi(rs_encode(slot_data[k][slot][511:256]), IDENTITY_SWAP);
      write_due[k][write_tail[k] % 16] = cycle + WRITE_LATENCY + 1;
      write_tail[k]++;
      issues[k]++;
    end

    // fills
    if (line_wr_valid[k] && line_wr_ready[k] !== 1'b1) begin
      line_wr_valid[k] = 1'b1;
    end else begin
      line_wr_valid[k] = traffic_on && issuing && fills_left[k] > 0 && fills[k] - issues[k] < 4;
      line_wr_slot[k] = 6'(fills[k] % 64);
      line_wr_data[k] = random_line();
    end
    if (line_wr_valid[k] && line_wr_ready[k] === 1'b1) begin
      slot = fills[k] % 64;
      slot_data[k][slot] = line_wr_data[k];
      fill_cycle[k][slot] = cycle;
      fills[k]++;
      fills_left[k]--;
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      for (int k = 0; k < CHANNELS; k++) begin
        drive_channel(k);
      end
    end
  end

  task automatic start_traffic(input string what);
    phase = what;
    for (int k = 0; k < CHANNELS; k++) begin
      reads_left[k] = LINES_PER_PHASE;
      fills_left[k] = LINES_PER_PHASE;
    end
    traffic_on = 1'b1;
    traffic_checks = 1'b1;
  endtask

  task automatic finish_traffic(input string what);
    longint start;
    int lines_before;
    int words_before;
    lines_before = lines_checked;
    words_before = words_checked;
    start = cycle;
    while (!traffic_done() && cycle - start < 3000) begin
      @(negedge clk);
    end
    record(READ_LINES, traffic_done(), $sformatf("%s: reads or writes still outstanding", what));
    $display("%0.1f ns: %s: %0d read lines and %0d DFI write words checked", $realtime, what,
             lines_checked - lines_before, words_checked - words_before);
    traffic_on = 1'b0;
    traffic_checks = 1'b0;
  endtask

`define WAIT_FOR(signal, value, limit_ns, what) \
  begin \
    real start; \
    start = $realtime; \
    while (signal !== value && $realtime - start <= limit_ns) @(negedge clk); \
    record(SEQUENCE, signal === value, $sformatf("%s not seen within %0.0f ns", what, limit_ns)); \
    if (signal === value) $display("%0.1f ns: %s", $realtime, what); \
  end

  task automatic top_reset(input string what);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    controller_reset();
    #(RESET_HOLD_NS);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("%0.1f ns: %s: top reset released", $realtime, what);
  endtask

  // Supply lost in mid-traffic with vreg_mc_en high. The host resets the top
  // either while VDD_MC is still down or once it has returned.
  task automatic lose_supply(input string what, input bit reset_while_down, input real down_ns);
    int in_flight;
    start_traffic(what);
    repeat (20) @(negedge clk);
    in_flight = lines_in_flight();
    record(INJECTION, in_flight > 0, $sformatf("%s: no line in flight at the loss", what));
    loss_window = 1'b1;
    loss_unknowns = 0;
    traffic_checks = 1'b0;
    #(0.3);
    fault = 1'b1;
    $display("%0.1f ns: %s: VDD_MC lost with %0d lines in flight", $realtime, what, in_flight);
    #(FAULT_GOOD_NS);
    fault_reported = 1'b1;
    if (reset_while_down) begin
      #(FAULT_GOOD_NS);
      top_reset(what);
      record(INJECTION, loss_unknowns > 0, $sformatf("%s: no unknown reached the top during the loss", what));
      loss_window = 1'b0;
      phase = {what, ", after reset"};
      #(down_ns);
      fault = 1'b0;
      #(FAULT_GOOD_NS);
      fault_reported = 1'b0;
    end else begin
      #(down_ns);
      fault = 1'b0;
      #(FAULT_GOOD_NS);
      fault_reported = 1'b0;
      #(100.0);
      top_reset(what);
      record(INJECTION, loss_unknowns > 0, $sformatf("%s: no unknown reached the top during the loss", what));
      loss_window = 1'b0;
      phase = {what, ", after reset"};
    end
  endtask

  function automatic int reads_in_flight();
    int count;
    count = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      count += read_tail[k] - read_head[k];
    end
    return count;
  endfunction

  // Park in mid-traffic. The controller stops presenting new requests in the
  // cycle that it raises ctl_park_req, with reads and writes still in flight,
  // and its line side holds the returned lines for a while. The sequencer must
  // stay in WAIT_IDLE until every read is back and every issued write is on DFI.
  task automatic park_in_flight();
    int reads;
    int writes;
    int lines_before;
    int words_before;
    lines_before = lines_checked;
    words_before = words_checked;
    start_traffic("park with lines in flight");
    repeat (30) @(negedge clk);
    issuing = 1'b0;
    line_hold = 1'b1;
    ctl_park_req = 1'b1;
    reads = reads_in_flight();
    writes = lines_in_flight() - reads;
    record(PARK, reads > 0 && writes > 0,
           $sformatf("park: %0d reads and %0d writes in flight at the request", reads, writes));
    $display("%0.1f ns: park requested with %0d reads and %0d writes in flight", $realtime, reads, writes);
    phase = "park, line side holding";

    repeat (150) @(negedge clk);
    record(PARK, vreg_mc_en === 1'b1 && ctl_parked === 1'b0 && reads_in_flight() > 0 &&
                 lines_in_flight() == reads_in_flight(),
           $sformatf("park: vreg_mc_en %b, ctl_parked %b with %0d reads held and %0d writes owed after 150 cycles",
                     vreg_mc_en, ctl_parked, reads_in_flight(), lines_in_flight() - reads_in_flight()));
    line_hold = 1'b0;
    phase = "park, draining";

    `WAIT_FOR(vreg_mc_en, 1'b0, 4000.0, "vreg_mc_en low")
    record(PARK, lines_in_flight() == 0, $sformatf("park: %0d lines in flight when vreg_mc_en fell", lines_in_flight()));
    $display("%0.1f ns: park with lines in flight: %0d read lines and %0d DFI write words checked", $realtime,
             lines_checked - lines_before, words_checked - words_before);

    // Filled slots that were never issued are lost with VDD_MC
    controller_reset();
    phase = "park";
  endtask

  task automatic summarize();
    int unwatched;
    string first_unwatched;
    bit check_pass;
    bit verdict_pass;
    $display("%0d read lines, %0d DFI write words, %0d samples with VDD_MC down, %0d watched registers and clamp controls",
             lines_checked, words_checked, samples_off, WATCHED);
    count_unwatched(unwatched, first_unwatched);
    $display("not checked: %0d other top registers unknown at the end, first %s", unwatched, first_unwatched);
    verdict_pass = 1'b1;
    for (int check = 0; check < CHECK_COUNT; check++) begin
      check_pass = (check_failures[check] == 0 && check_passes[check] > 0);
      verdict_pass &= check_pass;
      $display("%s %0d. %s (%0d passed, %0d failed)", check_pass ? "PASS" : "FAIL", check + 1, check_name[check],
               check_passes[check], check_failures[check]);
    end
    $display("sim_power_cycle: %s", verdict_pass ? "PASS" : "FAIL");
  endtask

  // Stop soon after the first failure. On a broken netlist the waits for
  // readies and lines run to their limits, which takes Icarus about an hour.
  always @(negedge clk) begin
    if (first_failure_cycle >= 0 && cycle == first_failure_cycle + STOP_AFTER_FAILURE) begin
      $display("%0.1f ns: stopped %0d cycles after the first failure", $realtime, STOP_AFTER_FAILURE);
      summarize();
      $finish;
    end
  end

  initial begin
    controller_reset();
    for (int k = 0; k < CHANNELS; k++) begin
      read_count[k] = 0;
    end
    $display("checks, each sampled as stated:");
    for (int check = 0; check < CHECK_COUNT; check++) begin
      $display("  %0d. %s", check + 1, check_name[check]);
    end

    // Both resets together for the interface's power-up minimum of eight
    // ring_clk cycles (doc/interface.rst, "Resets")
    repeat (8) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    phase = "power-up";

    // Reset leaves the sequencer in POWER_ON, which brings the rail up
    `WAIT_FOR(vreg_mc_en, 1'b1, 100.0, "vreg_mc_en high after reset")
    `WAIT_FOR(vreg_mc_good, 1'b1, GOOD_RISE_NS + 50.0, "vreg_mc_good high")
    configure_partitions("power-up");
    start_traffic("traffic after power-up");
    finish_traffic("traffic after power-up");

    // first loss: reset while VDD_MC is down, then the sequencer's wake
    lose_supply("loss with reset while down", 1'b1, 300.0);
    `WAIT_FOR(vreg_mc_good, 1'b1, 500.0, "vreg_mc_good high after the loss")
    configure_partitions("after the first loss");
    start_traffic("traffic after the first loss");
    finish_traffic("traffic after the first loss");

    // second loss: VDD_MC returns before the reset
    lose_supply("loss with reset after return", 1'b0, 200.0);
    configure_partitions("after the second loss");
    start_traffic("traffic after the second loss");
    finish_traffic("traffic after the second loss");

    // Park with lines in flight, the rail dropping after vreg_mc_en falls
    park_in_flight();
    `WAIT_FOR(ctl_parked, 1'b1, 1000.0, "ctl_parked high")
    count_clamps(clamps_data_known, clamps_open);
    record(PARK, rail_on === 1'b0 && clamps_data_known == 0 && clamps_open == 0,
           $sformatf("parked with VDD_MC %s, %0d clamp inputs known and %0d clamps open", rail_on ? "up" : "down",
                     clamps_data_known, clamps_open));
    phase = "parked";
    #300.0;

    // Wake
    phase = "wake";
    ctl_park_req = 1'b0;
    `WAIT_FOR(vreg_mc_en, 1'b1, 500.0, "vreg_mc_en high")
    `WAIT_FOR(vreg_mc_good, 1'b1, 1000.0, "vreg_mc_good high")
    `WAIT_FOR(ctl_parked, 1'b0, 500.0, "ctl_parked low")
    configure_partitions("after wake");
    count_clamps(clamps_data_known, clamps_open);
    record(SEQUENCE, clamps_open == CLAMPS, $sformatf("%0d of %0d clamps open after wake", clamps_open, CLAMPS));
    start_traffic("traffic after wake");
    finish_traffic("traffic after wake");

    record(INJECTION, rail_drops == 4 && samples_off > 0,
           $sformatf("the rail dropped %0d times, %0d samples with it down outside the loss windows", rail_drops,
                     samples_off));

    summarize();
    $finish;
  end

endmodule

// VDD_MC cell models: the partition netlist takes these in place of the kit's
// sequential cells and macros, with the rail on an added VDD_MC pin. Each loses
// its state when the rail drops and holds it unknown, whatever its clock does,
// until the rail is back.
`define VDD_MC_DOWN (VDD_MC !== 1'b1)

`define VDD_MC_DFF_HQN(name) \
module name``_vdd_mc (input VDD_MC, output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #0.01 `VDD_MC_DOWN ? 1'bx : ~D; \
  always @(negedge VDD_MC) QN = 1'bx; \
endmodule

`define VDD_MC_DFF_HQ(name) \
module name``_vdd_mc (input VDD_MC, output reg Q, input D, input CLK); \
  always @(posedge CLK) Q <= #0.01 `VDD_MC_DOWN ? 1'bx : D; \
  always @(negedge VDD_MC) Q = 1'bx; \
endmodule

`define VDD_MC_SDF(name, clock_edge) \
module name``_vdd_mc (input VDD_MC, output reg QN, input D, input SE, input SI, input CLK); \
  always @(clock_edge CLK) QN <= #0.01 `VDD_MC_DOWN ? 1'bx : ~(SE ? SI : D); \
  always @(negedge VDD_MC) QN = 1'bx; \
endmodule

`define VDD_MC_ICG(name) \
module name``_vdd_mc (input VDD_MC, output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE or VDD_MC) \
    if (`VDD_MC_DOWN) enable <= 1'bx; \
    else if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`VDD_MC_DFF_HQN(DFFHQNx1_ASAP7_75t_R)
`VDD_MC_DFF_HQN(DFFHQNx2_ASAP7_75t_R)
`VDD_MC_DFF_HQN(DFFHQNx3_ASAP7_75t_R)
`VDD_MC_DFF_HQ(DFFHQx4_ASAP7_75t_R)
`VDD_MC_SDF(SDFHx1_ASAP7_75t_R, posedge)
`VDD_MC_SDF(SDFHx2_ASAP7_75t_R, posedge)
`VDD_MC_SDF(SDFHx3_ASAP7_75t_R, posedge)
`VDD_MC_SDF(SDFHx4_ASAP7_75t_R, posedge)
`VDD_MC_SDF(SDFLx1_ASAP7_75t_R, negedge)
`VDD_MC_SDF(SDFLx2_ASAP7_75t_R, negedge)
`VDD_MC_SDF(SDFLx3_ASAP7_75t_R, negedge)
`VDD_MC_SDF(SDFLx4_ASAP7_75t_R, negedge)
`VDD_MC_ICG(ICGx1_ASAP7_75t_R)
`VDD_MC_ICG(ICGx2_ASAP7_75t_R)
`VDD_MC_ICG(ICGx3_ASAP7_75t_R)
`VDD_MC_ICG(ICGx4_ASAP7_75t_R)
`VDD_MC_ICG(ICGx5_ASAP7_75t_R)

// The macro's contents are lost with the rail. An unknown enable, write
// enable or address while it is up spoils what it could have touched.
module fakeram7_64x256_vdd_mc (
  input  logic         VDD_MC,
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];

  always @(negedge VDD_MC) begin
    for (int word = 0; word < 64; word++) begin
      memory[word] = 'x;
    end
    rd_out = 'x;
  end

  always @(posedge clk) begin
    if (`VDD_MC_DOWN) begin
      rd_out <= 'x;
    end else if (ce_in === 1'bx || ce_in === 1'bz) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end
    end else if (ce_in) begin
      if (we_in === 1'b1 && !$isunknown(addr_in)) begin
        memory[addr_in] <= wd_in;
      end else if (we_in === 1'b0 && !$isunknown(addr_in)) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
        if (we_in !== 1'b0) begin
          for (int word = 0; word < 64; word++) begin
            memory[word] <= 'x;
          end
        end
      end
    end
  end

endmodule
