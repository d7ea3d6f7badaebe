// Self-checking top-level testbench of menard_top
module menard_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_code_pkg::*;

  localparam int CHANNELS = 8;
  localparam int READ_LATENCY = 8;
  localparam int WRITE_LATENCY = 6;
  localparam int ROUND_TRIP_MAX = 48;
  localparam int READ_INFLIGHT_MAX = 16;
  localparam int DRAIN_CYCLES = 64;
  localparam int WAKE_RESET_CYCLES = 64;
  localparam int LOG_ENTRIES = 16;
  localparam int RING_DELAY = 18;
  localparam real RING_HALF_NS = 4.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam real VREG_FALL_NS = 300.0;
  localparam real VREG_RISE_NS = 200.0;

  // line side ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_ALTERNATE = 4;
  localparam int READY_ONE_IN_THREE = 5;

  // top node and partition registers
  localparam logic [7:0] TOP_ID = 8'h00;
  localparam logic [7:0] TOP_POWER = 8'h01;
  localparam logic [7:0] TOP_SEGMENTS = 8'h02;
  localparam logic [7:0] TOP_LOG_CTRL = 8'h03;
  localparam logic [7:0] PART_ID = 8'h00;
  localparam logic [7:0] PART_CTRL = 8'h01;
  localparam logic [7:0] PART_STATUS = 8'h02;
  localparam logic [7:0] PART_BIST = 8'h03;
  localparam logic [7:0] CTRL_CONFIGURE = 8'h01;
  localparam logic [7:0] CTRL_COMMIT = 8'h02;
  localparam logic [7:0] CTRL_BIST_START = 8'h04;

  typedef struct packed {
    logic [29:0]  addr;
    logic [7:0]   tag;
    logic [511:0] data;
    logic [319:0] error0;
    logic [319:0] error1;
    longint       accept_cycle;
    longint       last_cycle;
    logic [1:0]   modes;
    logic         stale;
    logic         spurious;
  } read_line_t;

  typedef struct packed {
    logic       poison;
    logic       codeword;
    logic [2:0] symbols;
    logic [5:0] position;
  } error_event_t;

  typedef struct packed {
    logic [511:0] data;
    logic         poison;
    logic [1:0]   event_valid;
    error_event_t event1;
    error_event_t event0;
  } outcome_t;

  typedef struct packed {
    logic [15:0] base;
    logic [15:0] limit;
    logic [7:0]  mode;
  } region_t;

  typedef region_t [7:0] region_set_t;

  typedef struct packed {
    longint       due;
    longint       accepted;
    logic [319:0] word;
    int           line_id;
    logic         second;
  } write_word_t;

  typedef struct packed {
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
  } packet_t;

  // run control
  string  test_name;
  int     seed;
  real    period_ns;
  real    watchdog_ns;
  longint cycle;
  longint ring_cycle;
  int     error_count;
  bit     checks_on;
  bit     ring_checks_on;

  // clocks, resets and controller pins
  logic         clk;
  logic         sample_clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;
  logic         ctl_park_req;
  wire          ctl_parked;
  wire          ctl_err_irq;
  wire          vreg_mc_en;
  logic         vreg_mc_good;
  logic [7:0]   ring_in;
  wire  [7:0]   ring_out;

  // subchannel pins
  logic [319:0] dfi_rddata [CHANNELS];
  logic         dfi_rddata_valid [CHANNELS];
  wire  [319:0] dfi_wrdata [CHANNELS];
  wire          dfi_wrdata_en [CHANNELS];
  logic         line_rd_req_valid [CHANNELS];
  wire          line_rd_req_ready [CHANNELS];
  logic [29:0]  line_rd_req_addr [CHANNELS];
  logic [7:0]   line_rd_req_tag [CHANNELS];
  wire          line_rd_valid [CHANNELS];
  logic         line_rd_ready [CHANNELS];
  wire  [511:0] line_rd_data [CHANNELS];
  wire  [7:0]   line_rd_tag [CHANNELS];
  wire          line_rd_poison [CHANNELS];
  logic         line_wr_valid [CHANNELS];
  wire          line_wr_ready [CHANNELS];
  logic [5:0]   line_wr_slot [CHANNELS];
  logic [511:0] line_wr_data [CHANNELS];
  logic         line_wr_issue_valid [CHANNELS];
  wire          line_wr_issue_ready [CHANNELS];
  logic [5:0]   line_wr_issue_slot [CHANNELS];

  menard_top dut (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst_n                  (rst_n),
    .ring_rst_n             (ring_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .dfi0_rddata            (dfi_rddata[0]),
    .dfi0_rddata_valid      (dfi_rddata_valid[0]),
    .dfi0_wrdata            (dfi_wrdata[0]),
    .dfi0_wrdata_en         (dfi_wrdata_en[0]),
    .line0_rd_req_valid     (line_rd_req_valid[0]),
    .line0_rd_req_ready     (line_rd_req_ready[0]),
    .line0_rd_req_addr      (line_rd_req_addr[0]),
    .line0_rd_req_tag       (line_rd_req_tag[0]),
    .line0_rd_valid         (line_rd_valid[0]),
    .line0_rd_ready         (line_rd_ready[0]),
    .line0_rd_data          (line_rd_data[0]),
    .line0_rd_tag           (line_rd_tag[0]),
    .line0_rd_poison        (line_rd_poison[0]),
    .line0_wr_valid         (line_wr_valid[0]),
    .line0_wr_ready         (line_wr_ready[0]),
    .line0_wr_slot          (line_wr_slot[0]),
    .line0_wr_data          (line_wr_data[0]),
    .line0_wr_issue_valid   (line_wr_issue_valid[0]),
    .line0_wr_issue_ready   (line_wr_issue_ready[0]),
    .line0_wr_issue_slot    (line_wr_issue_slot[0]),
    .dfi1_rddata            (dfi_rddata[1]),
    .dfi1_rddata_valid      (dfi_rddata_valid[1]),
    .dfi1_wrdata            (dfi_wrdata[1]),
    .dfi1_wrdata_en         (dfi_wrdata_en[1]),
    .line1_rd_req_valid     (line_rd_req_valid[1]),
    .line1_rd_req_ready     (line_rd_req_ready[1]),
    .line1_rd_req_addr      (line_rd_req_addr[1]),
    .line1_rd_req_tag       (line_rd_req_tag[1]),
    .line1_rd_valid         (line_rd_valid[1]),
    .line1_rd_ready         (line_rd_ready[1]),
    .line1_rd_data          (line_rd_data[1]),
    .line1_rd_tag           (line_rd_tag[1]),
    .line1_rd_poison        (line_rd_poison[1]),
    .line1_wr_valid         (line_wr_valid[1]),
    .line1_wr_ready         (line_wr_ready[1]),
    .line1_wr_slot          (line_wr_slot[1]),
    .line1_wr_data          (line_wr_data[1]),
    .line1_wr_issue_valid   (line_wr_issue_valid[1]),
    .line1_wr_issue_ready   (line_wr_issue_ready[1]),
    .line1_wr_issue_slot    (line_wr_issue_slot[1]),
    .dfi2_rddata            (dfi_rddata[2]),
    .dfi2_rddata_valid      (dfi_rddata_valid[2]),
    .dfi2_wrdata            (dfi_wrdata[2]),
    .dfi2_wrdata_en         (dfi_wrdata_en[2]),
    .line2_rd_req_valid     (line_rd_req_valid[2]),
    .line2_rd_req_ready     (line_rd_req_ready[2]),
    .line2_rd_req_addr      (line_rd_req_addr[2]),
    .line2_rd_req_tag       (line_rd_req_tag[2]),
    .line2_rd_valid         (line_rd_valid[2]),
    .line2_rd_ready         (line_rd_ready[2]),
    .line2_rd_data          (line_rd_data[2]),
    .line2_rd_tag           (line_rd_tag[2]),
    .line2_rd_poison        (line_rd_poison[2]),
    .line2_wr_valid         (line_wr_valid[2]),
    .line2_wr_ready         (line_wr_ready[2]),
    .line2_wr_slot          (line_wr_slot[2]),
    .line2_wr_data          (line_wr_data[2]),
    .line2_wr_issue_valid   (line_wr_issue_valid[2]),
    .line2_wr_issue_ready   (line_wr_issue_ready[2]),
    .line2_wr_issue_slot    (line_wr_issue_slot[2]),
    .dfi3_rddata            (dfi_rddata[3]),
    .dfi3_rddata_valid      (dfi_rddata_valid[3]),
    .dfi3_wrdata            (dfi_wrdata[3]),
    .dfi3_wrdata_en         (dfi_wrdata_en[3]),
    .line3_rd_req_valid     (line_rd_req_valid[3]),
    .line3_rd_req_ready     (line_rd_req_ready[3]),
    .line3_rd_req_addr      (line_rd_req_addr[3]),
    .line3_rd_req_tag       (line_rd_req_tag[3]),
    .line3_rd_valid         (line_rd_valid[3]),
    .line3_rd_ready         (line_rd_ready[3]),
    .line3_rd_data          (line_rd_data[3]),
    .line3_rd_tag           (line_rd_tag[3]),
    .line3_rd_poison        (line_rd_poison[3]),
    .line3_wr_valid         (line_wr_valid[3]),
    .line3_wr_ready         (line_wr_ready[3]),
    .line3_wr_slot          (line_wr_slot[3]),
    .line3_wr_data          (line_wr_data[3]),
    .line3_wr_issue_valid   (line_wr_issue_valid[3]),
    .line3_wr_issue_ready   (line_wr_issue_ready[3]),
    .line3_wr_issue_slot    (line_wr_issue_slot[3]),
    .dfi4_rddata            (dfi_rddata[4]),
    .dfi4_rddata_valid      (dfi_rddata_valid[4]),
    .dfi4_wrdata            (dfi_wrdata[4]),
    .dfi4_wrdata_en         (dfi_wrdata_en[4]),
    .line4_rd_req_valid     (line_rd_req_valid[4]),
    .line4_rd_req_ready     (line_rd_req_ready[4]),
    .line4_rd_req_addr      (line_rd_req_addr[4]),
    .line4_rd_req_tag       (line_rd_req_tag[4]),
    .line4_rd_valid         (line_rd_valid[4]),
    .line4_rd_ready         (line_rd_ready[4]),
    .line4_rd_data          (line_rd_data[4]),
    .line4_rd_tag           (line_rd_tag[4]),
    .line4_rd_poison        (line_rd_poison[4]),
    .line4_wr_valid         (line_wr_valid[4]),
    .line4_wr_ready         (line_wr_ready[4]),
    .line4_wr_slot          (line_wr_slot[4]),
    .line4_wr_data          (line_wr_data[4]),
    .line4_wr_issue_valid   (line_wr_issue_valid[4]),
    .line4_wr_issue_ready   (line_wr_issue_ready[4]),
    .line4_wr_issue_slot    (line_wr_issue_slot[4]),
    .dfi5_rddata            (dfi_rddata[5]),
    .dfi5_rddata_valid      (dfi_rddata_valid[5]),
    .dfi5_wrdata            (dfi_wrdata[5]),
    .dfi5_wrdata_en         (dfi_wrdata_en[5]),
    .line5_rd_req_valid     (line_rd_req_valid[5]),
    .line5_rd_req_ready     (line_rd_req_ready[5]),
    .line5_rd_req_addr      (line_rd_req_addr[5]),
    .line5_rd_req_tag       (line_rd_req_tag[5]),
    .line5_rd_valid         (line_rd_valid[5]),
    .line5_rd_ready         (line_rd_ready[5]),
    .line5_rd_data          (line_rd_data[5]),
    .line5_rd_tag           (line_rd_tag[5]),
    .line5_rd_poison        (line_rd_poison[5]),
    .line5_wr_valid         (line_wr_valid[5]),
    .line5_wr_ready         (line_wr_ready[5]),
    .line5_wr_slot          (line_wr_slot[5]),
    .line5_wr_data          (line_wr_data[5]),
    .line5_wr_issue_valid   (line_wr_issue_valid[5]),
    .line5_wr_issue_ready   (line_wr_issue_ready[5]),
    .line5_wr_issue_slot    (line_wr_issue_slot[5]),
    .dfi6_rddata            (dfi_rddata[6]),
    .dfi6_rddata_valid      (dfi_rddata_valid[6]),
    .dfi6_wrdata            (dfi_wrdata[6]),
    .dfi6_wrdata_en         (dfi_wrdata_en[6]),
    .line6_rd_req_valid     (line_rd_req_valid[6]),
    .line6_rd_req_ready     (line_rd_req_ready[6]),
    .line6_rd_req_addr      (line_rd_req_addr[6]),
    .line6_rd_req_tag       (line_rd_req_tag[6]),
    .line6_rd_valid         (line_rd_valid[6]),
    .line6_rd_ready         (line_rd_ready[6]),
    .line6_rd_data          (line_rd_data[6]),
    .line6_rd_tag           (line_rd_tag[6]),
    .line6_rd_poison        (line_rd_poison[6]),
    .line6_wr_valid         (line_wr_valid[6]),
    .line6_wr_ready         (line_wr_ready[6]),
    .line6_wr_slot          (line_wr_slot[6]),
    .line6_wr_data          (line_wr_data[6]),
    .line6_wr_issue_valid   (line_wr_issue_valid[6]),
    .line6_wr_issue_ready   (line_wr_issue_ready[6]),
    .line6_wr_issue_slot    (line_wr_issue_slot[6]),
    .dfi7_rddata            (dfi_rddata[7]),
    .dfi7_rddata_valid      (dfi_rddata_valid[7]),
    .dfi7_wrdata            (dfi_wrdata[7]),
    .dfi7_wrdata_en         (dfi_wrdata_en[7]),
    .line7_rd_req_valid     (line_rd_req_valid[7]),
    .line7_rd_req_ready     (line_rd_req_ready[7]),
    .line7_rd_req_addr      (line_rd_req_addr[7]),
    .line7_rd_req_tag       (line_rd_req_tag[7]),
    .line7_rd_valid         (line_rd_valid[7]),
    .line7_rd_ready         (line_rd_ready[7]),
    .line7_rd_data          (line_rd_data[7]),
    .line7_rd_tag           (line_rd_tag[7]),
    .line7_rd_poison        (line_rd_poison[7]),
    .line7_wr_valid         (line_wr_valid[7]),
    .line7_wr_ready         (line_wr_ready[7]),
    .line7_wr_slot          (line_wr_slot[7]),
    .line7_wr_data          (line_wr_data[7]),
    .line7_wr_issue_valid   (line_wr_issue_valid[7]),
    .line7_wr_issue_ready   (line_wr_issue_ready[7]),
    .line7_wr_issue_slot    (line_wr_issue_slot[7]),
    .ctl_park_req           (ctl_park_req),
    .ctl_parked             (ctl_parked),
    .ctl_err_irq            (ctl_err_irq),
    .vreg_mc_en             (vreg_mc_en),
    .vreg_mc_good           (vreg_mc_good),
    .ring_in                (ring_in),
    .ring_out               (ring_out),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // Every loop bound adds this variable zero, so that Verilator keeps the loops
  // rolled and its generated code small.
  int           loop_offset = 0;

  // read side state
  read_line_t   read_plan [CHANNELS][$];
  read_line_t   phy_queue [CHANNELS][$];
  read_line_t   expect_queue [CHANNELS][$];
  read_line_t   phy_current [CHANNELS];
  bit           phy_second [CHANNELS];
  longint       phy_next_free [CHANNELS];
  int           phy_delay_min [CHANNELS];
  int           phy_delay_max [CHANNELS];
  bit           read_enable [CHANNELS];
  int           read_rate [CHANNELS];
  bit           request_presenting [CHANNELS];
  longint       read_accept_cycle [CHANNELS];
  int           ready_pattern [CHANNELS];
  int           ready_percent [CHANNELS];
  int           burst_left [CHANNELS];
  bit           burst_state [CHANNELS];
  bit           line_held [CHANNELS];
  logic [520:0] held_line [CHANNELS];
  bit           line_taken_last [CHANNELS];
  longint       valid_rise_cycle [CHANNELS];
  longint       line_out_cycles [CHANNELS][$];
  int           read_latencies [$];
  int           tag_next [CHANNELS];
  longint       lines_checked [CHANNELS];
  longint       reads_accepted [CHANNELS];

  // write side state
  logic [511:0] slot_data [CHANNELS][64];
  bit           slot_full [CHANNELS][64];
  write_word_t  write_expect [CHANNELS][$];
  bit           write_directed [CHANNELS];
  bit           fill_enable [CHANNELS];
  bit           issue_enable [CHANNELS];
  int           fill_rate [CHANNELS];
  int           issue_rate [CHANNELS];
  int           fill_slot_max [CHANNELS];
  int           issue_slot_max [CHANNELS];
  bit           fill_presenting [CHANNELS];
  bit           issue_presenting [CHANNELS];
  longint       fill_accept_cycle [CHANNELS];
  longint       issue_accept_cycle [CHANNELS];
  longint       fills_accepted [CHANNELS];
  longint       issues_accepted [CHANNELS];
  longint       write_lines_done [CHANNELS];
  longint       write_first_cycles [CHANNELS][$];
  longint       write_enable_cycles [CHANNELS][$];
  int           write_latencies [$];
  bit           write_cut [CHANNELS];
  int           write_line_next;
  logic [511:0] write_line_data [int];
  int           write_line_channel [int];
  bit           write_line_done [int];
  bit           write_line_first [int];
  logic [511:0] rewrite_queue [CHANNELS][$];
  int           half_written_lines;

  // configuration model
  logic [79:0]  swap_force [CHANNELS];
  logic [7:0]   swap_staged [CHANNELS][10];
  region_set_t  region_force [CHANNELS];
  region_set_t  region_staged [CHANNELS];
  region_set_t  region_next [CHANNELS];
  region_set_t  region_plan [CHANNELS];
  bit           commit_pending [CHANNELS];
  longint       commit_start [CHANNELS];
  longint       commit_end [CHANNELS];
  bit           may_be_ready [CHANNELS];
  longint       ready_earliest [CHANNELS];

  // error log model
  longint       corrected_count [CHANNELS];
  longint       poisoned_count [CHANNELS];
  error_event_t distinct_events [CHANNELS][$];
  bit           has_last_distinct [CHANNELS];
  error_event_t last_distinct [CHANNELS];
  longint       poison_since_freeze;
  longint       dropped_at_freeze;
  longint       overwritten_at_freeze;
  bit           snapshot_taken;

  // power and reset model
  int           reset_low_cycles;
  bit           clamp_hold;
  int           good_run;
  bit           park_allowed;
  bit           en_fell;
  bit           good_low_seen;
  bit           core_reset_seen;
  logic         en_previous;
  logic         parked_previous;
  int           parked_cycles;
  int           parked_after_withdraw;
  real          vreg_en_change_ns;
  logic         vreg_en_last;

  // device hold measurement
  bit           measure_hold;
  int           hold_run [CHANNELS];
  int           hold_episodes [$];

  // ring host
  packet_t      ring_tx_queue [$];
  int           ring_tx_ids [$];
  int           ring_wait_ids [$];
  longint       ring_wait_sent [$];
  packet_t      ring_sent_packets [int];
  packet_t      ring_responses [int];
  longint       ring_send_cycle [int];
  int           ring_commit_channel [int];
  int           ring_next_id;
  int           ring_gap_min;
  int           ring_gap_max;
  bit           ring_hold;
  bit           ring_delay_check;
  int           tx_state;
  int           tx_gap;
  packet_t      tx_packet;
  int           rx_state;
  logic [7:0]   rx_header;
  logic [7:0]   rx_address;
  longint       rx_header_cycle;
  bit           ring_background_on;
  bit           ring_background_running;
  int           ring_background_done;
  int           ring_background_nacks;

  // ring bytes placed and seen by ring_clk cycle, around ring resets
  bit           ring_direct;
  logic [7:0]   direct_in [longint];
  logic [7:0]   direct_out [longint];
  packet_t      direct_packets [$];
  longint       direct_cycles [$];
  int           direct_data [$];
  int           direct_rule [$];

  int           sequences_running;
  int           error_print_limit = 60;
  bit           same_cycle_seen [CHANNELS];

  // reporting
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("BENCH ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16 + loop_offset; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [319:0] random_word();
    logic [319:0] value;
    for (int i = 0; i < 10 + loop_offset; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [7:0] nonzero_byte();
    return 8'($urandom_range(255, 1));
  endfunction

  // error patterns by codeword position
  function automatic logic [319:0] error_symbols(input int count);
    logic [319:0] error;
    int position;
    error = '0;
    for (int i = 0; i < count + loop_offset; i++) begin
      do begin
        position = $urandom_range(39);
      end while (error[8 * position +: 8] != 8'h00);
      error[8 * position +: 8] = nonzero_byte();
    end
    return error;
  endfunction

  function automatic logic [319:0] error_device(input int device);
    logic [319:0] error;
    error = '0;
    for (int lane = 0; lane < 4 + loop_offset; lane++) begin
      error[8 * pin_to_position(4 * device + lane) +: 8] = nonzero_byte();
    end
    return error;
  endfunction

  function automatic int error_count_of(input logic [319:0] error);
    int count;
    count = 0;
    for (int j = 0; j < 40 + loop_offset; j++) begin
      if (error[8 * j +: 8] != 8'h00) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [29:0] address_in_unit(input int unit);
    logic [29:0] address;
    address = 30'($urandom);
    address[29:14] = 16'(unit);
    return address;
  endfunction

  function automatic void plan_read(input int k, input logic [29:0] addr, input logic [319:0] error0,
                                    input logic [319:0] error1);
    read_line_t line;
    line = '0;
    line.addr = addr;
    line.tag = 8'(tag_next[k]);
    tag_next[k]++;
    line.data = random_line();
    line.error0 = error0;
    line.error1 = error1;
    read_plan[k].push_back(line);
  endfunction

  function automatic bit region_is_device(input region_set_t regions, input logic [29:0] addr);
    for (int r = 0; r < 8 + loop_offset; r++) begin
      if (regions[r].mode[0] && addr[29:14] >= regions[r].base && addr[29:14] <= regions[r].limit) begin
        return regions[r].mode[1];
      end
    end
    return 1'b0;
  endfunction

  // expected line for one mode
  function automatic outcome_t line_outcome(input read_line_t line, input bit device);
    outcome_t result;
    logic [319:0] error;
    error_event_t error_event;
    int count;
    int lowest;
    result = '0;
    for (int c = 0; c < 2 + loop_offset; c++) begin
      error = (c == 0) ? line.error0 : line.error1;
      count = 0;
      lowest = 63;
      for (int j = 39; j >= loop_offset; j--) begin
        if (error[8 * j +: 8] != 8'h00) begin
          count++;
          lowest = j;
        end
      end
      result.data[256 * c +: 256] = line.data[256 * c +: 256];
      error_event = '0;
      error_event.codeword = 1'(c);
      if (count == 1 || (count >= 2 && count <= 4 && device)) begin
        error_event.symbols = 3'(count);
        error_event.position = 6'(lowest);
      end else if (count >= 2) begin
        result.data[256 * c +: 256] = line.data[256 * c +: 256] ^ error[319:64];
        result.poison = 1'b1;
        error_event.poison = 1'b1;
      end
      if (count > 0) begin
        result.event_valid[c] = 1'b1;
        if (c == 0) begin
          result.event0 = error_event;
        end else begin
          result.event1 = error_event;
        end
      end
    end
    return result;
  endfunction

  function automatic int event_class(input error_event_t error_event);
    if (error_event.poison) begin
      return 2;
    end
    return (error_event.symbols == 3'd1) ? 0 : 1;
  endfunction

  function automatic void record_event(input int k, input error_event_t error_event);
    if (error_event.poison) begin
      poisoned_count[k]++;
      poison_since_freeze++;
    end else begin
      corrected_count[k]++;
    end
    if (!has_last_distinct[k] || event_class(error_event) != event_class(last_distinct[k]) ||
        error_event.position != last_distinct[k].position) begin
      distinct_events[k].push_back(error_event);
      last_distinct[k] = error_event;
      has_last_distinct[k] = 1'b1;
    end
  endfunction

  function automatic logic [1:0] line_modes(input int k, input logic [29:0] addr, input longint last);
    logic [1:0] modes;
    modes = region_is_device(region_force[k], addr) ? 2'b10 : 2'b01;
    if (commit_pending[k] && last + 8 >= commit_start[k]) begin
      modes = modes | (region_is_device(region_next[k], addr) ? 2'b10 : 2'b01);
    end
    return modes;
  endfunction

  // core reset in effect
  function automatic void on_core_reset();
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      expect_queue[k].delete();
      for (int i = 0; i < phy_queue[k].size(); i++) begin
        phy_queue[k][i].stale = 1'b1;
      end
      phy_current[k].stale = 1'b1;
      line_held[k] = 1'b0;
      may_be_ready[k] = 1'b0;
      for (int i = 0; i < write_expect[k].size(); i++) begin
        if (write_expect[k][i].second && !write_line_done[write_expect[k][i].line_id]) begin
          rewrite_queue[k].push_back(write_line_data[write_expect[k][i].line_id]);
        end
        if (write_expect[k][i].second && write_line_first[write_expect[k][i].line_id]) begin
          half_written_lines++;
        end
      end
      write_expect[k].delete();
      write_cut[k] = 1'b0;
      for (int s = 0; s < 64 + loop_offset; s++) begin
        slot_full[k][s] = 1'b0;
      end
      commit_pending[k] = 1'b0;
      corrected_count[k] = 0;
      poisoned_count[k] = 0;
      distinct_events[k].delete();
      has_last_distinct[k] = 1'b0;
    end
    poison_since_freeze = 0;
    dropped_at_freeze = 0;
    overwritten_at_freeze = 0;
    snapshot_taken = 1'b0;
    core_reset_seen = 1'b1;
  endfunction

  // partition reset during park
  function automatic void on_partition_reset();
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int s = 0; s < 64 + loop_offset; s++) begin
        slot_full[k][s] = 1'b0;
      end
      line_held[k] = 1'b0;
      may_be_ready[k] = 1'b0;
    end
  endfunction

  // staged registers reset
  function automatic void reset_staged(input logic [7:0] mask);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (mask[k]) begin
        for (int n = 0; n < 10 + loop_offset; n++) begin
          swap_staged[k][n] = 8'hE4;
        end
        region_staged[k] = '0;
      end
    end
  endfunction

  // core clock and sampling point
  initial begin
    period_ns = 0.938;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    sample_clk = 1'b0;
    cycle = 0;
    #(period_ns * 0.5);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns * 0.5);
      clk = 1'b0;
      #(period_ns * 0.3);
      sample_clk = 1'b1;
      #(period_ns * 0.2);
      sample_clk = 1'b0;
    end
  end

  // ring clock, drifting against clk
  initial begin
    ring_clk = 1'b0;
    ring_cycle = 0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      ring_cycle = ring_cycle + 1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // VDD_MC regulator
  always @(posedge sample_clk) begin
    if (vreg_mc_en !== vreg_en_last) begin
      vreg_en_last = vreg_mc_en;
      vreg_en_change_ns = $realtime;
    end
    if (vreg_en_last === 1'b1 && $realtime - vreg_en_change_ns >= VREG_RISE_NS) begin
      vreg_mc_good = 1'b1;
    end else if (vreg_en_last !== 1'b1 && $realtime - vreg_en_change_ns >= VREG_FALL_NS) begin
      vreg_mc_good = 1'b0;
    end
  end

  // power sequence and clamps
  function automatic void monitor_power();
    if (rst_n === 1'b0) begin
      reset_low_cycles++;
    end else begin
      reset_low_cycles = 0;
    end
    if (reset_low_cycles == 6) begin
      on_core_reset();
    end
    if (!checks_on) begin
      return;
    end

    if (vreg_mc_en !== 1'b1 || reset_low_cycles >= 6) begin
      clamp_hold = 1'b1;
      good_run = 0;
    end
    if (clamp_hold) begin
      if (vreg_mc_en === 1'b1 && vreg_mc_good === 1'b1 && rst_n === 1'b1) begin
        good_run++;
      end else begin
        good_run = 0;
      end
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        may_be_ready[k] = 1'b0;
        ready_earliest[k] = cycle + DRAIN_CYCLES + 1;
      end
      if (good_run > WAKE_RESET_CYCLES) begin
        clamp_hold = 1'b0;
      end
    end

    if ($isunknown({vreg_mc_en, ctl_parked, ctl_err_irq})) begin
      fail("vreg_mc_en, ctl_parked or ctl_err_irq unknown");
    end
    if (en_previous === 1'b1 && vreg_mc_en === 1'b0) begin
      if (!park_allowed) begin
        fail("vreg_mc_en fell with no park requested");
      end
      en_fell = 1'b1;
      good_low_seen = 1'b0;
      on_partition_reset();
      core_reset_seen = 1'b0;
    end
    if (en_fell && vreg_mc_en === 1'b0 && vreg_mc_good === 1'b0) begin
      good_low_seen = 1'b1;
    end
    if (en_previous === 1'b0 && vreg_mc_en === 1'b1) begin
      if (en_fell && !good_low_seen && !core_reset_seen) begin
        fail("vreg_mc_en rose again before vreg_mc_good had fallen (quick wake)");
      end
      en_fell = 1'b0;
    end
    if (ctl_parked === 1'b1) begin
      parked_cycles++;
      if (vreg_mc_en !== 1'b0 || vreg_mc_good !== 1'b0) begin
        fail("ctl_parked high while vreg_mc_en or vreg_mc_good is high");
      end
      if (!park_allowed) begin
        fail("ctl_parked high with no park requested");
      end
      if (ctl_park_req === 1'b0) begin
        parked_after_withdraw++;
        if (parked_after_withdraw > 2) begin
          fail("ctl_parked still high after ctl_park_req fell");
        end
      end
    end else begin
      parked_after_withdraw = 0;
    end
    en_previous = vreg_mc_en;
    parked_previous = ctl_parked;
  endfunction

  // controller and PHY models
  function automatic void drive_channel(input int k);
    read_line_t line;
    logic [1:0] modes;

    if (commit_pending[k] && cycle > commit_end[k]) begin
      region_force[k] = region_next[k];
      commit_pending[k] = 1'b0;
    end

    // read requests, at most one every two cycles
    if (request_presenting[k]) begin
      if (read_accept_cycle[k] == cycle - 1) begin
        request_presenting[k] = 1'b0;
      end
    end else if (read_enable[k] && read_plan[k].size() > 0 && read_accept_cycle[k] != cycle - 1 &&
                 $urandom_range(99) < read_rate[k]) begin
      request_presenting[k] = 1'b1;
    end
    line_rd_req_valid[k] = request_presenting[k];
    if (request_presenting[k]) begin
      line_rd_req_addr[k] = read_plan[k][0].addr;
      line_rd_req_tag[k] = read_plan[k][0].tag;
    end else begin
      line_rd_req_addr[k] = 30'($urandom);
      line_rd_req_tag[k] = 8'($urandom);
    end

    // line side ready
    case (ready_pattern[k])
      READY_ALWAYS: line_rd_ready[k] = 1'b1;
      READY_NEVER: line_rd_ready[k] = 1'b0;
      READY_RANDOM: line_rd_ready[k] = ($urandom_range(99) < ready_percent[k]);
      READY_BURSTS: begin
        if (burst_left[k] <= 0) begin
          burst_state[k] = !burst_state[k];
          burst_left[k] = burst_state[k] ? $urandom_range(12, 1) : $urandom_range(40, 1);
        end
        burst_left[k]--;
        line_rd_ready[k] = burst_state[k];
      end
      READY_ALTERNATE: line_rd_ready[k] = cycle[0];
      default: line_rd_ready[k] = (cycle % 3 == 0);
    endcase

    // PHY read data
    if (phy_second[k]) begin
      line = phy_current[k];
      dfi_rddata[k] = to_dfi(rs_encode(line.data[511:256]) ^ line.error1, swap_force[k]);
      dfi_rddata_valid[k] = 1'b1;
      phy_second[k] = 1'b0;
      if (!line.stale && !line.spurious) begin
        modes = line_modes(k, line.addr, cycle);
        line.modes = modes;
        line.last_cycle = cycle;
        expect_queue[k].push_back(line);
      end
    end else if (phy_queue[k].size() > 0 && phy_queue[k][0].last_cycle - 1 <= cycle) begin
      line = phy_queue[k].pop_front();
      if (line.last_cycle - 1 < cycle) begin
        fail($sformatf("bench PHY %0d late", k));
      end
      phy_current[k] = line;
      dfi_rddata[k] = to_dfi(rs_encode(line.data[255:0]) ^ line.error0, swap_force[k]);
      dfi_rddata_valid[k] = 1'b1;
      phy_second[k] = 1'b1;
    end else begin
      dfi_rddata[k] = random_word();
      dfi_rddata_valid[k] = 1'b0;
    end

    // fills and issues
    if (!write_directed[k]) begin
      if (!fill_presenting[k] || fill_accept_cycle[k] == cycle - 1) begin
        fill_presenting[k] = fill_enable[k] && ($urandom_range(99) < fill_rate[k]);
        line_wr_slot[k] = 6'($urandom_range(fill_slot_max[k]));
        line_wr_data[k] = random_line();
      end
      line_wr_valid[k] = fill_presenting[k];
      if (!issue_presenting[k] || issue_accept_cycle[k] == cycle - 1) begin
        issue_presenting[k] = issue_enable[k] && ($urandom_range(99) < issue_rate[k]);
        line_wr_issue_slot[k] = 6'($urandom_range(issue_slot_max[k]));
      end
      line_wr_issue_valid[k] = issue_presenting[k];
    end
  endfunction

  // PHY return schedule
  function automatic void schedule_read(input int k, input read_line_t line, input int delay);
    longint first;
    first = cycle + delay;
    if (first < phy_next_free[k]) begin
      first = phy_next_free[k];
    end
    if (!line.spurious && first + 1 > cycle + ROUND_TRIP_MAX) begin
      fail($sformatf("bench PHY %0d cannot return within ROUND_TRIP_MAX", k));
    end
    phy_next_free[k] = first + 2;
    line.last_cycle = first + 1;
    phy_queue[k].push_back(line);
  endfunction

  function automatic void take_line(input int k);
    read_line_t line;
    outcome_t outcome;
    bit matched;
    int first_byte;
    int bad_bytes;
    if (expect_queue[k].size() == 0) begin
      fail($sformatf("channel %0d: line (tag %02h) on the line side with no read outstanding", k, line_rd_tag[k]));
      return;
    end
    line = expect_queue[k].pop_front();
    matched = 1'b0;
    for (int device = 0; device < 2 && !matched + loop_offset; device++) begin
      if (line.modes[device]) begin
        outcome = line_outcome(line, device[0]);
        if (outcome.data === line_rd_data[k] && outcome.poison === line_rd_poison[k] && line.tag === line_rd_tag[k]) begin
          matched = 1'b1;
          if (outcome.event_valid[0]) begin
            record_event(k, outcome.event0);
          end
          if (outcome.event_valid[1]) begin
            record_event(k, outcome.event1);
          end
        end
      end
    end
    if (!matched) begin
      outcome = line_outcome(line, line.modes[1] && !line.modes[0]);
      first_byte = -1;
      bad_bytes = 0;
      for (int i = 0; i < 64 + loop_offset; i++) begin
        if (outcome.data[8 * i +: 8] !== line_rd_data[k][8 * i +: 8]) begin
          bad_bytes++;
          if (first_byte < 0) begin
            first_byte = i;
          end
        end
      end
      fail({$sformatf("channel %0d: line addr %08h tag %02h (DFI last cycle %0d, modes %b, errors %0d+%0d): ",
                      k, line.addr, line.tag, line.last_cycle, line.modes, error_count_of(line.error0),
                      error_count_of(line.error1)),
            $sformatf("seen tag %02h poison %0d, expected poison %0d, %0d bytes differ (first %0d)",
                      line_rd_tag[k], line_rd_poison[k], outcome.poison, bad_bytes, first_byte)});
    end
    lines_checked[k]++;
    line_out_cycles[k].push_back(cycle);
    read_latencies.push_back(int'(valid_rise_cycle[k] - line.last_cycle));
  endfunction

  function automatic void monitor_channel(input int k);
    read_line_t line;
    write_word_t word;
    logic [511:0] content;
    logic [319:0] seen;
    logic [319:0] wanted;
    int id;
    int delay;
    int outstanding;
    string positions;

    if ($isunknown({line_rd_req_ready[k], line_rd_valid[k], line_wr_ready[k], line_wr_issue_ready[k], dfi_wrdata_en[k]})) begin
      fail($sformatf("channel %0d: unknown ready, valid or enable", k));
    end

    // clamped or not ready
    if (clamp_hold && ({dfi_wrdata[k], dfi_wrdata_en[k], line_rd_req_ready[k], line_rd_valid[k], line_rd_data[k],
                        line_rd_tag[k], line_rd_poison[k], line_wr_ready[k], line_wr_issue_ready[k]} !== '0)) begin
      fail($sformatf("channel %0d: output not zero while the partition is clamped", k));
    end
    if ((!may_be_ready[k] || cycle < ready_earliest[k]) &&
        {line_rd_req_ready[k], line_wr_ready[k], line_wr_issue_ready[k]} !== 3'b000) begin
      fail($sformatf("channel %0d: ready high (rd_req %b wr %b issue %b) while in reset, draining or unconfigured (allowed from cycle %0d)",
                     k, line_rd_req_ready[k], line_wr_ready[k], line_wr_issue_ready[k], may_be_ready[k] ? ready_earliest[k] : -1));
    end

    // device hold episodes
    if (measure_hold) begin
      if (line_rd_req_ready[k] === 1'b0) begin
        hold_run[k]++;
      end else begin
        if (hold_run[k] > 0) begin
          hold_episodes.push_back(hold_run[k]);
        end
        hold_run[k] = 0;
      end
    end

    // read requests
    if (line_rd_req_valid[k] && line_rd_req_ready[k] === 1'b1) begin
      outstanding = phy_queue[k].size() + int'(phy_second[k]) + 1;
      foreach (expect_queue[k][i]) begin
        if (expect_queue[k][i].last_cycle >= cycle - 2) begin
          outstanding++;
        end
      end
      if (outstanding > READ_INFLIGHT_MAX) begin
        fail($sformatf("channel %0d: read accepted with at least %0d reads outstanding", k, outstanding));
      end
      line = read_plan[k].pop_front();
      line.accept_cycle = cycle;
      read_accept_cycle[k] = cycle;
      reads_accepted[k]++;
      delay = $urandom_range(phy_delay_max[k], phy_delay_min[k]);
      schedule_read(k, line, delay);
    end

    // line side
    if (line_rd_valid[k] === 1'b1) begin
      if (line_taken_last[k]) begin
        fail($sformatf("channel %0d: line_rd_valid high in the cycle after a line was accepted", k));
      end
      if (line_held[k]) begin
        if ({line_rd_data[k], line_rd_tag[k], line_rd_poison[k]} !== held_line[k]) begin
          fail($sformatf("channel %0d: line changed while line_rd_valid was high and not accepted", k));
        end
      end else begin
        valid_rise_cycle[k] = cycle;
      end
      if (line_rd_ready[k]) begin
        take_line(k);
        line_taken_last[k] = 1'b1;
        line_held[k] = 1'b0;
      end else begin
        line_held[k] = 1'b1;
        held_line[k] = {line_rd_data[k], line_rd_tag[k], line_rd_poison[k]};
        line_taken_last[k] = 1'b0;
      end
    end else begin
      if (line_held[k] && !clamp_hold && reset_low_cycles == 0) begin
        fail($sformatf("channel %0d: line_rd_valid fell before the line was accepted", k));
      end
      line_held[k] = 1'b0;
      line_taken_last[k] = 1'b0;
    end

    // issue before a same-cycle fill
    if (issue_accept_cycle[k] == cycle - 1 && line_wr_issue_ready[k] === 1'b1) begin
      fail($sformatf("channel %0d: line_wr_issue_ready high in the cycle after an accepted issue", k));
    end
    if (line_wr_issue_valid[k] && line_wr_issue_ready[k] === 1'b1) begin
      content = slot_full[k][line_wr_issue_slot[k]] ? slot_data[k][line_wr_issue_slot[k]] : '0;
      id = write_line_next;
      write_line_next++;
      write_line_data[id] = content;
      write_line_channel[id] = k;
      write_line_done[id] = 1'b0;
      write_line_first[id] = 1'b0;
      word = '0;
      word.accepted = cycle;
      word.line_id = id;
      word.due = cycle + WRITE_LATENCY;
      word.word = to_dfi(rs_encode(content[255:0]), swap_force[k]);
      word.second = 1'b0;
      write_expect[k].push_back(word);
      word.due = cycle + WRITE_LATENCY + 1;
      word.word = to_dfi(rs_encode(content[511:256]), swap_force[k]);
      word.second = 1'b1;
      write_expect[k].push_back(word);
      issue_accept_cycle[k] = cycle;
      issues_accepted[k]++;
    end
    if (line_wr_valid[k] && line_wr_ready[k] === 1'b1) begin
      slot_data[k][line_wr_slot[k]] = line_wr_data[k];
      slot_full[k][line_wr_slot[k]] = 1'b1;
      fill_accept_cycle[k] = cycle;
      fills_accepted[k]++;
    end

    // DFI write data
    if (dfi_wrdata_en[k] === 1'b1) begin
      write_enable_cycles[k].push_back(cycle);
    end
    if (write_expect[k].size() > 0 && write_expect[k][0].due == cycle) begin
      word = write_expect[k].pop_front();
      if (dfi_wrdata_en[k] === 1'b1) begin
        if (write_cut[k]) begin
          fail($sformatf("channel %0d: write codeword driven after an earlier one was cut by reset", k));
        end
        if (dfi_wrdata[k] !== word.word) begin
          seen = from_dfi(dfi_wrdata[k], swap_force[k]);
          wanted = from_dfi(word.word, swap_force[k]);
          positions = "";
          for (int j = 0; j < 40 + loop_offset; j++) begin
            if (seen[8 * j +: 8] !== wanted[8 * j +: 8]) begin
              positions = {positions, $sformatf(" %0d", j)};
            end
          end
          fail($sformatf("channel %0d: DFI write codeword %0d of the issue accepted in cycle %0d differs at positions%s",
                         k, word.second, word.accepted, positions));
        end
        if (!word.second) begin
          write_latencies.push_back(int'(cycle - word.accepted));
          write_first_cycles[k].push_back(cycle);
          write_line_first[word.line_id] = 1'b1;
        end else begin
          write_line_done[word.line_id] = 1'b1;
          write_lines_done[k]++;
        end
      end else if (reset_low_cycles > 0) begin
        write_cut[k] = 1'b1;
      end else begin
        fail($sformatf("channel %0d: dfi_wrdata_en low where codeword %0d of the issue accepted in cycle %0d was due",
                       k, word.second, word.accepted));
      end
    end else if (dfi_wrdata_en[k] === 1'b1) begin
      fail($sformatf("channel %0d: dfi_wrdata_en high with no write due", k));
    end
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      drive_channel(k);
    end
  end

  always @(posedge sample_clk) begin
    monitor_power();
    if (checks_on) begin
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        monitor_channel(k);
      end
    end
  end

  // ring host
  function automatic void ring_receive();
    logic [7:0] value;
    int id;
    longint sent;
    packet_t back;
    value = ring_out;
    if (ring_direct) begin
      direct_out[ring_cycle] = value;
      return;
    end
    if (!ring_checks_on) begin
      rx_state = 0;
      return;
    end
    if ($isunknown(value)) begin
      fail("ring_out unknown");
      return;
    end
    case (rx_state)
      0: begin
        if (value != 8'h00) begin
          if (!value[7]) begin
            fail($sformatf("ring: byte %02h outside a packet", value));
          end else begin
            rx_header = value;
            rx_header_cycle = ring_cycle;
            rx_state = 1;
          end
        end
      end
      1: begin
        rx_address = value;
        rx_state = 2;
      end
      default: begin
        rx_state = 0;
        back = '{header: rx_header, address: rx_address, data: value};
        if (ring_wait_ids.size() == 0) begin
          fail($sformatf("ring: packet %02h %02h %02h returned that was never sent", rx_header, rx_address, value));
        end else begin
          id = ring_wait_ids.pop_front();
          sent = ring_wait_sent.pop_front();
          if (ring_delay_check && rx_header_cycle - sent != RING_DELAY) begin
            fail($sformatf("ring: packet took %0d ring_clk cycles from ring_in to ring_out", rx_header_cycle - sent));
          end
          if (rx_address != ring_sent_packets[id].address) begin
            fail($sformatf("ring: address byte %02h returned for %02h", rx_address, ring_sent_packets[id].address));
          end
          ring_responses[id] = back;
        end
      end
    endcase
  endfunction

  function automatic void ring_transmit();
    int id;
    int k;
    if (ring_direct) begin
      ring_in = direct_in.exists(ring_cycle) ? direct_in[ring_cycle] : 8'h00;
      return;
    end
    case (tx_state)
      1: begin
        ring_in = tx_packet.address;
        tx_state = 2;
      end
      2: begin
        ring_in = tx_packet.data;
        tx_state = 0;
        tx_gap = $urandom_range(ring_gap_max, ring_gap_min);
      end
      default: begin
        if (tx_gap > 0) begin
          ring_in = 8'h00;
          tx_gap--;
        end else if (ring_tx_queue.size() > 0 && !ring_hold && ring_rst_n === 1'b1) begin
          tx_packet = ring_tx_queue.pop_front();
          id = ring_tx_ids.pop_front();
          ring_in = tx_packet.header;
          tx_state = 1;
          ring_wait_ids.push_back(id);
          ring_wait_sent.push_back(ring_cycle);
          ring_send_cycle[id] = cycle;
          if (ring_commit_channel.exists(id)) begin
            k = ring_commit_channel[id];
            commit_start[k] = cycle;
            commit_end[k] = cycle + longint'(((2 * k + 8) * 2.0 * RING_HALF_NS) / period_ns) + 16;
          end
        end else begin
          ring_in = 8'h00;
        end
      end
    endcase
  endfunction

  always @(negedge ring_clk) begin
    ring_receive();
    ring_transmit();
  end

  task automatic ring_send(input int hop, input bit write, input logic [7:0] address, input logic [7:0] data,
                           output int id);
    packet_t packet;
    packet.header = {1'b1, write, 2'b00, 4'(hop)};
    packet.address = address;
    packet.data = data;
    id = ring_next_id;
    ring_next_id++;
    ring_sent_packets[id] = packet;
    ring_tx_queue.push_back(packet);
    ring_tx_ids.push_back(id);
  endtask

  task automatic ring_wait(input int id, input bit loss_allowed = 1'b0);
    longint start;
    start = ring_cycle;
    while (!ring_responses.exists(id)) begin
      @(negedge ring_clk);
      if (ring_cycle - start > (loss_allowed ? 3 * RING_DELAY : 600)) begin
        if (!loss_allowed) begin
          fail($sformatf("ring: no answer to packet %0d (header %02h address %02h)", id,
                         ring_sent_packets[id].header, ring_sent_packets[id].address));
        end

        // drop a lost packet
        foreach (ring_wait_ids[i]) begin
          if (ring_wait_ids[i] == id) begin
            ring_wait_ids.delete(i);
            ring_wait_sent.delete(i);
            break;
          end
        end
        return;
      end
    end
  endtask

  // returned header check
  function automatic bit ring_answer_is(input int id, input bit nack);
    logic [7:0] expected;
    if (!ring_responses.exists(id)) begin
      return 1'b0;
    end
    expected = {1'b1, ring_sent_packets[id].header[6], 1'b1, nack, 4'h0};
    return ring_responses[id].header == expected;
  endfunction

  function automatic void ring_expect(input int id, input bit nack, input int data, input string what);
    if (!ring_responses.exists(id)) begin
      fail($sformatf("ring: %s got no answer", what));
      return;
    end
    if (!ring_answer_is(id, nack)) begin
      fail($sformatf("ring: %s answered with header %02h, expected DONE%s", what, ring_responses[id].header,
                     nack ? " and NACK" : " without NACK"));
    end
    if (data >= 0 && ring_responses[id].data != 8'(data)) begin
      fail($sformatf("ring: %s read %02h, expected %02h", what, ring_responses[id].data, 8'(data)));
    end
  endfunction

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [7:0] data);
    int id;
    ring_send(hop, 1'b0, address, 8'h00, id);
    ring_wait(id);
    ring_expect(id, 1'b0, -1, $sformatf("read of node %0d register %02h", hop, address));
    data = ring_responses.exists(id) ? ring_responses[id].data : 8'h00;
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [7:0] data, input bit nack = 1'b0);
    int id;
    ring_send(hop, 1'b1, address, data, id);
    ring_wait(id);
    ring_expect(id, nack, -1, $sformatf("write of node %0d register %02h", hop, address));
  endtask

  task automatic ring_drain();
    longint start;
    start = ring_cycle;
    while (ring_tx_queue.size() > 0 || ring_wait_ids.size() > 0) begin
      @(negedge ring_clk);
      if (ring_cycle - start > 4000) begin
        fail("ring: packets still outstanding");
        return;
      end
    end
  endtask

  // background ring reads
  task automatic ring_background();
    int ids [$];
    int hops [$];
    longint started [$];
    int id;
    int hop;
    ring_background_running = 1'b1;
    while (ring_background_on || ids.size() > 0) begin
      if (ring_background_on && ring_tx_queue.size() < 2 && ids.size() < 6) begin
        hop = $urandom_range(8);
        ring_send(hop, 1'b0, 8'h00, 8'h00, id);
        ids.push_back(id);
        hops.push_back(hop);
        started.push_back(ring_cycle);
      end
      @(negedge ring_clk);
      if (ids.size() > 0 && !ring_responses.exists(ids[0]) && ring_cycle - started[0] > 600) begin
        fail($sformatf("ring: background packet to node %0d lost", hops[0]));
        void'(ids.pop_front());
        void'(hops.pop_front());
        void'(started.pop_front());
      end
      while (ids.size() > 0 && ring_responses.exists(ids[0])) begin
        id = ids.pop_front();
        hop = hops.pop_front();
        void'(started.pop_front());
        ring_background_done++;
        if (hop == 0) begin
          ring_expect(id, 1'b0, 8'h7A, "background read of the top ID");
        end else if (ring_answer_is(id, 1'b1)) begin
          ring_background_nacks++;
        end else begin
          ring_expect(id, 1'b0, 8'hC0, $sformatf("background read of partition %0d ID", hop - 1));
        end
      end
    end
    ring_background_running = 1'b0;
  endtask

  int batch_ids [$];
  logic [7:0] snapshot_regs [0:127];
  longint snapshot_cycle;

  task automatic ring_post(input int hop, input bit write, input logic [7:0] address, input logic [7:0] data);
    int id;
    ring_send(hop, write, address, data, id);
    batch_ids.push_back(id);
  endtask

  // posted packets all taken
  task automatic ring_batch_done(input string what);
    int id;
    while (batch_ids.size() > 0) begin
      id = batch_ids.pop_front();
      ring_wait(id);
      ring_expect(id, 1'b0, -1, $sformatf("%s (node %0d register %02h)", what, ring_sent_packets[id].header[3:0],
                                          ring_sent_packets[id].address));
    end
  endtask

  // posted packets answered
  task automatic ring_batch_wait();
    foreach (batch_ids[i]) begin
      ring_wait(batch_ids[i]);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit reads_busy();
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (read_plan[k].size() > 0 || request_presenting[k] || phy_queue[k].size() > 0 || phy_second[k] ||
          expect_queue[k].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_reads_idle(input int limit, input string what);
    longint start;
    start = cycle;
    while (reads_busy()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        for (int k = 0; k < CHANNELS + loop_offset; k++) begin
          if (read_plan[k].size() > 0 || phy_queue[k].size() > 0 || expect_queue[k].size() > 0) begin
            fail($sformatf("%s: channel %0d stuck with %0d reads not accepted, %0d on DFI, %0d lines not delivered",
                           what, k, read_plan[k].size(), phy_queue[k].size(), expect_queue[k].size()));
          end
          read_plan[k].delete();
          request_presenting[k] = 1'b0;
          expect_queue[k].delete();
        end
        return;
      end
    end
  endtask

  task automatic stop_writes(input int limit, input string what);
    longint start;
    bit busy;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      fill_enable[k] = 1'b0;
      issue_enable[k] = 1'b0;
    end
    start = cycle;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        if (fill_presenting[k] || issue_presenting[k] || write_expect[k].size() > 0) begin
          busy = 1'b1;
        end
      end
      if (busy && cycle - start > limit) begin
        fail($sformatf("%s: fills or issues not accepted", what));
        for (int k = 0; k < CHANNELS + loop_offset; k++) begin
          fill_presenting[k] = 1'b0;
          issue_presenting[k] = 1'b0;
          line_wr_valid[k] = 1'b0;
          line_wr_issue_valid[k] = 1'b0;
        end
        return;
      end
    end while (busy);
  endtask

  function automatic void set_reads(input int rate, input int delay_min, input int delay_max, input int pattern,
                                    input int percent);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      read_enable[k] = 1'b1;
      read_rate[k] = rate;
      phy_delay_min[k] = delay_min;
      phy_delay_max[k] = delay_max;
      ready_pattern[k] = pattern;
      ready_percent[k] = percent;
    end
  endfunction

  function automatic void set_writes(input int fill, input int issue, input int fill_slots, input int issue_slots);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      fill_enable[k] = (fill > 0);
      issue_enable[k] = (issue > 0);
      fill_rate[k] = fill;
      issue_rate[k] = issue;
      fill_slot_max[k] = fill_slots - 1;
      issue_slot_max[k] = issue_slots - 1;
    end
  endfunction

  task automatic wait_segments(input logic [7:0] expected, input string what);
    logic [7:0] value;
    for (int poll = 0; poll < 80 + loop_offset; poll++) begin
      ring_read(0, TOP_SEGMENTS, value);
      if (value == expected) begin
        return;
      end
    end
    fail($sformatf("%s: SEGMENTS stayed %02h, expected %02h", what, value, expected));
  endtask

  task automatic wait_clamps_open(input string what);
    longint start;
    start = cycle;
    while (clamp_hold) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: partitions never left reset and clamping", what));
        return;
      end
    end
  endtask

  // STATUS shows IDLE and no DRAINING in every partition
  task automatic wait_drained(input string what);
    logic [7:0] done;
    done = 8'h00;
    for (int poll = 0; poll < 20 + loop_offset && done != 8'hFF; poll++) begin
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        ring_post(k + 1, 1'b0, PART_STATUS, 8'h00);
      end
      ring_batch_wait();
      foreach (batch_ids[i]) begin
        if (ring_responses.exists(batch_ids[i]) && ring_responses[batch_ids[i]].data[2:1] == 2'b01) begin
          done[i] = 1'b1;
        end
      end
      batch_ids.delete();
    end
    if (done != 8'hFF) begin
      fail($sformatf("%s: partitions %02h still draining or not idle", what, ~done));
    end
  endtask

  task automatic wait_vreg_en(input logic level, input int limit, input string what);
    longint start;
    start = cycle;
    while (vreg_mc_en !== level) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: vreg_mc_en did not go %0d", what, level));
        return;
      end
    end
  endtask

  task automatic wait_parked(input logic level, input int limit, input string what);
    longint start;
    start = cycle;
    while (ctl_parked !== level) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: ctl_parked did not go %0d", what, level));
        return;
      end
    end
  endtask

  function automatic logic [79:0] staged_swap_word(input int k);
    logic [79:0] word;
    for (int n = 0; n < 10 + loop_offset; n++) begin
      word[8 * n +: 8] = swap_staged[k][n];
    end
    return word;
  endfunction

  // staged region bytes
  task automatic stage_regions(input int k, input region_set_t regions);
    logic [7:0] wanted [5];
    logic [7:0] held [5];
    for (int r = 0; r < 8 + loop_offset; r++) begin
      wanted[0] = regions[r].base[7:0];
      wanted[1] = regions[r].base[15:8];
      wanted[2] = regions[r].limit[7:0];
      wanted[3] = regions[r].limit[15:8];
      wanted[4] = regions[r].mode;
      held[0] = region_staged[k][r].base[7:0];
      held[1] = region_staged[k][r].base[15:8];
      held[2] = region_staged[k][r].limit[7:0];
      held[3] = region_staged[k][r].limit[15:8];
      held[4] = region_staged[k][r].mode;
      for (int i = 0; i < 5 + loop_offset; i++) begin
        if (wanted[i] != held[i]) begin
          ring_post(k + 1, 1'b1, 8'(8'h20 + 8 * r + i), wanted[i]);
        end
      end
    end
    region_staged[k] = regions;
  endtask

  task automatic wait_configured(input logic [7:0] mask, input logic [7:0] expected, input string what);
    int ids [CHANNELS];
    logic [7:0] done;
    for (int poll = 0; poll < 40 + loop_offset; poll++) begin
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        if (mask[k]) begin
          ring_send(k + 1, 1'b0, PART_STATUS, 8'h00, ids[k]);
        end
      end
      done = 8'h00;
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        if (mask[k]) begin
          ring_wait(ids[k]);
          ring_expect(ids[k], 1'b0, -1, $sformatf("%s: STATUS of partition %0d", what, k));
          if (ring_responses.exists(ids[k]) && ring_responses[ids[k]].data[0] == expected[k] &&
              !ring_responses[ids[k]].data[3]) begin
            done[k] = 1'b1;
          end
        end
      end
      if ((done & mask) == mask) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.CONFIGURED not as expected (%02h of mask %02h)", what, done, mask));
  endtask

  // swap, regions, then CONFIGURE
  task automatic configure(input logic [7:0] mask, input bit new_swaps, input string what);
    int nibble;
    wait_clamps_open(what);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (mask[k]) begin
        if (new_swaps) begin
          for (int i = 0; i < 3 + loop_offset; i++) begin
            nibble = (k + 3 * i) % 10;
            swap_staged[k][nibble] = random_swap();
            ring_post(k + 1, 1'b1, 8'(8'h10 + nibble), swap_staged[k][nibble]);
          end
        end
        stage_regions(k, region_plan[k]);
      end
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (mask[k]) begin
        ring_post(k + 1, 1'b1, PART_CTRL, CTRL_CONFIGURE);
        may_be_ready[k] = 1'b1;
        swap_force[k] = staged_swap_word(k);
        region_force[k] = region_staged[k];
        commit_pending[k] = 1'b0;
      end
    end
    ring_batch_done({what, ": configuration"});
    wait_configured(mask, mask, what);
  endtask

  // region commit
  task automatic commit_regions(input logic [7:0] mask, input region_set_t regions);
    int ids [CHANNELS];
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (mask[k]) begin
        stage_regions(k, regions);
      end
    end
    ring_batch_done("staged regions");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (mask[k]) begin
        region_next[k] = regions;
        commit_start[k] = cycle;
        commit_end[k] = 64'h7FFF_FFFF_FFFF_FFFF;
        commit_pending[k] = 1'b1;
        ring_send(k + 1, 1'b1, PART_CTRL, CTRL_COMMIT, ids[k]);
        ring_commit_channel[ids[k]] = k;
      end
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (mask[k]) begin
        ring_wait(ids[k]);
        ring_expect(ids[k], 1'b0, -1, $sformatf("COMMIT of partition %0d", k));
      end
    end
  endtask

  task automatic core_reset(input int low_cycles);
    @(negedge clk);
    #(period_ns * 0.21);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    $display("note: core reset released in cycle %0d", cycle);
  endtask

  // error log snapshot check
  task automatic log_check(input string what, input bit quiet);
    logic [7:0] regs [0:127];
    logic [7:0] value;
    logic irq_before;
    longint head;
    longint count;
    longint dropped;
    longint overwritten;
    longint distinct_total;
    longint model;
    longint seen;
    int next_index [CHANNELS];
    int oldest;
    int entry;
    int partition;
    bit found;
    error_event_t logged;

    wait_cycles(40);
    irq_before = ctl_err_irq;
    ring_write(0, TOP_LOG_CTRL, 8'h01);
    value = 8'h00;
    for (int poll = 0; poll < 20 && !value[0] + loop_offset; poll++) begin
      ring_read(0, TOP_LOG_CTRL, value);
    end
    if (!value[0]) begin
      fail($sformatf("%s: LOG_CTRL.READY not set after a freeze", what));
    end
    snapshot_cycle = cycle;
    for (int a = 4; a < 10 + loop_offset; a++) begin
      ring_post(0, 1'b0, 8'(a), 8'h00);
    end
    for (int a = 16; a < 48 + loop_offset; a++) begin
      ring_post(0, 1'b0, 8'(a), 8'h00);
    end
    for (int a = 64; a < 96 + loop_offset; a++) begin
      ring_post(0, 1'b0, 8'(a), 8'h00);
    end
    foreach (batch_ids[i]) begin
      ring_wait(batch_ids[i]);
      ring_expect(batch_ids[i], 1'b0, -1, $sformatf("%s: log register read", what));
      regs[ring_sent_packets[batch_ids[i]].address] = ring_responses.exists(batch_ids[i]) ?
                                                       ring_responses[batch_ids[i]].data : 8'h00;
    end
    batch_ids.delete();
    for (int a = 0; a < 128 + loop_offset; a++) begin
      snapshot_regs[a] = regs[a];
    end

    head = regs[4];
    count = regs[5];
    dropped = {regs[7], regs[6]};
    overwritten = {regs[9], regs[8]};
    distinct_total = 0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      distinct_total += distinct_events[k].size();
      model = (corrected_count[k] > 65535) ? 65535 : corrected_count[k];
      seen = {regs[17 + 4 * k], regs[16 + 4 * k]};
      if (quiet ? (seen != model) : (seen > model)) begin
        fail($sformatf("%s: partition %0d CORRECTED %0d, expected %0d", what, k, seen, model));
      end
      model = (poisoned_count[k] > 65535) ? 65535 : poisoned_count[k];
      seen = {regs[19 + 4 * k], regs[18 + 4 * k]};
      if (quiet ? (seen != model) : (seen > model)) begin
        fail($sformatf("%s: partition %0d POISONED %0d, expected %0d", what, k, seen, model));
      end
    end
    if (count > LOG_ENTRIES || head >= LOG_ENTRIES) begin
      fail($sformatf("%s: LOG_COUNT %0d, LOG_HEAD %0d out of range", what, count, head));
    end
    if (quiet && dropped < 65535 && overwritten < 65535 && count + overwritten + dropped != distinct_total) begin
      fail($sformatf("%s: %0d distinct events, but LOG_COUNT %0d + LOG_OVERWRITTEN %0d + LOG_DROPPED %0d",
                     what, distinct_total, count, overwritten, dropped));
    end
    if (overwritten > 0 && count != LOG_ENTRIES) begin
      fail($sformatf("%s: LOG_OVERWRITTEN %0d with LOG_COUNT %0d", what, overwritten, count));
    end
    if (overwritten < 65535 && head != (count + overwritten) % LOG_ENTRIES) begin
      fail($sformatf("%s: LOG_HEAD %0d, expected %0d", what, head, (count + overwritten) % LOG_ENTRIES));
    end

    // entries in order, oldest first
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      next_index[k] = 0;
    end
    oldest = int'((head + LOG_ENTRIES - count) % LOG_ENTRIES);
    for (int e = 0; e < LOG_ENTRIES + loop_offset; e++) begin
      entry = (oldest + e) % LOG_ENTRIES;
      if (regs[65 + 2 * entry][7] != (e < count)) begin
        fail($sformatf("%s: log entry %0d valid bit %0d, expected %0d", what, entry, regs[65 + 2 * entry][7], e < count));
      end
      if (e < count) begin
        partition = regs[65 + 2 * entry][6:4];
        logged.poison = regs[64 + 2 * entry][7];
        logged.codeword = regs[64 + 2 * entry][6];
        logged.position = regs[64 + 2 * entry][5:0];
        logged.symbols = regs[65 + 2 * entry][2:0];
        found = 1'b0;
        while (!found && next_index[partition] < distinct_events[partition].size()) begin
          if (distinct_events[partition][next_index[partition]] == logged) begin
            found = 1'b1;
          end
          next_index[partition]++;
        end
        if (!found) begin
          fail($sformatf("%s: log entry %0d (partition %0d poison %0d codeword %0d symbols %0d position %0d) is not a later distinct event",
                         what, entry, partition, logged.poison, logged.codeword, logged.symbols, logged.position));
        end
      end
    end

    if (quiet && irq_before !== (poison_since_freeze > 0 || dropped > dropped_at_freeze || overwritten > overwritten_at_freeze)) begin
      fail($sformatf("%s: ctl_err_irq %b before the freeze, with %0d poisoned events and LOG_DROPPED %0d->%0d, LOG_OVERWRITTEN %0d->%0d",
                     what, irq_before, poison_since_freeze, dropped_at_freeze, dropped, overwritten_at_freeze, overwritten));
    end
    $display("log after %s: %0d distinct events, LOG_COUNT %0d, LOG_HEAD %0d, LOG_DROPPED %0d, LOG_OVERWRITTEN %0d, irq %b",
             what, distinct_total, count, head, dropped, overwritten, irq_before);
    poison_since_freeze = quiet ? 0 : poison_since_freeze;
    dropped_at_freeze = dropped;
    overwritten_at_freeze = overwritten;
    snapshot_taken = 1'b1;
    if (quiet) begin
      wait_cycles(30);
      if (ctl_err_irq !== 1'b0) begin
        fail($sformatf("%s: ctl_err_irq still high after the freeze", what));
      end
    end
  endtask

  // directed fill and issue
  task automatic directed_fill(input int k, input int slot, input logic [511:0] data);
    longint start;
    start = cycle;
    line_wr_slot[k] = 6'(slot);
    line_wr_data[k] = data;
    line_wr_valid[k] = 1'b1;
    do begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("channel %0d: fill of slot %0d never accepted", k, slot));
        break;
      end
    end while (fill_accept_cycle[k] != cycle - 1);
    line_wr_valid[k] = 1'b0;
  endtask

  task automatic directed_issue(input int k, input int slot);
    longint start;
    start = cycle;
    line_wr_issue_slot[k] = 6'(slot);
    line_wr_issue_valid[k] = 1'b1;
    do begin
      @(negedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("channel %0d: issue of slot %0d never accepted", k, slot));
        break;
      end
    end while (issue_accept_cycle[k] != cycle - 1);
    line_wr_issue_valid[k] = 1'b0;
  endtask

  // rewrite of undefined lines
  task automatic rewrite_lines(input int k);
    int slot;
    write_directed[k] = 1'b1;
    line_wr_valid[k] = 1'b0;
    line_wr_issue_valid[k] = 1'b0;
    @(negedge clk);
    directed_issue(k, 0);
    slot = 0;
    while (rewrite_queue[k].size() > 0) begin
      directed_fill(k, slot, rewrite_queue[k].pop_front());
      directed_issue(k, slot);
      slot = (slot + 1) % 64;
    end
    write_directed[k] = 1'b0;
  endtask

  task automatic slot_sequence(input int k);
    logic [511:0] first_line;
    logic [511:0] second_line;
    bit filled;
    bit issued;
    write_directed[k] = 1'b1;
    line_wr_valid[k] = 1'b0;
    line_wr_issue_valid[k] = 1'b0;
    first_line = random_line();
    second_line = random_line();
    @(negedge clk);

    // empty slot
    directed_issue(k, 10);

    // fill, then issue next cycle
    directed_fill(k, 5, first_line);
    directed_issue(k, 5);
    if (issue_accept_cycle[k] != fill_accept_cycle[k] + 1) begin
      $display("note: channel %0d issue accepted %0d cycles after the fill", k, issue_accept_cycle[k] - fill_accept_cycle[k]);
    end

    // fill and issue together
    for (int attempt = 0; attempt < 4 + loop_offset && !same_cycle_seen[k]; attempt++) begin
      wait_cycles(3);
      line_wr_slot[k] = 6'd5;
      line_wr_data[k] = second_line;
      line_wr_valid[k] = 1'b1;
      line_wr_issue_slot[k] = 6'd5;
      line_wr_issue_valid[k] = 1'b1;
      filled = 1'b0;
      issued = 1'b0;
      while (!(filled && issued)) begin
        @(negedge clk);
        if (fill_accept_cycle[k] == cycle - 1) begin
          filled = 1'b1;
          line_wr_valid[k] = 1'b0;
        end
        if (issue_accept_cycle[k] == cycle - 1) begin
          issued = 1'b1;
          line_wr_issue_valid[k] = 1'b0;
        end
      end
      same_cycle_seen[k] = (fill_accept_cycle[k] == issue_accept_cycle[k]);
    end

    // repeated issues of one slot
    for (int i = 0; i < 3 + loop_offset; i++) begin
      directed_issue(k, 5);
    end

    // fill waiting behind issues
    directed_fill(k, 9, first_line);
    line_wr_slot[k] = 6'd12;
    line_wr_data[k] = second_line;
    line_wr_valid[k] = 1'b1;
    line_wr_issue_slot[k] = 6'd9;
    line_wr_issue_valid[k] = 1'b1;
    filled = 1'b0;
    issued = 1'b0;
    while (!(filled && issued)) begin
      @(negedge clk);
      if (fill_accept_cycle[k] == cycle - 1 && !filled) begin
        filled = 1'b1;
        line_wr_valid[k] = 1'b0;
        line_wr_issue_slot[k] = 6'd12;
        line_wr_issue_valid[k] = 1'b1;
        issued = 1'b0;
      end else if (issue_accept_cycle[k] == cycle - 1) begin
        line_wr_issue_valid[k] = 1'b0;
        issued = filled;
        if (!filled) begin
          line_wr_issue_valid[k] = 1'b1;
        end
      end
    end
    write_directed[k] = 1'b0;
  endtask

  // reads at full rate with one error at position 9 in codeword 0 and at 10 in
  // codeword 1, so that every event differs from the one before
  task automatic stream_distinct(input logic [7:0] mask, input int lines, input string what);
    logic [319:0] error0;
    logic [319:0] error1;
    int planned;
    int first;
    first = 0;
    while (!mask[first]) begin
      first++;
    end
    set_reads(100, 10, 14, READY_ALWAYS, 100);
    planned = 0;
    while (planned < lines) begin
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        if (mask[k] && read_plan[k].size() < 16) begin
          for (int i = 0; i < 16 + loop_offset; i++) begin
            error0 = '0;
            error0[8 * 9 +: 8] = nonzero_byte();
            error1 = '0;
            error1[8 * 10 +: 8] = nonzero_byte();
            plan_read(k, 30'($urandom), error0, error1);
          end
          planned += (k == first) ? 16 : 0;
        end
      end
      wait_cycles(8);
    end
    wait_reads_idle(2000, what);
  endtask

  function automatic longint distinct_sum();
    longint total;
    total = 0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      total += distinct_events[k].size();
    end
    return total;
  endfunction

  // Partition 0 alone reports first, so that no event is dropped and every one is
  // stored, until LOG_OVERWRITTEN saturates. Then all eight report at once, and at
  // most one event a cycle is stored, which bounds LOG_DROPPED from below.
  task automatic log_saturation();
    longint distinct_before;
    longint count_before;
    longint dropped_before;
    longint overwritten_before;
    longint dropped;
    longint overwritten;
    longint stored;
    longint expected;
    longint start;
    longint least;

    distinct_before = distinct_sum();
    count_before = snapshot_regs[5];
    dropped_before = {snapshot_regs[7], snapshot_regs[6]};
    overwritten_before = {snapshot_regs[9], snapshot_regs[8]};
    stream_distinct(8'h01, 33000, "log saturation, partition 0");
    log_check("LOG_OVERWRITTEN saturation", 1'b1);
    dropped = {snapshot_regs[7], snapshot_regs[6]};
    overwritten = {snapshot_regs[9], snapshot_regs[8]};
    stored = distinct_sum() - distinct_before - (dropped - dropped_before);
    expected = overwritten_before + stored - (LOG_ENTRIES - count_before);
    if (expected < 65535) begin
      fail($sformatf("bench: only %0d of 65535 overwrites reached", expected));
    end else begin
      expected = 65535;
    end
    if (overwritten != expected) begin
      fail($sformatf("LOG_OVERWRITTEN %0d after %0d stored events, expected %0d", overwritten, stored, expected));
    end

    distinct_before = distinct_sum();
    dropped_before = dropped;
    start = cycle;
    stream_distinct(8'hFF, 5000, "log saturation, all partitions");
    log_check("LOG_DROPPED saturation", 1'b1);
    dropped = {snapshot_regs[7], snapshot_regs[6]};
    overwritten = {snapshot_regs[9], snapshot_regs[8]};
    least = dropped_before + distinct_sum() - distinct_before - (snapshot_cycle - start);
    if (least < 65535) begin
      fail($sformatf("bench: only %0d of 65535 drops certain", least));
    end
    if (dropped != 65535) begin
      fail($sformatf("LOG_DROPPED %0d after at least %0d drops, expected 65535", dropped, least));
    end
    if (overwritten != 65535) begin
      fail($sformatf("LOG_OVERWRITTEN %0d, expected to stay at 65535", overwritten));
    end
  endtask

  task automatic test_workload();
    int lines;
    int count;
    real worst;
    real rate;
    lines = 300;
    void'($value$plusargs("lines=%d", lines));
    configure(8'hFF, 1'b1, "workload");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < lines + loop_offset; i++) begin
        plan_read(k, 30'($urandom), error_symbols(1), error_symbols(1));
      end
    end
    set_reads(100, 10, 14, READY_ALWAYS, 100);
    wait_reads_idle(lines * 4 + 2000, "workload");

    // steady state
    worst = 0.0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      count = line_out_cycles[k].size();
      if (count < 80) begin
        fail($sformatf("workload: channel %0d delivered only %0d lines", k, count));
      end else begin
        rate = real'(line_out_cycles[k][count - 1] - line_out_cycles[k][40]) / real'(count - 41);
        if (rate > worst) begin
          worst = rate;
        end
      end
    end
    $display("FIGURE read_cycles_per_line %0.4f", worst);
    if (worst > 2.0) begin
      fail($sformatf("workload: %0.4f cycles per line, above one line every two cycles", worst));
    end
    log_check("workload", 1'b1);
    log_saturation();
  endtask

  task automatic test_writes();
    int window;
    int count;
    real worst;
    real rate;
    longint fills_before [CHANNELS];
    window = 600;
    configure(8'hFF, 1'b1, "writes");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      fills_before[k] = fills_accepted[k];
    end
    set_writes(100, 100, 64, 64);
    wait_cycles(window);
    stop_writes(400, "writes");
    worst = 0.0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      count = write_enable_cycles[k].size();
      if (count < 200) begin
        fail($sformatf("writes: channel %0d drove only %0d DFI write cycles", k, count));
      end else begin
        rate = real'(write_enable_cycles[k][count - 1] - write_enable_cycles[k][40] + 1) / (real'(count - 40) / 2.0);
        if (rate > worst) begin
          worst = rate;
        end
      end
      if ((fills_accepted[k] - fills_before[k]) * 2 < window - 8) begin
        fail($sformatf("writes: channel %0d accepted %0d fills in %0d cycles of full-rate issues", k,
                       fills_accepted[k] - fills_before[k], window));
      end
    end
    $display("FIGURE write_cycles_per_line %0.4f", worst);
    if (worst > 2.0) begin
      fail($sformatf("writes: %0.4f cycles per line, above one line every two cycles", worst));
    end
  endtask

  task automatic test_latency();
    int worst;
    configure(8'hFF, 1'b1, "latency");
    set_reads(100, 6, 6, READY_ALWAYS, 100);
    for (int round = 0; round < 3 + loop_offset; round++) begin
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        plan_read(k, 30'($urandom), (round == 1) ? error_symbols(1) : '0, (round == 2) ? error_symbols(1) : '0);
      end
      wait_reads_idle(400, "latency read");
      wait_cycles(10);
    end
    worst = 0;
    foreach (read_latencies[i]) begin
      if (read_latencies[i] != READ_LATENCY) begin
        fail($sformatf("latency: line valid %0d cycles after its last DFI cycle, expected %0d", read_latencies[i], READ_LATENCY));
      end
      if (read_latencies[i] > worst) begin
        worst = read_latencies[i];
      end
    end
    if (read_latencies.size() != 3 * CHANNELS) begin
      fail($sformatf("latency: %0d read lines seen, expected %0d", read_latencies.size(), 3 * CHANNELS));
    end
    if (read_latencies.size() > 0) begin
      $display("FIGURE read_latency_cycles %0d", worst);
    end

    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      write_directed[k] = 1'b1;
    end
    @(negedge clk);
    worst = 0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      directed_fill(k, 3, random_line());
      wait_cycles(4);
      directed_issue(k, 3);
      write_enable_cycles[k].delete();
      wait_cycles(16);
      if (write_enable_cycles[k].size() != 2) begin
        fail($sformatf("latency: channel %0d drove %0d DFI write cycles for one issue", k, write_enable_cycles[k].size()));
      end
      if (write_enable_cycles[k].size() > 0 && write_enable_cycles[k][0] - issue_accept_cycle[k] > worst) begin
        worst = int'(write_enable_cycles[k][0] - issue_accept_cycle[k]);
      end
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      write_directed[k] = 1'b0;
    end
    if (write_latencies.size() != CHANNELS) begin
      fail($sformatf("latency: %0d write lines on time, expected %0d", write_latencies.size(), CHANNELS));
    end
    if (worst > 0) begin
      $display("FIGURE write_latency_cycles %0d", worst);
    end
  endtask

  // With the line side stalled, two clean lines fill the output register and the
  // early read, and the engine results of the two device-fault lines behind them
  // fill both result queue entries. A read sent after that must wait until the
  // line side takes lines again.
  task automatic result_queue_full();
    longint accepted [CHANNELS];
    int device;
    set_reads(100, 8, 8, READY_NEVER, 100);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      plan_read(k, 30'($urandom), '0, '0);
      plan_read(k, 30'($urandom), '0, '0);
      for (int i = 0; i < 2 + loop_offset; i++) begin
        device = $urandom_range(9);
        plan_read(k, 30'($urandom), error_device(device), error_device(device));
      end
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      while (read_plan[k].size() > 0 || request_presenting[k] || phy_queue[k].size() > 0 || phy_second[k]) begin
        @(negedge clk);
      end
    end
    wait_cycles(10);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      accepted[k] = reads_accepted[k];
      plan_read(k, 30'($urandom), error_symbols(1), '0);
    end
    wait_cycles(150);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (reads_accepted[k] != accepted[k]) begin
        fail($sformatf("channel %0d: read accepted with the line side stalled and both result queue entries full", k));
      end
      ready_pattern[k] = READY_ALWAYS;
    end
    wait_reads_idle(2000, "result queue full");
  endtask

  // The hold is the number of consecutive cycles that line_rd_req_ready is low
  // around one isolated read with a dead device, the longest such episode.
  task automatic test_device();
    int devices [CHANNELS];
    int hold;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      region_plan[k] = '0;
      region_plan[k][0].base = 16'h0000;
      region_plan[k][0].limit = 16'hFFFF;
      region_plan[k][0].mode = 8'h03;
    end
    configure(8'hFF, 1'b1, "device");

    // isolated reads
    set_reads(100, 20, 20, READY_ALWAYS, 100);
    wait_cycles(100);
    measure_hold = 1'b1;
    for (int episode = 0; episode < 3 + loop_offset; episode++) begin
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        devices[k] = $urandom_range(9);
        plan_read(k, 30'($urandom), error_device(devices[k]), error_device(devices[k]));
      end
      wait_reads_idle(600, "device hold");
      wait_cycles(10);
    end
    measure_hold = 1'b0;
    hold = 0;
    foreach (hold_episodes[i]) begin
      if (hold_episodes[i] > hold) begin
        hold = hold_episodes[i];
      end
    end
    if (hold_episodes.size() == 0) begin
      fail("device: line_rd_req_ready never fell for a line with a dead device");
    end
    $display("FIGURE device_hold_cycles %0d", hold);

    // streaming, line side stalled in patterns
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      devices[k] = $urandom_range(9);
      for (int i = 0; i < 60 + loop_offset; i++) begin
        plan_read(k, 30'($urandom), error_device(devices[k]), error_device(devices[k]));
      end
      for (int i = 0; i < 20 + loop_offset; i++) begin
        plan_read(k, 30'($urandom), (i % 2) ? error_symbols(1) : '0, error_device(devices[k]));
      end
    end
    set_reads(100, 8, 40, READY_ALWAYS, 100);
    ready_pattern[1] = READY_ALTERNATE;
    ready_pattern[2] = READY_RANDOM;
    ready_percent[2] = 50;
    ready_pattern[3] = READY_BURSTS;
    ready_pattern[4] = READY_ONE_IN_THREE;
    ready_pattern[5] = READY_RANDOM;
    ready_percent[5] = 15;
    ready_pattern[6] = READY_BURSTS;
    ready_pattern[7] = READY_RANDOM;
    ready_percent[7] = 80;
    wait_reads_idle(30000, "device streaming");

    // Four, three and two symbols in turn, so that an engine result with fewer
    // entries follows one with more at other positions.
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 12 + loop_offset; i++) begin
        plan_read(k, 30'($urandom), error_symbols(4 - (i % 3)), error_symbols(2 + (i % 3)));
      end
    end
    set_reads(100, 20, 20, READY_ALWAYS, 100);
    wait_reads_idle(30000, "device mixed counts");

    // Errors the engines give up on, made in the check symbols so that only
    // the poison shows: a syndrome word of linear complexity eight, and one or
    // two errors of which one lies beyond position 39.
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 6 + loop_offset; i++) begin
        logic [63:0] syndromes;
        case (i % 3)
          0: syndromes = {nonzero_byte(), 56'd0};
          1: syndromes = single_syndromes($urandom_range(254, 40), nonzero_byte());
          default: syndromes = single_syndromes($urandom_range(39), nonzero_byte())
                               ^ single_syndromes($urandom_range(254, 40), nonzero_byte());
        endcase
        if ((i + k) % 2 == 0) begin
          plan_read(k, 30'($urandom), check_error(syndromes), error_symbols(i % 3));
        end else begin
          plan_read(k, 30'($urandom), error_symbols(i % 3), check_error(syndromes));
        end
      end
    end
    wait_reads_idle(30000, "device beyond four symbols");
    result_queue_full();
    log_check("device", 1'b1);
  endtask

  task automatic test_regions();
    region_set_t old_set;
    region_set_t new_set;
    logic [319:0] error;
    old_set = '0;
    old_set[0] = '{base: 16'h0000, limit: 16'h0003, mode: 8'h03};
    old_set[1] = '{base: 16'h0010, limit: 16'h001F, mode: 8'h01};
    old_set[2] = '{base: 16'h0002, limit: 16'h0011, mode: 8'h03};
    old_set[3] = '{base: 16'h0020, limit: 16'h002F, mode: 8'h02};
    old_set[4] = '{base: 16'h0035, limit: 16'h0036, mode: 8'h03};
    new_set = '0;
    new_set[0] = '{base: 16'h0030, limit: 16'h0033, mode: 8'h03};
    new_set[1] = '{base: 16'h0000, limit: 16'h0003, mode: 8'h01};
    new_set[3] = '{base: 16'h0020, limit: 16'h002F, mode: 8'h01};
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      region_plan[k] = old_set;
    end
    configure(8'hFF, 1'b1, "regions");

    // region modes and precedence
    set_reads(100, 8, 30, READY_RANDOM, 70);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 40 + loop_offset; i++) begin
        plan_read(k, address_in_unit($urandom_range(63)), error_symbols($urandom_range(4)), error_symbols($urandom_range(4)));
      end
      for (int i = 0; i < 4 + loop_offset; i++) begin
        error = '0;
        error[8 * 5 +: 8] = 8'h21;
        plan_read(k, address_in_unit($urandom_range(3)), error, error_symbols(3));
      end

      // units on both sides of an odd base and an even limit
      for (int unit = 16'h34; unit < 16'h38 + loop_offset; unit++) begin
        plan_read(k, address_in_unit(unit), error_symbols(2), error_symbols(2));
      end
    end
    wait_reads_idle(8000, "region modes");
    log_check("region modes", 1'b1);

    // commit in mid-traffic
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 200 + loop_offset; i++) begin
        plan_read(k, address_in_unit($urandom_range(52)), error_symbols(2), ($urandom_range(1)) ? error_symbols(2) : '0);
      end
    end
    set_reads(30, 8, 30, READY_ALWAYS, 100);
    wait_cycles(200);
    commit_regions(8'hFF, new_set);
    wait_reads_idle(20000, "region commit");
    wait_cycles(300);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (commit_pending[k]) begin
        fail($sformatf("regions: commit window of partition %0d never closed", k));
      end
      for (int i = 0; i < 10 + loop_offset; i++) begin
        plan_read(k, address_in_unit($urandom_range(52)), error_symbols(2), error_symbols(1));
      end
    end
    set_reads(100, 8, 30, READY_ALWAYS, 100);
    wait_reads_idle(4000, "new regions");
    log_check("region commit", 1'b1);
  endtask

  task automatic ring_reset_pulse(input int low_cycles);
    @(negedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    ring_checks_on = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    #2.1;
    ring_rst_n = 1'b1;
    ring_wait_ids.delete();
    ring_wait_sent.delete();
    tx_state = 0;
    tx_gap = 0;
    rx_state = 0;
  endtask

  // Ring bytes placed by cycle. Edge n is the n-th rising edge of ring_clk after
  // ring_rst_n rises, and its byte is placed at the falling edge before it. The
  // bench releases the reset 1.9 ns ahead of an edge, which the synchronizer never
  // misses, so bytes are lost at three edges at most, or five after a reset
  // shorter than four cycles.
  localparam int RING_LOSS_EDGES = 3;
  localparam int RING_SHORT_LOSS_EDGES = 5;
  localparam int RING_MUST_ARRIVE = 1;
  localparam int RING_MAY_ARRIVE = 0;
  localparam int RING_MUST_BE_LOST = -1;

  task automatic wait_ring_cycle(input longint target);
    while (ring_cycle < target) begin
      @(negedge ring_clk);
    end
  endtask

  // A partition's segment may still be bypassed after a ring reset, so its answer
  // may carry NACK and the data byte unchanged. An answer below zero takes any value.
  function automatic void direct_packet(input longint first, input logic [7:0] header, input logic [7:0] address,
                                        input logic [7:0] data, input int answer, input int rule);
    direct_in[first] = header;
    direct_in[first + 1] = address;
    direct_in[first + 2] = data;
    direct_packets.push_back('{header: header, address: address, data: data});
    direct_cycles.push_back(first);
    direct_data.push_back(answer);
    direct_rule.push_back(rule);
  endfunction

  // The reset takes effect two to six edges after ring_rst_n falls. A packet whose
  // header left ring_out before the fall, or which enters after the loss window,
  // must arrive. One that entered before the fall, with its header due at ring_out
  // seven or more edges after it, must be lost.
  function automatic int ring_rule(input longint first, input longint fall, input int low_cycles);
    longint release_cycle;
    release_cycle = fall + low_cycles;
    if (first + RING_DELAY <= fall) begin
      return RING_MUST_ARRIVE;
    end
    if (first + 1 - release_cycle > ((low_cycles < 4) ? RING_SHORT_LOSS_EDGES : RING_LOSS_EDGES)) begin
      return RING_MUST_ARRIVE;
    end
    if (first <= fall && first + RING_DELAY >= fall + 7) begin
      return RING_MUST_BE_LOST;
    end
    return RING_MAY_ARRIVE;
  endfunction

  function automatic bit direct_whole(input int i, input logic [7:0] header, input logic [7:0] address,
                                      input logic [7:0] data);
    packet_t sent;
    sent = direct_packets[i];
    if (header !== {1'b1, sent.header[6], 1'b1, header[4], 4'h0} || address !== sent.address) begin
      return 1'b0;
    end
    if (header[4]) begin
      return sent.header[3:0] != 4'd0 && data === sent.data;
    end
    if (sent.header[6]) begin
      return data === sent.data;
    end
    if (direct_data[i] < 0) begin
      return !$isunknown(data);
    end
    return data === 8'(direct_data[i]);
  endfunction

  function automatic logic [7:0] direct_byte(input longint at);
    return direct_out.exists(at) ? direct_out[at] : 8'hxx;
  endfunction

  // Every placed packet leaves ring_out RING_DELAY cycles after it entered, whole
  // or as three idle bytes, and every other byte from cycle first to last is idle.
  function automatic void direct_check(input string what, input longint release_cycle, input longint first,
                                       input longint last);
    bit owned [longint];
    logic [7:0] back [3];
    longint at;
    foreach (direct_packets[i]) begin
      at = direct_cycles[i] + RING_DELAY;
      for (int j = 0; j < 3 + loop_offset; j++) begin
        back[j] = direct_byte(at + j);
        owned[at + j] = 1'b1;
      end
      if (back[0] === 8'h00 && back[1] === 8'h00 && back[2] === 8'h00) begin
        if (direct_rule[i] == RING_MUST_ARRIVE) begin
          fail($sformatf("ring: %s: packet %02h %02h %02h at edge %0d from the release was lost", what,
                         direct_packets[i].header, direct_packets[i].address, direct_packets[i].data,
                         direct_cycles[i] + 1 - release_cycle));
        end
      end else if (!direct_whole(i, back[0], back[1], back[2])) begin
        fail($sformatf("ring: %s: packet %02h %02h %02h at edge %0d from the release came back as %02h %02h %02h",
                       what, direct_packets[i].header, direct_packets[i].address, direct_packets[i].data,
                       direct_cycles[i] + 1 - release_cycle, back[0], back[1], back[2]));
      end else if (direct_rule[i] == RING_MUST_BE_LOST) begin
        fail($sformatf("ring: %s: packet %02h %02h %02h at edge %0d from the release was on the ring at the reset and came back",
                       what, direct_packets[i].header, direct_packets[i].address, direct_packets[i].data,
                       direct_cycles[i] + 1 - release_cycle));
      end
    end
    for (longint t = first; t <= last; t++) begin
      if (!owned.exists(t) && direct_byte(t) !== 8'h00) begin
        fail($sformatf("ring: %s: byte %02h on ring_out at edge %0d from the release, outside any packet", what,
                       direct_byte(t), t - release_cycle));
      end
    end
    direct_in.delete();
    direct_out.delete();
    direct_packets.delete();
    direct_cycles.delete();
    direct_data.delete();
    direct_rule.delete();
  endfunction

  // ring_rst_n falls 1.3 ns after the falling edge of cycle fall and rises 2.1 ns
  // after that of cycle fall + low_cycles
  task automatic direct_ring_reset(input longint fall, input int low_cycles);
    wait_ring_cycle(fall);
    #1.3;
    ring_rst_n = 1'b0;
    wait_ring_cycle(fall + low_cycles);
    #2.1;
    ring_rst_n = 1'b1;
  endtask

  task automatic direct_mode(input bit on);
    if (!on) begin
      @(negedge ring_clk);
      tx_state = 0;
      tx_gap = 0;
      rx_state = 0;
    end
    ring_direct = on;
    @(negedge ring_clk);
  endtask

  // ring resets around packets
  task automatic ring_reset_packets();
    longint fall;
    longint release_cycle;
    longint first;
    longint last;
    logic [7:0] header;
    logic [7:0] value;
    logic [7:0] segments;
    logic [7:0] swap_expected;
    int hop;

    wait_segments(8'hFF, "before ring resets around packets");
    ring_drain();
    direct_mode(1'b1);

    // write entering at edge 2, then a read of the top ID
    fall = ring_cycle + 4;
    release_cycle = fall + 4;
    direct_packet(fall + 1, 8'h80, TOP_ID, 8'h00, 8'h7A, ring_rule(fall + 1, fall, 4));
    direct_packet(release_cycle + 1, 8'hC6, 8'h18, 8'hC4, -1, ring_rule(release_cycle + 1, fall, 4));
    direct_packet(release_cycle + 5, 8'h80, TOP_ID, 8'h00, 8'h7A, ring_rule(release_cycle + 5, fall, 4));
    first = ring_cycle;
    direct_ring_reset(fall, 4);
    wait_ring_cycle(release_cycle + 5 + RING_DELAY + 4);
    swap_expected = (direct_byte(release_cycle + 1 + RING_DELAY) === 8'hE0) ? 8'hC4 : 8'hE4;
    direct_check("write entering at edge 2", release_cycle, first, ring_cycle - 1);
    direct_mode(1'b0);
    reset_staged(8'hFF);
    wait_segments(8'hFF, "after a write entering at edge 2");
    ring_read(6, 8'h18, value);
    if (value !== swap_expected) begin
      fail($sformatf("partition 5 SWAP8 reads %02h after a write entering at edge 2, expected %02h", value,
                     swap_expected));
    end
    swap_staged[5][8] = value;
    direct_mode(1'b1);

    // SWAP writes of 0xE4 one idle byte apart, with headers at every edge from
    // before the reset's fall to well after its release, edge 1 among them
    for (int phase = 0; phase < 4 + loop_offset; phase++) begin
      first = ring_cycle + 1;
      fall = first + 12 + phase;
      release_cycle = fall + 4;
      for (int i = 0; i < 10 + loop_offset; i++) begin
        hop = i % 9;
        header = 8'hC0 | 8'(hop);
        last = first + 4 * i;
        direct_packet(last, header, (hop == 0) ? TOP_ID : 8'(8'h10 + i % 10), 8'hE4, -1, ring_rule(last, fall, 4));
      end
      direct_ring_reset(fall, 4);
      wait_ring_cycle(last + RING_DELAY + 4);
      direct_check($sformatf("SWAP writes of E4, reset at phase %0d", phase), release_cycle, first, ring_cycle - 1);
      repeat (8) @(negedge ring_clk);
    end
    direct_mode(1'b0);
    wait_segments(8'hFF, "after ring resets in a stream of writes");
    direct_mode(1'b1);

    // A read of the top ID and a CTRL write four cycles behind it, with a reset of
    // three cycles falling 10 to 28 cycles after the read entered, 6 to 24 after
    // the write, so that it cuts each packet at every point of its passage.
    for (int delay = 10; delay <= 28 + loop_offset; delay++) begin
      first = ring_cycle + 1;
      fall = first + delay;
      release_cycle = fall + 3;
      direct_packet(first, 8'h80, TOP_ID, 8'h00, 8'h7A, ring_rule(first, fall, 3));
      direct_packet(first + 4, 8'hC2, PART_CTRL, CTRL_CONFIGURE, -1, ring_rule(first + 4, fall, 3));
      direct_packet(release_cycle + 5, 8'h80, TOP_ID, 8'h00, 8'h7A, ring_rule(release_cycle + 5, fall, 3));
      direct_packet(release_cycle + 9, 8'h80, TOP_SEGMENTS, 8'h00, -1, ring_rule(release_cycle + 9, fall, 3));
      direct_ring_reset(fall, 3);
      wait_ring_cycle(release_cycle + 9 + RING_DELAY + 4);
      segments = direct_byte(release_cycle + 9 + RING_DELAY + 2);
      direct_check($sformatf("read of the top ID and CTRL write, reset %0d cycles after the read entered", delay),
                   release_cycle, first, ring_cycle - 1);

      // the next case starts with every segment switched in
      if (segments !== 8'hFF) begin
        direct_mode(1'b0);
        wait_segments(8'hFF, "after a ring reset during a packet");
        direct_mode(1'b1);
      end
    end
    direct_mode(1'b0);
    reset_staged(8'hFF);

    // later packets answered
    wait_segments(8'hFF, "after ring resets around packets");
    ring_post(0, 1'b0, TOP_ID, 8'h00);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b0, PART_ID, 8'h00);
      ring_post(k + 1, 1'b1, 8'(8'h10 + k), 8'hE4);
      ring_post(k + 1, 1'b0, 8'(8'h10 + k), 8'h00);
    end
    ring_batch_wait();
    ring_expect(batch_ids[0], 1'b0, 8'h7A, "top ID after ring resets around packets");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_expect(batch_ids[1 + 3 * k], 1'b0, 8'hC0, $sformatf("partition %0d ID after ring resets around packets", k));
      ring_expect(batch_ids[2 + 3 * k], 1'b0, -1, $sformatf("partition %0d SWAP write after ring resets around packets", k));
      ring_expect(batch_ids[3 + 3 * k], 1'b0, 8'hE4, $sformatf("partition %0d SWAP read after ring resets around packets", k));
    end
    batch_ids.delete();
  endtask

  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] staged [CHANNELS][2];
    logic [7:0] every_staged [8'h10:8'h5F];
    int id;
    int first_id;
    int busy_id;
    int channel;
    int region;
    longint lines_before;
    configure(8'hFF, 1'b1, "ring");

    // every node
    ring_post(0, 1'b0, TOP_ID, 8'h00);
    ring_post(0, 1'b0, TOP_POWER, 8'h00);
    ring_post(0, 1'b0, TOP_SEGMENTS, 8'h00);
    ring_post(0, 1'b0, TOP_LOG_CTRL, 8'h00);
    ring_post(0, 1'b0, 8'h05, 8'h00);
    ring_post(0, 1'b0, 8'h0A, 8'h00);
    ring_post(0, 1'b1, TOP_ID, 8'h55);
    ring_post(0, 1'b0, TOP_ID, 8'h00);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b0, PART_ID, 8'h00);
      ring_post(k + 1, 1'b0, PART_STATUS, 8'h00);
      ring_post(k + 1, 1'b0, PART_BIST, 8'h00);
      ring_post(k + 1, 1'b0, 8'h05, 8'h00);
      ring_post(k + 1, 1'b1, 8'h05, 8'hA5);
      ring_post(k + 1, 1'b1, PART_ID, 8'h55);
      ring_post(k + 1, 1'b0, 8'h05, 8'h00);
      ring_post(k + 1, 1'b0, PART_ID, 8'h00);
      ring_post(k + 1, 1'b0, PART_CTRL, 8'h00);
    end
    ring_batch_wait();
    ring_expect(batch_ids[0], 1'b0, 8'h7A, "top ID");
    ring_expect(batch_ids[1], 1'b0, 8'h06, "top POWER while running");
    ring_expect(batch_ids[2], 1'b0, 8'hFF, "top SEGMENTS");
    ring_expect(batch_ids[3], 1'b0, 8'h00, "top LOG_CTRL before a freeze");
    ring_expect(batch_ids[4], 1'b0, 8'h00, "top LOG_COUNT before a freeze");
    ring_expect(batch_ids[5], 1'b0, 8'h00, "top unused address");
    ring_expect(batch_ids[6], 1'b0, -1, "write of the top ID");
    ring_expect(batch_ids[7], 1'b0, 8'h7A, "top ID after a write");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_expect(batch_ids[8 + 9 * k], 1'b0, 8'hC0, $sformatf("partition %0d ID", k));
      ring_expect(batch_ids[9 + 9 * k], 1'b0, -1, $sformatf("partition %0d STATUS", k));
      if (ring_responses[batch_ids[9 + 9 * k]].data[0] != 1'b1 || ring_responses[batch_ids[9 + 9 * k]].data[3] != 1'b0) begin
        fail($sformatf("partition %0d STATUS %02h, expected CONFIGURED and not BUSY", k, ring_responses[batch_ids[9 + 9 * k]].data));
      end
      if (ring_responses[batch_ids[9 + 9 * k]].data[4] != 1'b0) begin
        fail($sformatf("partition %0d STATUS %02h shows UNPAIRED before any DFI read data", k, ring_responses[batch_ids[9 + 9 * k]].data));
      end
      ring_expect(batch_ids[10 + 9 * k], 1'b0, 8'h00, $sformatf("partition %0d BIST", k));
      ring_expect(batch_ids[11 + 9 * k], 1'b0, 8'h00, $sformatf("partition %0d unused address", k));
      ring_expect(batch_ids[12 + 9 * k], 1'b0, -1, $sformatf("partition %0d write of an unused address", k));
      ring_expect(batch_ids[13 + 9 * k], 1'b0, -1, $sformatf("partition %0d write of ID", k));
      ring_expect(batch_ids[14 + 9 * k], 1'b0, 8'h00, $sformatf("partition %0d unused address after a write", k));
      ring_expect(batch_ids[15 + 9 * k], 1'b0, 8'hC0, $sformatf("partition %0d ID after a write", k));
      ring_expect(batch_ids[16 + 9 * k], 1'b0, 8'h00, $sformatf("partition %0d CTRL read", k));
    end
    batch_ids.delete();

    // region bases after the swap and CTRL writes of the configuration
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int r = 0; r < 8 + loop_offset; r++) begin
        ring_post(k + 1, 1'b0, 8'(8'h20 + 8 * r), 8'h00);
        ring_post(k + 1, 1'b0, 8'(8'h21 + 8 * r), 8'h00);
      end
    end
    ring_batch_wait();
    foreach (batch_ids[i]) begin
      channel = i / 16;
      region = (i % 16) / 2;
      value = (i % 2) ? region_staged[channel][region].base[15:8] : region_staged[channel][region].base[7:0];
      ring_expect(batch_ids[i], 1'b0, value, $sformatf("partition %0d REGION%0d BASE byte %0d", channel, region, i % 2));
    end
    batch_ids.delete();

    // snapshot of an empty log, every entry invalid
    log_check("empty log", 1'b1);

    // staged read-back, CONFIGURE ignored
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      staged[k][0] = 8'($urandom);
      staged[k][1] = 8'($urandom);
      if (k % 5 == 4) begin
        staged[k][1] = staged[k][1] & 8'h03;
      end
      ring_post(k + 1, 1'b1, 8'(8'h10 + (k + 1) % 10), staged[k][0]);
      ring_post(k + 1, 1'b1, 8'(8'h20 + 8 * k + (k % 5)), staged[k][1]);
      ring_post(k + 1, 1'b1, 8'(8'h25 + 8 * k + (k % 3)), 8'hFF);
    end
    ring_batch_done("staged writes");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_read(k + 1, 8'(8'h10 + (k + 1) % 10), value);
      if (value != staged[k][0]) begin
        fail($sformatf("partition %0d SWAP%0d read back %02h, wrote %02h", k, (k + 1) % 10, value, staged[k][0]));
      end
      ring_read(k + 1, 8'(8'h20 + 8 * k + (k % 5)), value);
      if (value != staged[k][1]) begin
        fail($sformatf("partition %0d region register %02h read back %02h, wrote %02h", k, 8'h20 + 8 * k + (k % 5), value, staged[k][1]));
      end
      ring_read(k + 1, 8'(8'h25 + 8 * k + (k % 3)), value);
      if (value != 8'h00) begin
        fail($sformatf("partition %0d unused region address %02h read back %02h", k, 8'h25 + 8 * k + (k % 3), value));
      end
    end

    // every staged register of partition 2, each with its own value
    for (int address = 8'h10; address < 8'h60 + loop_offset; address++) begin
      if (address < 8'h1A || address >= 8'h20) begin
        every_staged[address] = 8'($urandom);
        ring_post(3, 1'b1, 8'(address), every_staged[address]);
      end
    end
    ring_batch_done("writes of every staged register");
    for (int address = 8'h10; address < 8'h60 + loop_offset; address++) begin
      if (address < 8'h1A || address >= 8'h20) begin
        ring_post(3, 1'b0, 8'(address), 8'h00);
      end
    end
    ring_batch_wait();
    for (int address = 8'h10; address < 8'h60 + loop_offset; address++) begin
      if (address < 8'h1A || address >= 8'h20) begin
        if (address < 8'h20 || address % 8 < 4) begin
          value = every_staged[address];
        end else if (address % 8 == 4) begin
          value = every_staged[address] & 8'h03;
        end else begin
          value = 8'h00;
        end
        id = batch_ids.pop_front();
        ring_expect(id, 1'b0, value, $sformatf("partition 2 staged register %02h", address));
      end
    end

    // one more write elsewhere leaves a mode register as it was
    ring_write(3, 8'h5D, 8'h5A);
    ring_read(3, 8'h44, value);
    if (value != (every_staged[8'h44] & 8'h03)) begin
      fail($sformatf("partition 2 REGION4 MODE reads %02h after a write of another register, wrote %02h", value,
                     every_staged[8'h44] & 8'h03));
    end

    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b1, PART_CTRL, CTRL_CONFIGURE);
    end
    ring_batch_done("CONFIGURE while configured");

    // ignored commands
    ring_send(3, 1'b1, PART_CTRL, 8'h03, id);
    ring_wait(id);
    ring_expect(id, 1'b0, -1, "CTRL with two command bits");
    ring_send(3, 1'b1, PART_CTRL, 8'h00, id);
    ring_wait(id);
    ring_expect(id, 1'b0, -1, "CTRL with no command bit");

    // staged write during a handshake
    ring_read(4, 8'h10, value);
    ring_send(4, 1'b1, PART_CTRL, CTRL_COMMIT, id);
    ring_send(4, 1'b1, 8'h10, ~value, busy_id);
    ring_wait(id);
    ring_wait(busy_id);
    ring_expect(id, 1'b0, -1, "COMMIT");
    ring_read(4, 8'h10, staged[0][0]);
    if (ring_answer_is(busy_id, 1'b1)) begin
      if (staged[0][0] != value) begin
        fail("staged write refused with NACK during a handshake still changed the register");
      end
    end else begin
      ring_expect(busy_id, 1'b0, -1, "staged write after a command");
      if (staged[0][0] != ~value) begin
        fail("staged write accepted after a command did not change the register");
      end
    end

    // packet for no node
    ring_send(9, 1'b0, 8'h00, 8'h00, id);
    ring_wait(id);
    if (ring_responses.exists(id) && ring_responses[id].header != 8'h80) begin
      fail($sformatf("packet with HOP 9 returned header %02h, expected 80", ring_responses[id].header));
    end

    // ring reset alone in mid-traffic
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 60; i++) begin
        plan_read(k, 30'($urandom), error_symbols(1), ($urandom_range(3) == 0) ? error_symbols(2) : '0);
      end
    end
    set_reads(50, 8, 30, READY_RANDOM, 80);
    set_writes(30, 30, 64, 64);
    wait_cycles(100);
    log_check("traffic before a ring reset", 1'b0);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 300; i++) begin
        plan_read(k, 30'($urandom), error_symbols(1), ($urandom_range(3) == 0) ? error_symbols(2) : '0);
      end
    end
    wait_cycles(100);
    ring_send(6, 1'b0, PART_ID, 8'h00, id);
    repeat (6) @(negedge ring_clk);
    lines_before = 0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      lines_before += lines_checked[k];
    end
    ring_reset_pulse(3);

    // access right after the ring reset
    ring_send(0, 1'b0, TOP_ID, 8'h00, first_id);
    repeat (2) @(negedge ring_clk);
    ring_checks_on = 1'b1;
    ring_wait(first_id, 1'b1);
    if (!ring_responses.exists(first_id)) begin
      $display("note: the read sent in the first ring cycle after the ring reset was lost");
    end else begin
      ring_expect(first_id, 1'b0, 8'h7A, "top ID read in the first cycle after the ring reset");
    end
    reset_staged(8'hFF);
    wait_segments(8'hFF, "after the ring reset");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      lines_before -= lines_checked[k];
    end
    if (lines_before == 0) begin
      fail("no line delivered across the ring reset");
    end

    // state after the ring reset
    ring_read(0, TOP_LOG_CTRL, value);
    if (value[0]) begin
      fail("LOG_CTRL.READY still set after a ring reset");
    end
    for (int a = 4; a < 48 + loop_offset; a++) begin
      if (a < 10 || a >= 16) begin
        ring_post(0, 1'b0, 8'(a), 8'h00);
      end
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b0, 8'(8'h10 + (k + 1) % 10), 8'h00);
      ring_post(k + 1, 1'b0, PART_STATUS, 8'h00);
    end
    ring_batch_wait();
    foreach (batch_ids[i]) begin
      ring_expect(batch_ids[i], 1'b0, -1, "read after a ring reset");
      if (!ring_responses.exists(batch_ids[i])) begin
        continue;
      end
      value = ring_responses[batch_ids[i]].data;
      if (ring_sent_packets[batch_ids[i]].header[3:0] == 4'd0) begin
        if (value != 8'h00) begin
          fail($sformatf("log snapshot register %02h reads %02h after a ring reset, expected 00 until the next freeze",
                         ring_sent_packets[batch_ids[i]].address, value));
        end
      end else if (ring_sent_packets[batch_ids[i]].address == PART_STATUS) begin
        if (!value[0]) begin
          fail($sformatf("partition %0d lost CONFIGURED in a ring reset", ring_sent_packets[batch_ids[i]].header[3:0] - 1));
        end
      end else if (value != 8'hE4) begin
        fail($sformatf("partition %0d SWAP register %02h is %02h after a ring reset, expected E4",
                       ring_sent_packets[batch_ids[i]].header[3:0] - 1, ring_sent_packets[batch_ids[i]].address, value));
      end
    end
    batch_ids.delete();
    wait_reads_idle(20000, "ring reset traffic");
    stop_writes(2000, "ring reset traffic");
    log_check("ring reset", 1'b1);
    ring_reset_packets();
  endtask

  // Core reset with CONFIGURE sent to every partition while it is low, so that
  // the readies rise as soon as the drain ends
  task automatic core_reset_configure(output longint release_cycle);
    @(negedge clk);
    #(period_ns * 0.21);
    rst_n = 1'b0;
    wait_cycles(8);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b1, PART_CTRL, CTRL_CONFIGURE);
    end
    ring_batch_done("CONFIGURE during a core reset");
    @(negedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic configured_in_reset();
    wait_clamps_open("CONFIGURE during a core reset");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      may_be_ready[k] = 1'b1;
      swap_force[k] = staged_swap_word(k);
      region_force[k] = region_staged[k];
      commit_pending[k] = 1'b0;
    end
  endtask

  // Read data with no request at the end of the drain. A first reset finds the
  // cycle in which each ready rises, and a second one, released at the same phase
  // of clk, places an unrequested line relative to it on every subchannel. Shift 0
  // starts the line in the last cycle of the drain, and shift -DRAIN_CYCLES across
  // the partition's reset release. Only a line that reaches past the drain sets
  // UNPAIRED.
  task automatic drain_end_data();
    int shift [CHANNELS] = '{0, -1, 0, 1, 0, -2, -DRAIN_CYCLES, 0};
    longint ready_offset [CHANNELS];
    longint release_cycle;
    longint last;
    bit waiting;
    logic [7:0] value;
    read_line_t line;

    core_reset_configure(release_cycle);
    configured_in_reset();
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ready_offset[k] = -1;
    end
    waiting = 1'b1;
    while (waiting && cycle - release_cycle < 1000) begin
      @(negedge clk);
      waiting = 1'b0;
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        if (ready_offset[k] < 0 && line_rd_req_ready[k] === 1'b1) begin
          ready_offset[k] = cycle - release_cycle;
        end
        waiting |= ready_offset[k] < 0;
      end
    end

    core_reset_configure(release_cycle);
    last = release_cycle;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (ready_offset[k] < 0) begin
        fail($sformatf("channel %0d: line_rd_req_ready never rose after CONFIGURE during a core reset", k));
        continue;
      end
      line = '0;
      line.data = random_line();
      line.spurious = 1'b1;
      schedule_read(k, line, int'(release_cycle + ready_offset[k] - 1 + shift[k] - cycle));
      if (release_cycle + ready_offset[k] + shift[k] > last) begin
        last = release_cycle + ready_offset[k] + shift[k];
      end
    end
    configured_in_reset();

    // Requests start once stage 5 has passed the last unrequested codeword 0,
    // four cycles after its DFI cycle, since a request accepted before that
    // would still be paired with it.
    while (cycle <= last + 4) begin
      @(negedge clk);
    end

    // requested lines with round trips up to ROUND_TRIP_MAX
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 12 + loop_offset; i++) begin
        plan_read(k, 30'($urandom), error_symbols(i % 2), error_symbols((i / 3) % 2));
      end
    end
    set_reads(100, 1, 46, READY_ALWAYS, 100);
    wait_reads_idle(4000, "reads after data at the end of the drain");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_read(k + 1, PART_STATUS, value);
      if (value[4] !== (shift[k] >= 0)) begin
        fail($sformatf("STATUS %02h of partition %0d after unrequested data %0d cycles from the end of the drain, expected UNPAIRED %0d",
                       value, k, shift[k], shift[k] >= 0));
      end
    end
  endtask

  task automatic test_resets();
    logic [7:0] value;
    read_line_t line;
    configure(8'hFF, 1'b1, "resets");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 300 + loop_offset; i++) begin
        plan_read(k, 30'($urandom), error_symbols($urandom_range(1)), error_symbols($urandom_range(2)));
      end
    end
    set_reads(100, 38, 46, READY_RANDOM, 70);
    set_writes(60, 60, 16, 16);
    wait_cycles(250);

    // core reset in mid-traffic
    core_reset(10);
    $display("note: core reset left %0d issued write lines to write again, %0d with only codeword 0 driven",
             rewrite_queue[0].size() + rewrite_queue[1].size() + rewrite_queue[2].size() + rewrite_queue[3].size() +
             rewrite_queue[4].size() + rewrite_queue[5].size() + rewrite_queue[6].size() + rewrite_queue[7].size(),
             half_written_lines);
    configure(8'hFF, 1'b0, "after a core reset");
    wait_reads_idle(20000, "after a core reset");
    stop_writes(2000, "after a core reset");

    // rewrite after reset
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      fork
        automatic int channel = k;
        begin
          rewrite_lines(channel);
          sequences_running--;
        end
      join_none
      sequences_running++;
    end
    wait (sequences_running == 0);
    wait_cycles(20);
    log_check("core reset", 1'b1);

    // read data with no request waiting
    line = '0;
    line.data = random_line();
    line.spurious = 1'b1;
    schedule_read(3, line, 5);
    wait_cycles(40);
    ring_read(4, PART_STATUS, value);
    if (!value[4]) begin
      fail($sformatf("STATUS %02h of partition 3 after unpaired read data, expected UNPAIRED", value));
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (k != 3) begin
        ring_read(k + 1, PART_STATUS, value);
        if (value[4]) begin
          fail($sformatf("STATUS %02h of partition %0d shows UNPAIRED", value, k));
        end
      end
    end
    for (int i = 0; i < 6 + loop_offset; i++) begin
      plan_read(3, 30'($urandom), error_symbols(i % 2), '0);
    end
    wait_reads_idle(2000, "after unpaired data");

    // requests held across a reset
    core_reset(6);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 20 + loop_offset; i++) begin
        plan_read(k, 30'($urandom), error_symbols(1), '0);
      end
    end
    set_reads(100, 8, 40, READY_BURSTS, 100);
    set_writes(40, 40, 64, 64);
    wait_cycles(150);
    configure(8'hFF, 1'b1, "second core reset");
    wait_reads_idle(8000, "second core reset");
    stop_writes(2000, "second core reset");

    // Resets that cut a line. Read data with no request runs back to back on every
    // subchannel in step, and the three resets start on cycles of both parities and
    // last an even and an odd number of cycles, so that every partition sees its
    // reset fall between the two cycles of a line at least once.
    for (int cut = 0; cut < 3 + loop_offset; cut++) begin
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        for (int i = 0; i < 40 + loop_offset; i++) begin
          line = '0;
          line.data = random_line();
          line.spurious = 1'b1;
          schedule_read(k, line, 6);
        end
      end
      wait_cycles(20 + (cut % 2));
      core_reset((cut == 2) ? 7 : 6);
      configure(8'hFF, 1'b0, $sformatf("reset %0d in a line", cut));
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        for (int i = 0; i < 12 + loop_offset; i++) begin
          plan_read(k, 30'($urandom), error_symbols(i % 2), error_symbols((i / 2) % 2));
        end
      end
      set_reads(100, 8, 16, READY_ALWAYS, 100);
      wait_reads_idle(4000, $sformatf("reads after reset %0d in a line", cut));
    end
    drain_end_data();
  endtask

  task automatic park_request(input string what);
    park_allowed = 1'b1;
    ctl_park_req = 1'b1;
    wait_parked(1'b1, 20000, what);
    reset_staged(8'hFF);
  endtask

  task automatic check_parked_registers(input string what);
    logic [7:0] value;
    int id;
    ring_read(0, TOP_POWER, value);
    if (value != 8'h51) begin
      fail($sformatf("%s: POWER %02h while parked, expected 51", what, value));
    end
    ring_read(0, TOP_SEGMENTS, value);
    if (value != 8'h00) begin
      fail($sformatf("%s: SEGMENTS %02h while parked, expected 00", what, value));
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_send(k + 1, 1'b0, PART_STATUS, 8'h00, id);
      ring_wait(id);
      ring_expect(id, 1'b1, -1, $sformatf("%s: STATUS of bypassed partition %0d", what, k));
    end
  endtask

  task automatic wake(input string what);
    logic [7:0] value;
    ctl_park_req = 1'b0;
    wait_segments(8'hFF, what);
    park_allowed = 1'b0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b0, PART_STATUS, 8'h00);
      ring_post(k + 1, 1'b0, 8'(8'h10 + k % 10), 8'h00);
    end
    ring_batch_wait();
    foreach (batch_ids[i]) begin
      ring_expect(batch_ids[i], 1'b0, -1, {what, ": read after wake"});
      if (!ring_responses.exists(batch_ids[i])) begin
        continue;
      end
      value = ring_responses[batch_ids[i]].data;
      if (ring_sent_packets[batch_ids[i]].address == PART_STATUS && value[0]) begin
        fail($sformatf("%s: partition %0d CONFIGURED after wake", what, ring_sent_packets[batch_ids[i]].header[3:0] - 1));
      end
      if (ring_sent_packets[batch_ids[i]].address == PART_STATUS && value[4]) begin
        fail($sformatf("%s: partition %0d UNPAIRED after wake", what, ring_sent_packets[batch_ids[i]].header[3:0] - 1));
      end
      if (ring_sent_packets[batch_ids[i]].address != PART_STATUS && value != 8'hE4) begin
        fail($sformatf("%s: partition %0d SWAP register %02h is %02h after wake, expected E4", what,
                       ring_sent_packets[batch_ids[i]].header[3:0] - 1, ring_sent_packets[batch_ids[i]].address, value));
      end
    end
    batch_ids.delete();
  endtask

  task automatic short_traffic(input string what);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 30 + loop_offset; i++) begin
        plan_read(k, 30'($urandom), error_symbols(1), '0);
      end
    end
    set_reads(100, 8, 30, READY_RANDOM, 70);
    set_writes(50, 50, 64, 64);
    wait_reads_idle(6000, what);
    stop_writes(2000, what);
  endtask

  // One partition at a time holds a line on its line side while the others are
  // idle. Its STATUS must not show IDLE, and a park request must stay in WAIT_IDLE.
  task automatic idle_each_partition();
    logic [7:0] value;
    longint start;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      plan_read(k, 30'($urandom), error_symbols(1), '0);
      read_enable[k] = 1'b1;
      read_rate[k] = 100;
      phy_delay_min[k] = 8;
      phy_delay_max[k] = 12;
      ready_pattern[k] = READY_NEVER;
      start = cycle;
      while (!line_held[k] && cycle - start < 400) begin
        @(negedge clk);
      end
      if (!line_held[k]) begin
        fail($sformatf("idle: channel %0d never presented its line", k));
      end
      wait_cycles(4);
      ring_read(k + 1, PART_STATUS, value);
      if (value[1]) begin
        fail($sformatf("idle: partition %0d STATUS %02h shows IDLE while its line is held", k, value));
      end
      ring_read((k + 1) % CHANNELS + 1, PART_STATUS, value);
      if (!value[1]) begin
        fail($sformatf("idle: partition %0d STATUS %02h does not show IDLE with no traffic", (k + 1) % CHANNELS, value));
      end
      park_allowed = 1'b1;
      ctl_park_req = 1'b1;
      wait_cycles(60);
      ring_read(0, TOP_POWER, value);
      if (value[7:4] != 4'd1 || vreg_mc_en !== 1'b1 || !line_held[k]) begin
        fail($sformatf("idle: POWER %02h while partition %0d holds a line, expected state WAIT_IDLE", value, k));
      end
      ctl_park_req = 1'b0;
      wait_cycles(20);
      park_allowed = 1'b0;
      ready_pattern[k] = READY_ALWAYS;
      wait_reads_idle(400, $sformatf("idle: partition %0d", k));
    end
  endtask

  task automatic test_park();
    logic [7:0] value;
    int parked_before;
    configure(8'hFF, 1'b1, "park");
    idle_each_partition();

    // stop with lines held
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 60 + loop_offset; i++) begin
        plan_read(k, 30'($urandom), error_symbols(1), '0);
      end
    end
    set_reads(100, 8, 30, READY_RANDOM, 60);
    set_writes(50, 50, 64, 64);
    wait_cycles(80);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ready_pattern[k] = READY_NEVER;
    end
    wait_cycles(60);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      read_enable[k] = 1'b0;
    end
    stop_writes(2000, "park");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      while (request_presenting[k] || phy_queue[k].size() > 0 || phy_second[k]) begin
        @(negedge clk);
      end
      read_plan[k].delete();
    end
    wait_cycles(60);

    // park with ring packets flowing
    ring_gap_min = 1;
    ring_gap_max = 4;
    ring_background_on = 1'b1;
    fork
      ring_background();
    join_none
    park_allowed = 1'b1;
    ctl_park_req = 1'b1;
    wait_cycles(200);
    if (vreg_mc_en !== 1'b1 || ctl_parked !== 1'b0) begin
      fail("park went ahead while read lines were still held by the line side");
    end
    ring_read(0, TOP_POWER, value);
    if (value[7:4] != 4'd1) begin
      fail($sformatf("POWER %02h while lines are held, expected state WAIT_IDLE", value));
    end

    // a request withdrawn in WAIT_IDLE returns to RUN
    ctl_park_req = 1'b0;
    wait_cycles(40);
    ring_read(0, TOP_POWER, value);
    if (value[7:4] != 4'd0 || vreg_mc_en !== 1'b1) begin
      fail($sformatf("POWER %02h after the park request was withdrawn in WAIT_IDLE, expected state RUN", value));
    end
    ctl_park_req = 1'b1;
    wait_cycles(40);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ready_pattern[k] = READY_BURSTS;
    end
    wait_parked(1'b1, 30000, "park");
    reset_staged(8'hFF);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (expect_queue[k].size() > 0) begin
        fail($sformatf("park: channel %0d still owes %0d lines while parked", k, expect_queue[k].size()));
      end
    end
    check_parked_registers("park");
    wait_cycles(50);

    // wake, then an access before reconfiguration is refused
    wake("wake");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      plan_read(k, 30'($urandom), error_symbols(1), '0);
      ready_pattern[k] = READY_ALWAYS;
    end
    wait_cycles(200);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if (read_plan[k].size() != 1) begin
        fail($sformatf("channel %0d: read accepted before reconfiguration", k));
      end
    end
    configure(8'hFF, 1'b1, "after wake");
    short_traffic("after wake");
    ring_background_on = 1'b0;
    wait (!ring_background_running);
    $display("note: %0d background ring packets during park and wake, %0d answered by a stand-in",
             ring_background_done, ring_background_nacks);
    if (ring_background_nacks == 0) begin
      fail("no background packet was answered by a stand-in node while partitions were bypassed");
    end

    // quick wake while VDD_MC discharges
    parked_before = parked_cycles;
    park_allowed = 1'b1;
    ctl_park_req = 1'b1;
    wait_vreg_en(1'b0, 20000, "quick wake");
    wait_cycles(12);
    ctl_park_req = 1'b0;
    if (vreg_mc_good !== 1'b1) begin
      fail("bench: regulator discharged before the quick wake");
    end
    wait_vreg_en(1'b1, 20000, "quick wake");
    if (parked_cycles == parked_before) begin
      fail("quick wake: ctl_parked never rose");
    end
    reset_staged(8'hFF);
    wake("quick wake");
    configure(8'hFF, 1'b1, "after quick wake");
    short_traffic("after quick wake");

    // core reset while parked
    park_request("park before a core reset");
    wait_cycles(30);
    #(period_ns * 0.21);
    rst_n = 1'b0;
    wait_cycles(3);
    ctl_park_req = 1'b0;
    wait_cycles(7);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    wait_vreg_en(1'b1, 200, "core reset while parked");
    if (ctl_parked !== 1'b0) begin
      fail("ctl_parked high after a core reset");
    end
    wait_segments(8'hFF, "core reset while parked");
    park_allowed = 1'b0;
    ring_read(1, PART_STATUS, value);
    if (value[0]) begin
      fail("partition 0 CONFIGURED after a core reset while parked");
    end
    configure(8'hFF, 1'b1, "after a core reset while parked");
    short_traffic("after a core reset while parked");
  endtask

  task automatic bist_all(input logic [7:0] expected, input string what);
    logic [7:0] value;
    logic [7:0] done;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b1, PART_CTRL, CTRL_BIST_START);
    end
    ring_batch_done({what, ": BIST_START"});
    done = 8'h00;
    for (int poll = 0; poll < 60 && done != 8'hFF + loop_offset; poll++) begin
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        if (!done[k]) begin
          ring_read(k + 1, PART_BIST, value);
          if (value[1] || value[3]) begin
            done[k] = 1'b1;
            if (value != expected) begin
              fail($sformatf("%s: partition %0d BIST %02h, expected %02h", what, k, value, expected));
            end
          end
        end
      end
    end
    if (done != 8'hFF) begin
      fail($sformatf("%s: BIST never finished (partitions %02h)", what, done));
    end
  endtask

  task automatic test_bist(input bit stuck);
    logic [7:0] value;
    if (!stuck) begin
      configure(8'hFF, 1'b1, "bist");

      // refused during traffic
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        for (int i = 0; i < 150 + loop_offset; i++) begin
          plan_read(k, 30'($urandom), error_symbols(1), '0);
        end
      end
      set_reads(60, 8, 30, READY_RANDOM, 80);
      set_writes(50, 50, 64, 64);
      wait_cycles(150);
      bist_all(8'h08, "BIST during traffic");
      wait_reads_idle(8000, "BIST during traffic");
      stop_writes(2000, "BIST during traffic");
      core_reset(8);
    end
    wait_clamps_open("bist");
    wait_drained("bist");

    // full run after reset, CONFIGURE during it ignored. A run takes about 85
    // ring cycles, so the commands go out back to back behind the starts, and
    // the last partition's BIST is read while it must still be running.
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b1, PART_CTRL, CTRL_BIST_START);
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      ring_post(k + 1, 1'b1, PART_CTRL, CTRL_CONFIGURE);
    end
    ring_batch_done("BIST_START and CONFIGURE after reset");
    ring_read(CHANNELS, PART_BIST, value);
    if (!value[0]) begin
      fail($sformatf("partition %0d BIST %02h shortly after a start, expected RUNNING", CHANNELS - 1, value));
    end
    bist_all(stuck ? 8'hF2 : 8'h06, "BIST after reset");
    wait_configured(8'hFF, 8'h00, "after BIST");
    if (stuck) begin
      return;
    end

    // slots empty after BIST, a start while configured refused
    configure(8'hFF, 1'b0, "after BIST");
    set_writes(0, 100, 64, 64);
    wait_cycles(200);
    stop_writes(2000, "after BIST");
    bist_all(8'h0E, "BIST while configured");
    short_traffic("after BIST");
  endtask

  task automatic test_slots();
    int same_cycles;
    longint fills_before [CHANNELS];
    longint issues_before [CHANNELS];
    int worst;
    same_cycles = 0;
    configure(8'hFF, 1'b1, "slots");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      fork
        automatic int channel = k;
        begin
          slot_sequence(channel);
          sequences_running--;
        end
      join_none
      sequences_running++;
    end
    wait (sequences_running == 0);
    wait_cycles(20);
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      same_cycles += same_cycle_seen[k];
    end
    if (same_cycles == 0) begin
      fail("slots: a fill and an issue of one slot were never accepted in the same cycle");
    end

    // fill rate under full-rate issues
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      fills_before[k] = fills_accepted[k];
      issues_before[k] = issues_accepted[k];
    end
    set_writes(100, 100, 4, 4);
    wait_cycles(400);
    stop_writes(2000, "slots");
    worst = 0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      if ((fills_accepted[k] - fills_before[k]) * 2 < 392) begin
        fail($sformatf("slots: channel %0d accepted %0d fills in 400 cycles of full-rate issues", k,
                       fills_accepted[k] - fills_before[k]));
      end
      if ((issues_accepted[k] - issues_before[k]) * 2 < 392) begin
        fail($sformatf("slots: channel %0d accepted %0d issues in 400 cycles", k, issues_accepted[k] - issues_before[k]));
      end
    end
  endtask

  function automatic region_set_t random_regions();
    region_set_t regions;
    int low;
    regions = '0;
    for (int r = 0; r < 3 + loop_offset; r++) begin
      low = $urandom_range(60);
      regions[r].base = 16'(low);
      regions[r].limit = 16'(low + $urandom_range(20));
      regions[r].mode = 8'($urandom_range(3));
    end
    return regions;
  endfunction

  task automatic test_random();
    int count0;
    int count1;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      region_plan[k] = random_regions();
    end
    configure(8'hFF, 1'b1, "random");
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      for (int i = 0; i < 150 + loop_offset; i++) begin
        count0 = $urandom_range(99) < 50 ? 0 : $urandom_range(4, 1);
        count1 = $urandom_range(99) < 50 ? 0 : $urandom_range(4, 1);
        if ($urandom_range(9) == 0) begin
          plan_read(k, address_in_unit($urandom_range(80)), error_device($urandom_range(9)), error_symbols(count1));
        end else begin
          plan_read(k, address_in_unit($urandom_range(80)), error_symbols(count0), error_symbols(count1));
        end
      end
      read_enable[k] = 1'b1;
      read_rate[k] = $urandom_range(100, 30);
      phy_delay_min[k] = $urandom_range(20, 3);
      phy_delay_max[k] = phy_delay_min[k] + $urandom_range(26);
      ready_pattern[k] = $urandom_range(5);
      ready_percent[k] = $urandom_range(90, 10);
      fill_enable[k] = 1'b1;
      issue_enable[k] = 1'b1;
      fill_rate[k] = $urandom_range(100, 10);
      issue_rate[k] = $urandom_range(100, 10);
      fill_slot_max[k] = $urandom_range(63, 1);
      issue_slot_max[k] = $urandom_range(63, 1);
    end
    ring_gap_min = 1;
    ring_gap_max = 3;
    ring_background_on = 1'b1;
    fork
      ring_background();
    join_none
    wait_cycles(300);
    commit_regions(8'($urandom), random_regions());
    for (int step = 0; step < 40 && reads_busy(); step++) begin
      wait_cycles(150);
      for (int k = 0; k < CHANNELS + loop_offset; k++) begin
        ready_pattern[k] = $urandom_range(5);
        if (ready_pattern[k] == READY_NEVER) begin
          ready_pattern[k] = READY_BURSTS;
        end
      end
    end
    wait_reads_idle(20000, "random");
    stop_writes(2000, "random");
    ring_background_on = 1'b0;
    wait (!ring_background_running);
    log_check("random", 1'b1);
  endtask

  // encoder self-check and vectors
  task automatic check_code();
    logic [319:0] codeword;
    logic [319:0] word;
    logic [63:0] syndromes;
    logic [7:0] value;
    string text;
    int file;
    int position;
    int vectors;
    for (int i = 0; i < 8 + loop_offset; i++) begin
      codeword = rs_encode(random_line()[255:0]);
      if (rs_syndromes(codeword) != 64'h0) begin
        fail("bench encoder: codeword with nonzero syndromes");
      end
      position = $urandom_range(39);
      value = nonzero_byte();
      codeword[8 * position +: 8] = codeword[8 * position +: 8] ^ value;
      syndromes = rs_syndromes(codeword);
      for (int s = 0; s < 7 + loop_offset; s++) begin
        if (syndromes[8 * (s + 1) +: 8] != gf_mul(gf_alpha(position), syndromes[8 * s +: 8]) || syndromes[7:0] != value) begin
          fail("bench encoder: single error without the single-error syndrome");
        end
      end
      if (from_dfi(to_dfi(codeword, 80'h1B_4E_93_E4_39_D8_E4_72_C6_1E), 80'h1B_4E_93_E4_39_D8_E4_72_C6_1E) != codeword) begin
        fail("bench swizzle: DFI mapping does not invert");
      end
    end

    file = $fopen("tests/cases/codeword_vectors.hex", "r");
    if (file == 0) begin
      fail("tests/cases/codeword_vectors.hex not found, encoder cross-check cannot run");
      return;
    end
    vectors = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() < 80 || text.substr(0, 1) == "//") begin
        continue;
      end
      void'($sscanf(text, "%h", word));
      codeword = rs_encode(word[255:0]);
      for (int i = 0; i < 8 + loop_offset; i++) begin
        if (codeword[8 * i +: 8] != word[256 + 8 * i +: 8]) begin
          fail($sformatf("codeword vector %0d: check symbol %0d is %02h, the bench encoder gives %02h", vectors, i,
                         word[256 + 8 * i +: 8], codeword[8 * i +: 8]));
        end
      end
      vectors++;
    end
    $fclose(file);
    if (vectors == 0) begin
      fail("tests/cases/codeword_vectors.hex holds no vectors");
    end
    $display("bench encoder matches %0d codeword vectors", vectors);
  endtask

  task automatic power_up();
    longint release_cycle;
    wait (cycle >= 12);
    checks_on = 1'b1;
    ring_direct = test_name == "ring";
    repeat (5) @(negedge ring_clk);
    #0.77;
    ring_rst_n = 1'b1;

    // read of POWER whose header enters at edge 2 after both resets leave power-up
    if (ring_direct) begin
      release_cycle = ring_cycle;
      direct_packet(release_cycle + 1, 8'h80, TOP_POWER, 8'h00, -1, RING_MAY_ARRIVE);
      wait_ring_cycle(release_cycle + 1 + RING_DELAY + 4);
      direct_check("read entering at edge 2 after power-up", release_cycle, release_cycle + 1, ring_cycle - 1);
      direct_mode(1'b0);
    end
    repeat (3) @(negedge ring_clk);
    ring_checks_on = 1'b1;
    wait (cycle >= 60);
    #(period_ns * 0.33);
    rst_n = 1'b1;
    wait_segments(8'hFF, "power-up");
    wait_clamps_open("power-up");
  endtask

  task automatic finish_run();
    longint lines;
    longint writes;
    wait_reads_idle(6000, "end of run");
    stop_writes(2000, "end of run");
    ring_drain();
    lines = 0;
    writes = 0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      lines += lines_checked[k];
      writes += write_lines_done[k];
    end
    $display("%s: %0d read lines and %0d write lines checked in %0d cycles", test_name, lines, writes, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ctl_park_req = 1'b0;
    vreg_mc_good = 1'b0;
    ring_in = 8'h00;
    error_count = 0;
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    reset_low_cycles = 0;
    clamp_hold = 1'b1;
    park_allowed = 1'b0;
    ring_gap_min = 1;
    ring_gap_max = 1;
    ring_delay_check = 1'b1;
    write_line_next = 0;
    half_written_lines = 0;
    sequences_running = 0;
    tx_state = 0;
    tx_gap = 0;
    rx_state = 0;
    ring_next_id = 0;
    ring_hold = 1'b0;
    ring_background_on = 1'b0;
    ring_background_running = 1'b0;
    ring_background_done = 0;
    ring_background_nacks = 0;
    ring_direct = 1'b0;
    good_run = 0;
    en_fell = 1'b0;
    good_low_seen = 1'b0;
    core_reset_seen = 1'b0;
    en_previous = 1'b1;
    parked_previous = 1'b0;
    parked_cycles = 0;
    parked_after_withdraw = 0;
    vreg_en_last = 1'bx;
    vreg_en_change_ns = 0.0;
    measure_hold = 1'b0;
    poison_since_freeze = 0;
    dropped_at_freeze = 0;
    overwritten_at_freeze = 0;
    snapshot_taken = 1'b0;
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      phy_second[k] = 1'b0;
      phy_next_free[k] = 0;
      phy_current[k] = '0;
      read_enable[k] = 1'b0;
      request_presenting[k] = 1'b0;
      burst_left[k] = 0;
      burst_state[k] = 1'b0;
      line_held[k] = 1'b0;
      held_line[k] = '0;
      line_taken_last[k] = 1'b0;
      valid_rise_cycle[k] = 0;
      tag_next[k] = 0;
      lines_checked[k] = 0;
      reads_accepted[k] = 0;
      write_directed[k] = 1'b0;
      fill_enable[k] = 1'b0;
      issue_enable[k] = 1'b0;
      fill_rate[k] = 0;
      issue_rate[k] = 0;
      fill_presenting[k] = 1'b0;
      issue_presenting[k] = 1'b0;
      fills_accepted[k] = 0;
      issues_accepted[k] = 0;
      write_lines_done[k] = 0;
      write_cut[k] = 1'b0;
      commit_pending[k] = 1'b0;
      commit_start[k] = 0;
      commit_end[k] = 0;
      may_be_ready[k] = 1'b0;
      ready_earliest[k] = 0;
      corrected_count[k] = 0;
      poisoned_count[k] = 0;
      has_last_distinct[k] = 1'b0;
      hold_run[k] = 0;
      same_cycle_seen[k] = 1'b0;
    end
    for (int k = 0; k < CHANNELS + loop_offset; k++) begin
      dfi_rddata[k] = '0;
      dfi_rddata_valid[k] = 1'b0;
      line_rd_req_valid[k] = 1'b0;
      line_rd_req_addr[k] = '0;
      line_rd_req_tag[k] = '0;
      line_rd_ready[k] = 1'b0;
      line_wr_valid[k] = 1'b0;
      line_wr_slot[k] = '0;
      line_wr_data[k] = '0;
      line_wr_issue_valid[k] = 1'b0;
      line_wr_issue_slot[k] = '0;
      phy_delay_min[k] = 8;
      phy_delay_max[k] = 20;
      read_rate[k] = 100;
      ready_pattern[k] = READY_ALWAYS;
      ready_percent[k] = 100;
      fill_slot_max[k] = 63;
      issue_slot_max[k] = 63;
      read_accept_cycle[k] = -10;
      fill_accept_cycle[k] = -10;
      issue_accept_cycle[k] = -10;
      swap_force[k] = {10{8'hE4}};
      region_plan[k] = '0;
      region_staged[k] = '0;
      region_force[k] = '0;
      for (int n = 0; n < 10 + loop_offset; n++) begin
        swap_staged[k][n] = 8'hE4;
      end
      for (int s = 0; s < 64 + loop_offset; s++) begin
        slot_full[k][s] = 1'b0;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("error_limit=%d", error_print_limit));
    watchdog_ns = (test_name == "workload") ? 150000.0 : 60000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    check_code();
    power_up();
    case (test_name)
      "workload": test_workload();
      "writes": test_writes();
      "latency": test_latency();
      "device": test_device();
      "regions": test_regions();
      "ring": test_ring();
      "resets": test_resets();
      "park": test_park();
      "bist": test_bist(1'b0);
      "bist_fail": test_bist(1'b1);
      "slots": test_slots();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
