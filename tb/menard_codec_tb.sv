// Self-checking testbench of one menard_codec partition at its own pins
module menard_codec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_code_pkg::*;

  localparam int READ_LATENCY = 8;
  localparam int WRITE_LATENCY = 6;
  localparam int DRAIN_CYCLES = 64;
  localparam int READ_BUFFER_SLOTS = 64;
  localparam real RING_HALF_NS = 4.0;

  // window of the power analysis in signoff/menard_codec.toml
  localparam real POWER_FROM_NS = 2300.0;
  localparam real POWER_TO_NS = 2700.0;

  // partition registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST = 8'h03;
  localparam logic [7:0] REG_SWAP = 8'h10;
  localparam logic [7:0] REG_REGION = 8'h20;
  localparam logic [7:0] CTRL_CONFIGURE = 8'h01;
  localparam logic [7:0] CTRL_COMMIT = 8'h02;
  localparam logic [7:0] CTRL_BIST_START = 8'h04;
  localparam int STATUS_CONFIGURED = 0;
  localparam int STATUS_BUSY = 3;
  localparam int STATUS_UNPAIRED = 4;

  typedef struct packed {
    logic [29:0]  addr;
    logic [7:0]   tag;
    logic [511:0] data;
    logic [319:0] error0;
    logic [319:0] error1;
    logic         device;
    logic         poison;
    longint       last_cycle;
  } read_line_t;

  typedef struct packed {
    logic       poison;
    logic       codeword;
    logic [2:0] symbols;
    logic [5:0] position;
  } error_event_t;

  typedef struct packed {
    longint       due;
    longint       accepted;
    logic         second;
    logic [319:0] word;
  } write_word_t;

  typedef struct packed {
    logic [15:0] base;
    logic [15:0] limit;
    logic [7:0]  mode;
  } region_t;

  typedef region_t [7:0] region_set_t;

  typedef struct packed {
    read_line_t line;
    longint     due;
    logic       dropped;
  } dfi_line_t;

  // run control
  string  test_name;
  int     seed;
  real    period_ns;
  real    watchdog_ns;
  longint cycle;
  int     error_count;
  int     lines_checked;
  int     writes_checked;

  // pins
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [319:0] dfi_rddata;
  logic         dfi_rddata_valid;
  wire  [319:0] dfi_wrdata;
  wire          dfi_wrdata_en;
  logic         line_rd_req_valid;
  wire          line_rd_req_ready;
  logic [29:0]  line_rd_req_addr;
  logic [7:0]   line_rd_req_tag;
  wire          line_rd_valid;
  logic         line_rd_ready;
  wire  [511:0] line_rd_data;
  wire  [7:0]   line_rd_tag;
  wire          line_rd_poison;
  logic         line_wr_valid;
  wire          line_wr_ready;
  logic [5:0]   line_wr_slot;
  logic [511:0] line_wr_data;
  logic         line_wr_issue_valid;
  wire          line_wr_issue_ready;
  logic [5:0]   line_wr_issue_slot;
  wire          err_valid;
  wire          err_poison;
  wire          err_codeword;
  wire  [2:0]   err_symbols;
  wire  [5:0]   err_position;
  wire          idle;
  logic [7:0]   ring_in;
  wire  [7:0]   ring_out;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  menard_codec dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .dfi_rddata          (dfi_rddata),
    .dfi_rddata_valid    (dfi_rddata_valid),
    .dfi_wrdata          (dfi_wrdata),
    .dfi_wrdata_en       (dfi_wrdata_en),
    .line_rd_req_valid   (line_rd_req_valid),
    .line_rd_req_ready   (line_rd_req_ready),
    .line_rd_req_addr    (line_rd_req_addr),
    .line_rd_req_tag     (line_rd_req_tag),
    .line_rd_valid       (line_rd_valid),
    .line_rd_ready       (line_rd_ready),
    .line_rd_data        (line_rd_data),
    .line_rd_tag         (line_rd_tag),
    .line_rd_poison      (line_rd_poison),
    .line_wr_valid       (line_wr_valid),
    .line_wr_ready       (line_wr_ready),
    .line_wr_slot        (line_wr_slot),
    .line_wr_data        (line_wr_data),
    .line_wr_issue_valid (line_wr_issue_valid),
    .line_wr_issue_ready (line_wr_issue_ready),
    .line_wr_issue_slot  (line_wr_issue_slot),
    .err_valid           (err_valid),
    .err_poison          (err_poison),
    .err_codeword        (err_codeword),
    .err_symbols         (err_symbols),
    .err_position        (err_position),
    .idle                (idle),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16 + loop_offset; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // error of count symbols at distinct random positions
  function automatic logic [319:0] error_symbols(input int count);
    logic [319:0] error;
    int position;
    error = '0;
    for (int i = 0; i < count + loop_offset; i++) begin
      do begin
        position = $urandom_range(39);
      end while (error[8 * position +: 8] != 8'h00);
      error[8 * position +: 8] = 8'($urandom_range(255, 1));
    end
    return error;
  endfunction

  // swap and regions in force
  logic [79:0] swap_word;
  bit          device_all;
  bit          regions_model;
  region_set_t region_force;
  bit          commit_window;

  // lowest-numbered enabled region that holds the line, else single-symbol
  function automatic bit region_device(input logic [29:0] addr);
    for (int r = 0; r < 8 + loop_offset; r++) begin
      if (region_force[r].mode[0] && region_force[r].base <= addr[29:14] && addr[29:14] <= region_force[r].limit) begin
        return region_force[r].mode[1];
      end
    end
    return 1'b0;
  endfunction

  // lowest symbol of an error alone
  function automatic logic [319:0] first_symbol(input logic [319:0] error);
    for (int j = 0; j < 40 + loop_offset; j++) begin
      if (error[8 * j +: 8] != 8'h00) begin
        return {'0, error[8 * j +: 8]} << (8 * j);
      end
    end
    return '0;
  endfunction

  // expected outcome of one codeword
  function automatic void codeword_outcome(input logic [255:0] data, input logic [319:0] error, input bit device,
                                           output logic [255:0] delivered, output bit poison,
                                           output bit event_valid, output error_event_t error_event);
    int weight;
    int lowest;
    weight = 0;
    lowest = -1;
    for (int j = 0; j < 40 + loop_offset; j++) begin
      if (error[8 * j +: 8] != 8'h00) begin
        weight++;
        if (lowest < 0) begin
          lowest = j;
        end
      end
    end
    delivered = data;
    poison = 1'b0;
    event_valid = weight != 0;
    error_event = '0;
    if (weight == 1 || (weight <= 4 && device)) begin
      error_event.symbols = 3'(weight);
      error_event.position = 6'(lowest);
    end else if (weight > 1) begin
      delivered = data ^ error[319:64];
      poison = 1'b1;
      error_event.poison = 1'b1;
    end
  endfunction

  // read channel
  read_line_t   read_plan [$];
  dfi_line_t    dfi_queue [$];
  read_line_t   expect_lines [$];
  error_event_t expect_events [$];
  bit           request_presenting;
  bit           request_ready_seen;
  bit           rd_valid_seen;
  bit           rd_ready_driven;
  int           read_delay_min;
  int           read_delay_max;
  int           ready_percent;
  int           dfi_second;
  dfi_line_t    dfi_line;
  longint       requests_accepted;
  logic [511:0] held_data;
  logic [7:0]   held_tag;
  logic         held_poison;
  bit           probe_request;
  int           read_latencies [$];
  longint       line_out_cycles [$];
  realtime      line_out_times [$];

  // write channel
  logic [511:0] slot_data [64];
  bit           slot_full [64];
  write_word_t  write_expect [$];
  bit           fill_presenting;
  bit           issue_presenting;
  bit           fill_ready_seen;
  bit           issue_ready_seen;
  longint       fill_cycles [$];
  bit           write_stream;
  longint       fills_accepted;
  int           write_latencies [$];
  longint       write_enable_cycles [$];

  // core reset at the last edge
  bit           reset_at_edge;

  always @(posedge clk) begin
    reset_at_edge = rst_n === 1'b0;
  end

  function automatic void plan_read(input logic [29:0] addr, input logic [319:0] error0, input logic [319:0] error1);
    read_line_t line;
    line.addr = addr;
    line.tag = 8'($urandom);
    line.data = random_line();
    line.error0 = error0;
    line.error1 = error1;
    line.device = device_all;
    line.poison = 1'b0;
    line.last_cycle = 0;
    read_plan.push_back(line);
  endfunction

  function automatic logic [319:0] dfi_word(input read_line_t line, input bit second);
    logic [319:0] codeword;
    codeword = rs_encode(second ? line.data[511:256] : line.data[255:0]);
    codeword = codeword ^ (second ? line.error1 : line.error0);
    return to_dfi(codeword, swap_word);
  endfunction

  function automatic void expect_line(input read_line_t line);
    read_line_t outcome;
    logic [255:0] delivered;
    bit poison0;
    bit poison1;
    bit valid0;
    bit valid1;
    error_event_t event0;
    error_event_t event1;
    codeword_outcome(line.data[255:0], line.error0, line.device, delivered, poison0, valid0, event0);
    outcome = line;
    outcome.data[255:0] = delivered;
    codeword_outcome(line.data[511:256], line.error1, line.device, delivered, poison1, valid1, event1);
    outcome.data[511:256] = delivered;
    outcome.poison = poison0 | poison1;
    outcome.last_cycle = cycle + 1;
    expect_lines.push_back(outcome);
    event1.codeword = 1'b1;
    if (valid0) begin
      expect_events.push_back(event0);
    end
    if (valid1) begin
      expect_events.push_back(event1);
    end
  endfunction

  // one negedge of the controller and PHY model
  bit reset_acted;

  function automatic void channel_step();
    bit request_taken;
    bit line_taken;
    bit fill_taken;
    bit issue_taken;
    read_line_t line;
    error_event_t seen;
    int delay;

    // A core reset cancels every read and write in flight. The PHY still returns
    // the lines already requested, which the drain must drop.
    if (reset_at_edge) begin
      reset_acted = 1'b1;
      forget_traffic();
      line_rd_req_valid = 1'b0;
      line_wr_valid = 1'b0;
      line_wr_issue_valid = 1'b0;
    end

    // transfers at the edge just passed
    if (probe_request && line_rd_req_valid && request_ready_seen) begin
      fail("read request accepted in the drain after a reset");
    end
    request_taken = line_rd_req_valid && request_ready_seen && !probe_request;
    line_taken = rd_valid_seen && rd_ready_driven;
    fill_taken = line_wr_valid && fill_ready_seen;
    issue_taken = line_wr_issue_valid && issue_ready_seen;

    if (request_taken) begin
      line = read_plan.pop_front();
      delay = $urandom_range(read_delay_max, read_delay_min);
      requests_accepted++;
      request_presenting = 1'b0;
      dfi_queue.push_back('{line: line, due: cycle + longint'(delay), dropped: 1'b0});
    end
    if (line_taken) begin
      lines_checked++;
    end
    // an issue in the same cycle as a fill of its slot sends the earlier contents
    if (issue_taken) begin
      logic [511:0] data;
      data = slot_full[line_wr_issue_slot] ? slot_data[line_wr_issue_slot] : '0;
      write_expect.push_back('{due: cycle - 1 + WRITE_LATENCY, accepted: cycle - 1, second: 1'b0,
                               word: to_dfi(rs_encode(data[255:0]), swap_word)});
      write_expect.push_back('{due: cycle + WRITE_LATENCY, accepted: cycle - 1, second: 1'b1,
                               word: to_dfi(rs_encode(data[511:256]), swap_word)});
      issue_presenting = 1'b0;
    end
    if (fill_taken) begin
      slot_data[line_wr_slot] = line_wr_data;
      slot_full[line_wr_slot] = 1'b1;
      fill_presenting = 1'b0;
      fill_cycles.push_back(cycle);
      fills_accepted++;
    end

    if (!reset_acted) begin
      return;
    end

    // core reset: every control output low from the first edge of reset
    if (reset_at_edge) begin
      if (line_rd_req_ready !== 1'b0 || line_wr_ready !== 1'b0 || line_wr_issue_ready !== 1'b0) begin
        fail($sformatf("a ready is high in reset (read %b fill %b issue %b)", line_rd_req_ready, line_wr_ready,
                       line_wr_issue_ready));
      end
      if (line_rd_valid !== 1'b0 || err_valid !== 1'b0 || dfi_wrdata_en !== 1'b0) begin
        fail($sformatf("an output is high in reset (line_rd_valid %b err_valid %b dfi_wrdata_en %b)", line_rd_valid,
                       err_valid, dfi_wrdata_en));
      end
    end

    // line side
    if (line_rd_valid === 1'b1) begin
      if (rd_valid_seen && !line_taken) begin
        if (line_rd_data !== held_data || line_rd_tag !== held_tag || line_rd_poison !== held_poison) begin
          fail("line side changed while valid and not accepted");
        end
      end else if (line_taken) begin
        fail("line_rd_valid high in the cycle after an accepted line");
      end else if (expect_lines.size() == 0) begin
        fail($sformatf("line with tag %02h delivered that was never requested", line_rd_tag));
      end else begin
        line = expect_lines.pop_front();
        if (line_rd_tag !== line.tag) begin
          fail($sformatf("line tag %02h, expected %02h", line_rd_tag, line.tag));
        end else if (line_rd_poison !== line.poison) begin
          fail($sformatf("line %02h poison %b, expected %b", line.tag, line_rd_poison, line.poison));
        end else if (line_rd_data !== line.data) begin
          fail($sformatf("line %02h data differs", line.tag));
        end
        read_latencies.push_back(int'(cycle - line.last_cycle));
        line_out_cycles.push_back(cycle);
        line_out_times.push_back($realtime);
      end
      held_data = line_rd_data;
      held_tag = line_rd_tag;
      held_poison = line_rd_poison;
    end
    rd_valid_seen = line_rd_valid === 1'b1;

    // error events
    if (err_valid === 1'b1) begin
      seen = '{poison: err_poison, codeword: err_codeword, symbols: err_symbols, position: err_position};
      if (expect_events.size() == 0) begin
        fail($sformatf("error event %p with none expected", seen));
      end else if (seen !== expect_events[0]) begin
        fail($sformatf("error event %p, expected %p", seen, expect_events[0]));
        void'(expect_events.pop_front());
      end else begin
        void'(expect_events.pop_front());
      end
    end

    // DFI write data
    if (write_expect.size() > 0 && write_expect[0].due < cycle) begin
      fail("DFI write codeword missing");
      void'(write_expect.pop_front());
    end
    if (dfi_wrdata_en === 1'b1) begin
      if (write_expect.size() == 0 || write_expect[0].due != cycle) begin
        fail("dfi_wrdata_en high with no codeword due");
      end else begin
        if (dfi_wrdata !== write_expect[0].word) begin
          fail("DFI write codeword differs");
        end
        if (!write_expect[0].second) begin
          write_latencies.push_back(int'(cycle - write_expect[0].accepted));
        end
        write_enable_cycles.push_back(cycle);
        writes_checked++;
        void'(write_expect.pop_front());
      end
    end else if (dfi_wrdata_en !== 1'b0 && rst_n === 1'b1) begin
      fail("dfi_wrdata_en unknown");
    end

    // PHY: lines back to back in request order
    dfi_rddata_valid = 1'b0;
    if (dfi_second == 1) begin
      dfi_rddata = dfi_word(dfi_line.line, 1'b1);
      dfi_rddata_valid = 1'b1;
      dfi_second = 0;
    end else if (dfi_queue.size() > 0 && dfi_queue[0].due <= cycle) begin
      dfi_line = dfi_queue.pop_front();
      // Either region set may apply around a commit, where every codeword
      // therefore carries one error at most.
      if (regions_model) begin
        dfi_line.line.device = region_device(dfi_line.line.addr);
        if (commit_window) begin
          dfi_line.line.error0 = first_symbol(dfi_line.line.error0);
          dfi_line.line.error1 = first_symbol(dfi_line.line.error1);
        end
      end
      dfi_rddata = dfi_word(dfi_line.line, 1'b0);
      dfi_rddata_valid = 1'b1;
      dfi_second = 1;
      if (!dfi_line.dropped) begin
        expect_line(dfi_line.line);
      end
    end

    // requests
    if (!request_presenting && read_plan.size() > 0) begin
      request_presenting = 1'b1;
    end
    line_rd_req_valid = request_presenting | probe_request;
    if (request_presenting) begin
      line_rd_req_addr = read_plan[0].addr;
      line_rd_req_tag = read_plan[0].tag;
    end

    // line side ready
    line_rd_ready = $urandom_range(99) < ready_percent;
    rd_ready_driven = line_rd_ready;

    // fills and issues at full rate, a new one in the cycle after each transfer
    if (write_stream) begin
      if (!fill_presenting) begin
        line_wr_slot = 6'($urandom_range(63));
        line_wr_data = random_line();
        fill_presenting = 1'b1;
      end
      if (!issue_presenting) begin
        line_wr_issue_slot = 6'($urandom_range(63));
        issue_presenting = 1'b1;
      end
    end

    line_wr_valid = fill_presenting;
    line_wr_issue_valid = issue_presenting;
    request_ready_seen = line_rd_req_ready === 1'b1;
    fill_ready_seen = line_wr_ready === 1'b1;
    issue_ready_seen = line_wr_issue_ready === 1'b1;
  endfunction

  always @(negedge clk) begin
    channel_step();
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reads_done(input int limit, input string what);
    longint start;
    start = cycle;
    while (read_plan.size() > 0 || dfi_queue.size() > 0 || dfi_second != 0 || expect_lines.size() > 0 ||
           expect_events.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d reads not accepted, %0d on DFI, %0d lines and %0d events not delivered", what,
                       read_plan.size(), dfi_queue.size(), expect_lines.size(), expect_events.size()));
        read_plan.delete();
        dfi_queue.delete();
        expect_lines.delete();
        expect_events.delete();
        request_presenting = 1'b0;
        return;
      end
    end
  endtask

  task automatic fill(input int slot, input logic [511:0] data);
    line_wr_slot = 6'(slot);
    line_wr_data = data;
    fill_presenting = 1'b1;
    while (fill_presenting) begin
      @(negedge clk);
    end
  endtask

  task automatic issue(input int slot);
    line_wr_issue_slot = 6'(slot);
    issue_presenting = 1'b1;
    while (issue_presenting) begin
      @(negedge clk);
    end
  endtask

  // traffic cancelled by a core reset
  function automatic void forget_traffic();
    read_plan.delete();
    foreach (dfi_queue[i]) begin
      dfi_queue[i].dropped = 1'b1;
    end
    expect_lines.delete();
    expect_events.delete();
    request_presenting = 1'b0;
    write_expect.delete();
    fill_presenting = 1'b0;
    issue_presenting = 1'b0;
    for (int s = 0; s < 64 + loop_offset; s++) begin
      slot_full[s] = 1'b0;
    end
  endfunction

  // ring host
  // Packets go out with one idle byte between them, and each comes back whole
  // two ring_clk cycles later.
  task automatic ring_packets(input int count, input logic [7:0] packet [2][3], output logic [7:0] back [2][3]);
    int sent;
    int received;
    sent = 0;
    received = 0;
    back = '{'{8'h00, 8'h00, 8'h00}, '{8'h00, 8'h00, 8'h00}};
    for (int step = 0; step < 16 && received < 3 * count; step++) begin
      @(negedge ring_clk);
      if (received % 3 != 0 || ring_out[7] === 1'b1) begin
        back[received / 3][received % 3] = ring_out;
        received++;
      end
      ring_in = 8'h00;
      if (step / 4 < count && step % 4 < 3) begin
        ring_in = packet[step / 4][step % 4];
      end
    end
    if (received < 3 * count) begin
      fail($sformatf("ring: %0d of %0d packets came back (first register %02h)", received / 3, count, packet[0][1]));
    end
    for (int p = 0; p < received / 3; p++) begin
      if (back[p][1] !== packet[p][1]) begin
        fail($sformatf("ring: address %02h came back as %02h", packet[p][1], back[p][1]));
      end
    end
    @(negedge ring_clk);
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] header_back, output logic [7:0] data_back);
    logic [7:0] packet [2][3];
    logic [7:0] back [2][3];
    packet[0] = '{{1'b1, write, 6'b000000}, address, data};
    packet[1] = '{8'h00, 8'h00, 8'h00};
    ring_packets(1, packet, back);
    header_back = back[0][0];
    data_back = back[0][2];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    logic [7:0] header;
    ring_access(1'b0, address, 8'h00, header, data);
    if (header !== 8'hA0) begin
      fail($sformatf("ring: read of %02h answered with header %02h", address, header));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] header;
    logic [7:0] unused;
    ring_access(1'b1, address, data, header, unused);
    if (header !== 8'hE0) begin
      fail($sformatf("ring: write of %02h answered with header %02h", address, header));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, expected));
    end
  endtask

  // Called at a falling edge with the ring in reset. The reset ends with a
  // read header on ring_in, so the packet enters in the first ring_clk cycle
  // after it. The interface lets such a packet be lost, which gives a note.
  task automatic ring_release_read(input logic [7:0] address, output bit returned, output logic [7:0] data);
    logic [7:0] packet [3];
    logic [7:0] back [3];
    int received;
    packet = '{8'h80, address, 8'h00};
    back = '{8'h00, 8'h00, 8'h00};
    received = 0;
    ring_rst_n = 1'b1;
    for (int step = 0; step < 8 + loop_offset; step++) begin
      if (step > 0) begin
        @(negedge ring_clk);
      end
      if (received < 3 && (received > 0 || ring_out[7] === 1'b1)) begin
        back[received] = ring_out;
        received++;
      end
      ring_in = (step < 3) ? packet[step] : 8'h00;
    end
    returned = received == 3;
    data = back[2];
    if (received == 0) begin
      $display("note: the read of %02h sent in the first ring cycle after a ring reset was lost", address);
    end else if (!returned || back[0] !== 8'hA0 || back[1] !== address) begin
      fail($sformatf("ring: read of %02h in the first cycle after a ring reset came back as %p", address, back));
      returned = 1'b0;
    end
  endtask

  // wait for a handshake to end
  task automatic wait_not_busy(input string what);
    logic [7:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (status[STATUS_BUSY] && polls < 10);
    if (status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS.BUSY stays set", what));
    end
  endtask

  task automatic configure(input string what);
    logic [7:0] status;
    ring_write(REG_CTRL, CTRL_CONFIGURE);
    wait_not_busy(what);
    ring_read(REG_STATUS, status);
    if (!status[STATUS_CONFIGURED]) begin
      fail($sformatf("%s: STATUS %02h after CONFIGURE", what, status));
    end
  endtask

  // stage the swap and region 0 over every address
  task automatic stage_swap_and_regions(input bit device);
    for (int n = 0; n < 10 + loop_offset; n++) begin
      ring_write(REG_SWAP + 8'(n), swap_word[8 * n +: 8]);
    end
    ring_write(REG_REGION + 8'd0, 8'h00);
    ring_write(REG_REGION + 8'd1, 8'h00);
    ring_write(REG_REGION + 8'd2, 8'hFF);
    ring_write(REG_REGION + 8'd3, 8'hFF);
    ring_write(REG_REGION + 8'd4, device ? 8'h03 : 8'h01);
  endtask

  // called at a negedge, so the reset is sampled at the next edge
  task automatic core_reset(input int low_cycles);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  // The ring reset ends first, so that the mirror is read while the core is
  // still in reset. STATUS.IDLE and STATUS.DRAINING may read either level
  // then, because the mirror may already carry the clk side, whose IDLE and
  // DRAINING the interface leaves open during a core reset. The mirror must
  // never show the values that its registers powered up with.
  task automatic power_up();
    bit returned;
    logic [7:0] value;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);

    // first accesses, core in reset
    ring_release_read(REG_BIST, returned, value);
    if (returned && value !== 8'h00) begin
      fail($sformatf("power-up: BIST reads %02h in the first ring cycle after the ring reset, expected 00", value));
    end
    ring_read(REG_STATUS, value);
    if ($isunknown(value) || (value & 8'hF9) !== 8'h00) begin
      fail($sformatf("power-up: STATUS reads %02h with the core in reset, expected 00 apart from IDLE and DRAINING", value));
    end
    ring_read(REG_BIST, value);
    if (value !== 8'h00) begin
      fail($sformatf("power-up: BIST reads %02h with the core in reset, expected 00", value));
    end
    rst_n = 1'b1;

    // mirror of the clk side once the drain has ended
    wait_cycles(DRAIN_CYCLES);
    repeat (8) @(negedge ring_clk);
    ring_expect(REG_STATUS, 8'h02, "power-up: STATUS 8 ring_clk cycles after the drain");
    ring_expect(REG_BIST, 8'h00, "power-up: BIST 8 ring_clk cycles after the drain");
    wait_cycles(2);
  endtask

  // after a reset the readies stay low through the drain
  task automatic check_drain(input string what);
    longint start;
    start = cycle;
    line_rd_req_addr = 30'($urandom);
    line_rd_req_tag = 8'h5A;
    probe_request = 1'b1;
    while (cycle - start < DRAIN_CYCLES - 2) begin
      if (line_rd_req_ready === 1'b1) begin
        fail($sformatf("%s: line_rd_req_ready high %0d cycles after reset", what, cycle - start));
      end
      @(negedge clk);
    end
    probe_request = 1'b0;
  endtask

  // Core reset with CONFIGURE written while it is low, so that the readies rise
  // as soon as the drain ends. With place set, an unrequested line starts offset
  // cycles after the release.
  task automatic configure_in_reset(input bit place, input longint offset, output longint release_cycle);
    read_line_t line;
    @(negedge clk);
    rst_n = 1'b0;
    ring_write(REG_CTRL, CTRL_CONFIGURE);
    @(negedge clk);
    release_cycle = cycle + 4;
    if (place) begin
      line = '0;
      line.data = random_line();
      dfi_queue.push_back('{line: line, due: release_cycle + offset, dropped: 1'b1});
    end
    wait_cycles(4);
    rst_n = 1'b1;
  endtask

  // Read data with no request around the end of the drain and the reset release.
  // A first reset finds the cycle in which the ready rises, and every later one
  // places an unrequested line relative to it. Shift 0 starts the line in the
  // last cycle of the drain, and shift -DRAIN_CYCLES across the reset release.
  // Only a line that reaches past the drain sets UNPAIRED.
  task automatic drain_end_data();
    int shifts [7] = '{0, -1, -2, 1, -DRAIN_CYCLES, -DRAIN_CYCLES - 1, -DRAIN_CYCLES + 1};
    longint release_cycle;
    longint ready_offset;
    logic [7:0] status;

    configure_in_reset(1'b0, 0, release_cycle);
    while (line_rd_req_ready !== 1'b1 && cycle - release_cycle < 200) begin
      @(negedge clk);
    end
    ready_offset = cycle - release_cycle;
    if (line_rd_req_ready !== 1'b1) begin
      fail("line_rd_req_ready never rose after CONFIGURE during a core reset");
      return;
    end

    read_delay_min = 0;
    read_delay_max = 46;
    foreach (shifts[n]) begin
      configure_in_reset(1'b1, ready_offset - 1 + shifts[n], release_cycle);

      // Requests start once stage 5 has passed the unrequested codeword 0, four
      // cycles after its DFI cycle, since a request accepted before that would
      // still be paired with it.
      while (cycle <= release_cycle + ready_offset + shifts[n] + 4) begin
        @(negedge clk);
      end

      // round trips of 2 to 48 cycles
      for (int i = 0; i < 12 + loop_offset; i++) begin
        plan_read(30'($urandom), error_symbols(i % 2), error_symbols((i / 3) % 2));
      end
      wait_reads_done(1000, $sformatf("reads after unrequested data %0d cycles from the end of the drain", shifts[n]));
      ring_read(REG_STATUS, status);
      if (status[STATUS_UNPAIRED] !== (shifts[n] >= 0)) begin
        fail($sformatf("STATUS %02h after unrequested data %0d cycles from the end of the drain, expected UNPAIRED %0d",
                       status, shifts[n], shifts[n] >= 0));
      end
    end
  endtask

  // resets at every phase of a read and of a write in flight
  task automatic test_resets();
    logic [7:0] status;
    read_line_t line;

    configure("first configure");
    for (int phase = 0; phase < 14 + loop_offset; phase++) begin
      // a read with an event in each codeword, and a write
      plan_read(30'($urandom), error_symbols(1), error_symbols(1));
      wait (dfi_second == 1);
      wait_cycles(phase);
      core_reset(1 + phase % 3);
      check_drain($sformatf("reset at read phase %0d", phase));
      configure($sformatf("configure after read phase %0d", phase));
      plan_read(30'($urandom), error_symbols(phase % 2), '0);
      wait_reads_done(400, $sformatf("reads after read phase %0d", phase));
      ring_read(REG_STATUS, status);
      if (status[STATUS_UNPAIRED]) begin
        fail($sformatf("STATUS %02h shows UNPAIRED after a reset at read phase %0d", status, phase));
      end

      fill(phase % 4, random_line());
      issue(phase % 4);
      wait_cycles(phase % 8);
      core_reset(1 + phase % 2);
      check_drain($sformatf("reset at write phase %0d", phase));
      configure($sformatf("configure after write phase %0d", phase));
    end

    // read data with no request waiting
    line = '0;
    line.data = random_line();
    dfi_queue.push_back('{line: line, due: cycle, dropped: 1'b1});
    wait_cycles(20);
    ring_read(REG_STATUS, status);
    if (!status[STATUS_UNPAIRED]) begin
      fail($sformatf("STATUS %02h after read data with no request, expected UNPAIRED", status));
    end
    plan_read(30'($urandom), error_symbols(1), '0);
    wait_reads_done(400, "reads after unpaired data");
    drain_end_data();
  endtask

  // A stalled line side fills the read-line buffer. The last slots are
  // requested one read at a time, each after the previous line is decoded, so
  // the ready is judged on a full count rather than with a line arriving.
  task automatic test_buffer();
    longint accepted;
    longint start;
    configure("buffer");
    ready_percent = 0;
    read_delay_min = 4;
    read_delay_max = 12;
    accepted = requests_accepted;
    for (int i = 0; i < 40 + loop_offset; i++) begin
      plan_read(30'($urandom), error_symbols(i % 2), '0);
    end
    while (read_plan.size() > 0) begin
      @(negedge clk);
    end

    for (int i = 0; i < 32 + loop_offset; i++) begin
      wait (dfi_queue.size() == 0 && dfi_second == 0);
      wait_cycles(READ_LATENCY);
      plan_read(30'($urandom), error_symbols(i % 2), '0);
      start = cycle;
      while (read_plan.size() > 0 && cycle - start < 100) begin
        @(negedge clk);
      end
      if (read_plan.size() > 0) begin
        break;
      end
    end
    if (requests_accepted - accepted != READ_BUFFER_SLOTS + 1) begin
      fail($sformatf("%0d reads accepted with the line side stalled, expected %0d (every buffer slot and the line register)",
                     requests_accepted - accepted, READ_BUFFER_SLOTS + 1));
    end
    ready_percent = 60;
    wait_reads_done(2000, "buffer drain");
  endtask

  // Reads and writes together with random line-side stalls, first with
  // single-symbol correction, then after a core reset in device mode
  task automatic test_traffic();
    for (int mode = 0; mode < 2 + loop_offset; mode++) begin
      for (int n = 0; n < 10 + loop_offset; n++) begin
        swap_word[8 * n +: 8] = random_swap();
      end
      stage_swap_and_regions(mode == 1);
      configure("traffic");
      device_all = mode == 1;
      ready_percent = 50 + 40 * mode;
      read_delay_min = 1;
      read_delay_max = 30;
      for (int i = 0; i < 300 + loop_offset; i++) begin
        plan_read(30'($urandom), error_symbols($urandom_range(2 + 2 * mode)), error_symbols($urandom_range(2 + 2 * mode)));
      end
      fork
        wait_reads_done(20000, "traffic");
        for (int i = 0; i < 150 + loop_offset; i++) begin
          wait_cycles($urandom_range(4));
          if ($urandom_range(1)) begin
            fill($urandom_range(63), random_line());
          end else begin
            issue($urandom_range(63));
          end
        end
      join
      wait_cycles(WRITE_LATENCY + 4);
      if (mode == 0) begin
        @(negedge clk);
        core_reset(4);
        wait_cycles(DRAIN_CYCLES);
      end
    end
  endtask

  // Fills and issues at full rate, then at random, over a few slots so that
  // fills and issues of one slot meet in every order
  task automatic test_writes();
    longint gap;
    for (int n = 0; n < 10 + loop_offset; n++) begin
      swap_word[8 * n +: 8] = random_swap();
    end
    stage_swap_and_regions(1'b0);
    configure("writes");

    // fills and issues presented from the same cycle on
    fill_cycles.delete();
    fork
      for (int i = 0; i < 24 + loop_offset; i++) begin
        fill(i, random_line());
      end
      for (int i = 0; i < 24 + loop_offset; i++) begin
        issue(32 + i % 8);
      end
    join
    for (int i = 1; i < fill_cycles.size() + loop_offset; i++) begin
      gap = fill_cycles[i] - fill_cycles[i - 1];
      if (gap > 2) begin
        fail($sformatf("fills accepted %0d cycles apart while issues run at full rate", gap));
      end
    end

    // random order over four slots
    fork
      for (int i = 0; i < 200 + loop_offset; i++) begin
        wait_cycles($urandom_range(2));
        fill($urandom_range(3), random_line());
      end
      for (int i = 0; i < 200 + loop_offset; i++) begin
        wait_cycles($urandom_range(3));
        issue($urandom_range(3));
      end
    join
    wait_cycles(WRITE_LATENCY + 4);

    // Random swaps leave some field and board pairs unused, so every nibble
    // is also rotated through all four pin positions, each after a core reset.
    for (int rotation = 0; rotation < 4 + loop_offset; rotation++) begin
      @(negedge clk);
      core_reset(2);
      wait_cycles(DRAIN_CYCLES);
      for (int n = 0; n < 10 + loop_offset; n++) begin
        for (int i = 0; i < 4 + loop_offset; i++) begin
          swap_word[8 * n + 2 * i +: 2] = 2'((i + rotation) % 4);
        end
        ring_write(REG_SWAP + 8'(n), swap_word[8 * n +: 8]);
      end
      configure($sformatf("writes at rotation %0d", rotation));
      for (int i = 0; i < 8 + loop_offset; i++) begin
        fill(i, random_line());
        issue(i);
      end
      wait_cycles(WRITE_LATENCY + 4);
    end
  endtask

  // Device mode with errors the engines must give up on: a syndrome word of
  // linear complexity eight, and one or two errors of which one lies beyond
  // position 39. They are made in the check symbols, so the data is intact
  // and only the poison and its event show the outcome.
  task automatic test_device();
    logic [63:0] syndromes;
    for (int n = 0; n < 10 + loop_offset; n++) begin
      swap_word[8 * n +: 8] = random_swap();
    end
    stage_swap_and_regions(1'b1);
    configure("device");
    device_all = 1'b1;
    ready_percent = 70;
    for (int i = 0; i < 48 + loop_offset; i++) begin
      case (i % 4)
        0: syndromes = {8'($urandom_range(255, 1)), 56'd0};
        1: syndromes = single_syndromes($urandom_range(254, 40), 8'($urandom_range(255, 1)));
        2: syndromes = single_syndromes($urandom_range(39), 8'($urandom_range(255, 1)))
                       ^ single_syndromes($urandom_range(254, 40), 8'($urandom_range(255, 1)));
        default: syndromes = '0;
      endcase
      if (i % 8 < 4) begin
        plan_read(30'($urandom), check_error(syndromes), error_symbols($urandom_range(4)));
      end else begin
        plan_read(30'($urandom), error_symbols($urandom_range(4)), check_error(syndromes));
      end
    end
    wait_reads_done(6000, "device");
  endtask

  // packets for other nodes, refused and ignored writes
  task automatic ring_misc();
    logic [7:0] packet [2][3];
    logic [7:0] back [2][3];
    logic [7:0] value;

    ring_write(REG_ID, 8'h55);
    ring_expect(REG_ID, 8'hC0, "ID after a write");
    ring_expect(8'h05, 8'h00, "unused address");
    ring_write(8'h05, 8'hA5);
    ring_expect(8'h05, 8'h00, "unused address after a write");
    ring_expect(8'h1A, 8'h00, "address after the swap registers");
    ring_expect(REG_CTRL, 8'h00, "CTRL");

    // not one command bit, so no handshake and still unconfigured
    ring_write(REG_CTRL, 8'h03);
    ring_write(REG_CTRL, 8'h08);
    ring_write(REG_CTRL, 8'h00);
    ring_read(REG_STATUS, value);
    if (value[STATUS_CONFIGURED] || value[STATUS_BUSY]) begin
      fail($sformatf("STATUS %02h after CTRL writes that are no command", value));
    end

    // a write right behind a command is refused and has no effect
    packet[0] = '{8'hC0, REG_CTRL, CTRL_COMMIT};
    packet[1] = '{8'hC0, REG_SWAP + 8'd3, 8'h1B};
    ring_packets(2, packet, back);
    if (back[0][0] !== 8'hE0 || back[1][0] !== 8'hF0) begin
      fail($sformatf("COMMIT and a write behind it answered %02h and %02h, expected E0 and F0", back[0][0], back[1][0]));
    end
    wait_not_busy("COMMIT");
    ring_expect(REG_SWAP + 8'd3, 8'hE4, "SWAP3 after a refused write");

    // other nodes' packets pass, HOP counted down unless DONE is set
    packet[0] = '{8'h81, REG_ID, 8'h5A};
    packet[1] = '{8'hC2, REG_SWAP + 8'd1, 8'h1B};
    ring_packets(2, packet, back);
    if (back[0][0] !== 8'h80 || back[0][2] !== 8'h5A || back[1][0] !== 8'hC1 || back[1][2] !== 8'h1B) begin
      fail($sformatf("packets for nodes 1 and 2 came back as %p", back));
    end
    packet[0] = '{8'hA3, REG_ID, 8'h5A};
    packet[1] = '{8'hF0, REG_SWAP + 8'd1, 8'h1B};
    ring_packets(2, packet, back);
    if (back != packet) begin
      fail($sformatf("packets with DONE set came back as %p", back));
    end
    ring_expect(REG_SWAP + 8'd1, 8'hE4, "SWAP1 after packets for other nodes");
  endtask

  function automatic logic [29:0] address_in_unit(input int unit);
    logic [29:0] address;
    address = 30'($urandom);
    address[29:14] = 16'(unit);
    return address;
  endfunction

  task automatic stage_region_set(input region_set_t regions);
    for (int r = 0; r < 8 + loop_offset; r++) begin
      ring_write(REG_REGION + 8'(8 * r), regions[r].base[7:0]);
      ring_write(REG_REGION + 8'(8 * r + 1), regions[r].base[15:8]);
      ring_write(REG_REGION + 8'(8 * r + 2), regions[r].limit[7:0]);
      ring_write(REG_REGION + 8'(8 * r + 3), regions[r].limit[15:8]);
      ring_write(REG_REGION + 8'(8 * r + 4), regions[r].mode);
    end
  endtask

  // Overlapping regions of both modes, one with DEVICE but not ENABLE, then a
  // commit in mid-traffic beside a staged swap that must not take effect
  task automatic test_regions();
    region_set_t old_set;
    region_set_t new_set;
    logic [319:0] error;
    old_set = '0;
    old_set[0] = '{base: 16'h0000, limit: 16'h0003, mode: 8'h03};
    old_set[1] = '{base: 16'h0010, limit: 16'h001F, mode: 8'h01};
    old_set[2] = '{base: 16'h0002, limit: 16'h0011, mode: 8'h03};
    old_set[3] = '{base: 16'h0020, limit: 16'h002F, mode: 8'h02};
    old_set[7] = '{base: 16'h0030, limit: 16'h0031, mode: 8'h03};
    new_set = '0;
    new_set[0] = '{base: 16'h0030, limit: 16'h0033, mode: 8'h03};
    new_set[1] = '{base: 16'h0000, limit: 16'h0003, mode: 8'h01};
    new_set[3] = '{base: 16'h0020, limit: 16'h002F, mode: 8'h01};
    new_set[6] = '{base: 16'h0008, limit: 16'h0017, mode: 8'h03};
    for (int n = 0; n < 10 + loop_offset; n++) begin
      swap_word[8 * n +: 8] = random_swap();
      ring_write(REG_SWAP + 8'(n), swap_word[8 * n +: 8]);
    end
    stage_region_set(old_set);
    configure("regions");
    region_force = old_set;
    regions_model = 1'b1;

    // modes and precedence
    ready_percent = 70;
    read_delay_min = 8;
    read_delay_max = 30;
    for (int i = 0; i < 60 + loop_offset; i++) begin
      plan_read(address_in_unit($urandom_range(63)), error_symbols($urandom_range(4)), error_symbols($urandom_range(4)));
    end
    for (int i = 0; i < 4 + loop_offset; i++) begin
      error = '0;
      error[8 * 5 +: 8] = 8'h21;
      plan_read(address_in_unit($urandom_range(3)), error, error_symbols(3));
    end
    wait_reads_done(8000, "region modes");

    // commit in mid-traffic
    for (int n = 0; n < 10 + loop_offset; n++) begin
      ring_write(REG_SWAP + 8'(n), random_swap());
    end
    stage_region_set(new_set);
    ready_percent = 100;
    for (int i = 0; i < 200 + loop_offset; i++) begin
      plan_read(address_in_unit($urandom_range(55)), error_symbols(2), ($urandom_range(1)) ? error_symbols(2) : '0);
    end
    wait_cycles(200);
    commit_window = 1'b1;
    ring_write(REG_CTRL, CTRL_COMMIT);
    wait_not_busy("COMMIT");
    wait_cycles(24);
    region_force = new_set;
    commit_window = 1'b0;
    wait_reads_done(20000, "region commit");
    for (int i = 0; i < 20 + loop_offset; i++) begin
      plan_read(address_in_unit($urandom_range(55)), error_symbols(2), error_symbols(1));
    end
    wait_reads_done(4000, "new regions");
  endtask

  // every staged register keeps its own value
  task automatic test_registers();
    bit returned;
    logic [7:0] value;
    logic [7:0] expected [256];
    ring_expect(REG_ID, 8'hC0, "ID");
    ring_misc();
    for (int pass = 0; pass < 2 + loop_offset; pass++) begin
      for (int i = 0; i < 74 + loop_offset; i++) begin
        int index;
        logic [7:0] address;
        index = (pass == 0) ? i : 73 - i;
        address = (index < 10) ? REG_SWAP + 8'(index) : REG_REGION + 8'(index - 10);
        value = 8'($urandom);
        if (address >= REG_REGION && address[2:0] > 3'd4) begin
          expected[address] = 8'h00;
        end else if (address >= REG_REGION && address[2:0] == 3'd4) begin
          expected[address] = value & 8'h03;
        end else begin
          expected[address] = value;
        end
        ring_write(address, value);
      end
      for (int i = 0; i < 74 + loop_offset; i++) begin
        logic [7:0] address;
        address = (i < 10) ? REG_SWAP + 8'(i) : REG_REGION + 8'(i - 10);
        ring_expect(address, expected[address], $sformatf("staged register pass %0d", pass));
      end
    end

    // A ring reset in mid-traffic returns the staged registers to their reset
    // values and leaves the swap and regions in force.
    swap_word = '0;
    for (int n = 0; n < 10 + loop_offset; n++) begin
      swap_word[8 * n +: 8] = random_swap();
    end
    stage_swap_and_regions(1'b1);
    configure("ring reset");
    device_all = 1'b1;
    for (int i = 0; i < 200 + loop_offset; i++) begin
      plan_read(30'($urandom), error_symbols($urandom_range(3)), error_symbols($urandom_range(1)));
    end
    wait_cycles(60);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_expect(REG_SWAP, 8'hE4, "SWAP0 after a ring reset");
    ring_expect(REG_REGION + 8'd4, 8'h00, "REGION0 MODE after a ring reset");
    ring_read(REG_STATUS, value);
    if (!value[STATUS_CONFIGURED]) begin
      fail($sformatf("STATUS %02h after a ring reset, expected CONFIGURED", value));
    end
    wait_reads_done(4000, "reads across a ring reset");

    // Traffic starts inside a long ring reset alone, so IDLE from before the
    // reset is more than 8 ring_clk cycles old when the reset ends. A read in
    // the first cycle after it must give the reset value or the clk side.
    repeat (8) @(negedge ring_clk);
    ring_expect(REG_STATUS, 8'h03, "STATUS configured with no traffic");
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    for (int i = 0; i < 300 + loop_offset; i++) begin
      plan_read(30'($urandom), '0, '0);
    end
    repeat (12) @(negedge ring_clk);
    ring_release_read(REG_STATUS, returned, value);
    if (returned && value !== 8'h00 && value !== 8'h01) begin
      fail($sformatf("STATUS %02h in the first ring cycle after a ring reset in traffic, expected 00 or 01", value));
    end
    repeat (8) @(negedge ring_clk);
    ring_expect(REG_STATUS, 8'h01, "STATUS in traffic 8 ring_clk cycles after a ring reset");
    wait_reads_done(4000, "reads started inside a ring reset");
  endtask

  // Uncontended latencies, then fills and issues at full rate, then reads with
  // one symbol error in every codeword streamed at full rate through the
  // power window
  task automatic test_workload();
    int count;
    int worst;
    real rate;
    longint fills_before;
    for (int n = 0; n < 10 + loop_offset; n++) begin
      swap_word[8 * n +: 8] = random_swap();
    end
    stage_swap_and_regions(1'b0);
    configure("workload");

    // read latency: a clean line, then one error in either codeword
    read_delay_min = 6;
    read_delay_max = 6;
    read_latencies.delete();
    for (int round = 0; round < 3 + loop_offset; round++) begin
      plan_read(30'($urandom), (round == 1) ? error_symbols(1) : '0, (round == 2) ? error_symbols(1) : '0);
      wait_reads_done(400, "read latency");
      wait_cycles(10);
    end
    worst = 0;
    foreach (read_latencies[i]) begin
      if (read_latencies[i] != READ_LATENCY) begin
        fail($sformatf("line valid %0d cycles after its last DFI cycle, expected %0d", read_latencies[i], READ_LATENCY));
      end
      if (read_latencies[i] > worst) begin
        worst = read_latencies[i];
      end
    end
    if (read_latencies.size() != 3) begin
      fail($sformatf("%0d lines in the latency rounds, expected 3", read_latencies.size()));
    end
    $display("FIGURE read_latency_cycles %0d", worst);

    // fills and issues at full rate
    write_latencies.delete();
    write_enable_cycles.delete();
    fills_before = fills_accepted;
    write_stream = 1'b1;
    wait_cycles(600);
    write_stream = 1'b0;
    if ((fills_accepted - fills_before) * 2 < 600 - 8) begin
      fail($sformatf("%0d fills accepted in 600 cycles of full-rate issues", fills_accepted - fills_before));
    end
    while (fill_presenting || issue_presenting) begin
      @(negedge clk);
    end
    wait_cycles(WRITE_LATENCY + 4);
    count = write_enable_cycles.size();
    if (count < 200) begin
      fail($sformatf("only %0d DFI write cycles at full rate", count));
    end else begin
      rate = real'(write_enable_cycles[count - 1] - write_enable_cycles[40] + 1) / (real'(count - 40) / 2.0);
      $display("FIGURE write_cycles_per_line %0.4f", rate);
      if (rate > 2.0) begin
        fail($sformatf("writes at %0.4f cycles per line, above one line every two cycles", rate));
      end
    end
    worst = 0;
    foreach (write_latencies[i]) begin
      if (write_latencies[i] != WRITE_LATENCY) begin
        fail($sformatf("first DFI write codeword %0d cycles after its issue, expected %0d", write_latencies[i],
                       WRITE_LATENCY));
      end
      if (write_latencies[i] > worst) begin
        worst = write_latencies[i];
      end
    end
    $display("FIGURE write_latency_cycles %0d", worst);

    // read stream, kept full until the power window has closed
    read_delay_min = 10;
    read_delay_max = 14;
    ready_percent = 100;
    line_out_cycles.delete();
    line_out_times.delete();
    while ($realtime < POWER_TO_NS + 100.0) begin
      while (read_plan.size() < 8 + loop_offset) begin
        plan_read(30'($urandom), error_symbols(1), error_symbols(1));
      end
      @(negedge clk);
    end
    wait_reads_done(400, "read stream");
    count = line_out_cycles.size();
    if (count < 100) begin
      fail($sformatf("only %0d lines in the read stream", count));
    end else begin
      rate = real'(line_out_cycles[count - 1] - line_out_cycles[40]) / real'(count - 41);
      $display("FIGURE read_cycles_per_line %0.4f", rate);
      if (rate > 2.0) begin
        fail($sformatf("reads at %0.4f cycles per line, above one line every two cycles", rate));
      end
      if (line_out_times[40] > POWER_FROM_NS || line_out_times[count - 1] < POWER_TO_NS) begin
        fail($sformatf("read stream at full rate from %0.0f to %0.0f ns misses the power window", line_out_times[40],
                       line_out_times[count - 1]));
      end
      $display("workload: %0d lines streamed from %0.0f to %0.0f ns", count, line_out_times[0],
               line_out_times[count - 1]);
    end
  endtask

  // poll BIST until a run has ended or a start was refused
  task automatic bist_expect(input logic [7:0] expected, input string what);
    logic [7:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read(REG_BIST, value);
      polls++;
    end while (!value[1] && !value[3] && polls < 40);
    if (value !== expected) begin
      fail($sformatf("%s: BIST %02h, expected %02h", what, value, expected));
    end
  endtask

  task automatic bist_start(input string what);
    ring_write(REG_CTRL, CTRL_BIST_START);
    wait_not_busy(what);
  endtask

  // A start is refused during traffic, while configured and in the drain after
  // a core reset. A CONFIGURE taken just before a core reset is not run again
  // after it. A full run after reset ignores a CONFIGURE and leaves every write
  // slot empty. With a stuck bit every macro fails.
  task automatic test_bist(input bit stuck);
    logic [7:0] value;
    logic [7:0] packet [2][3];
    logic [7:0] back [2][3];
    int waited;
    if (!stuck) begin
      for (int n = 0; n < 10 + loop_offset; n++) begin
        swap_word[8 * n +: 8] = random_swap();
      end
      stage_swap_and_regions(1'b0);
      configure("bist");
      read_delay_min = 8;
      read_delay_max = 30;
      ready_percent = 80;
      for (int i = 0; i < 150 + loop_offset; i++) begin
        plan_read(30'($urandom), error_symbols(1), '0);
      end
      fork
        begin
          wait_cycles(100);
          bist_start("BIST during traffic");
          bist_expect(8'h08, "BIST during traffic");
        end
        for (int i = 0; i < 100 + loop_offset; i++) begin
          wait_cycles($urandom_range(3));
          if ($urandom_range(1)) begin
            fill($urandom_range(63), random_line());
          end else begin
            issue($urandom_range(63));
          end
        end
      join
      wait_reads_done(4000, "BIST during traffic");
      wait_cycles(WRITE_LATENCY + 4);

      // start sent in reset, taken in the first cycles of the drain
      @(negedge clk);
      rst_n = 1'b0;
      ring_write(REG_CTRL, CTRL_BIST_START);
      @(negedge clk);
      rst_n = 1'b1;
      wait_not_busy("BIST in the drain");
      bist_expect(8'h08, "BIST in the drain");
      wait_cycles(DRAIN_CYCLES);

      // CONFIGURE taken, then a core reset inside its handshake
      fork
        begin
          packet[0] = '{8'hC0, REG_CTRL, CTRL_CONFIGURE};
          packet[1] = '{8'h80, REG_STATUS, 8'h00};
          ring_packets(2, packet, back);
        end
        begin
          waited = 0;
          while (line_rd_req_ready !== 1'b1 && waited < 100) begin
            @(negedge clk);
            waited++;
          end
          if (line_rd_req_ready !== 1'b1) begin
            fail("CONFIGURE before a core reset: line_rd_req_ready never rose");
          end
          core_reset(2);
        end
      join
      if (back[0][0] !== 8'hE0 || back[1][0] !== 8'hA0 || back[1][2][STATUS_BUSY] !== 1'b1) begin
        fail($sformatf("CONFIGURE before a core reset: headers %02h and %02h, STATUS %02h after the reset, expected BUSY",
                       back[0][0], back[1][0], back[1][2]));
      end
      wait_not_busy("CONFIGURE before a core reset");
      repeat (8) @(negedge ring_clk);
      ring_read(REG_STATUS, value);
      if (value[STATUS_CONFIGURED] !== 1'b0) begin
        fail($sformatf("STATUS %02h after a core reset, expected the CONFIGURE taken before it not to run again", value));
      end
      wait_cycles(DRAIN_CYCLES);
    end

    // full run, CONFIGURE ignored while it runs
    wait_cycles(DRAIN_CYCLES);
    bist_start("BIST after reset");
    ring_write(REG_CTRL, CTRL_CONFIGURE);
    wait_not_busy("CONFIGURE during BIST");
    ring_read(REG_BIST, value);
    if (value !== 8'h01) begin
      fail($sformatf("BIST %02h shortly after a start, expected RUNNING", value));
    end
    ring_read(REG_STATUS, value);
    if (value[STATUS_CONFIGURED] || value[1]) begin
      fail($sformatf("STATUS %02h during BIST, expected neither CONFIGURED nor IDLE", value));
    end
    bist_expect(stuck ? 8'hF2 : 8'h06, "BIST after reset");
    ring_read(REG_STATUS, value);
    if (value[STATUS_CONFIGURED] || !value[1]) begin
      fail($sformatf("STATUS %02h after BIST, expected IDLE and not CONFIGURED", value));
    end
    if (stuck) begin
      return;
    end

    // every slot empty after the run, a start while configured refused
    configure("after BIST");
    for (int slot = 0; slot < 64 + loop_offset; slot++) begin
      issue(slot);
    end
    wait_cycles(WRITE_LATENCY + 4);
    bist_start("BIST while configured");
    bist_expect(8'h0E, "BIST while configured");
    for (int i = 0; i < 20 + loop_offset; i++) begin
      plan_read(30'($urandom), error_symbols(1), error_symbols(1));
    end
    fill(7, random_line());
    issue(7);
    wait_reads_done(1000, "traffic after BIST");
  endtask

  task automatic finish_run();
    wait_cycles(20);
    if (expect_lines.size() > 0 || expect_events.size() > 0 || write_expect.size() > 0) begin
      fail($sformatf("%0d lines, %0d events and %0d write codewords still expected at the end", expect_lines.size(),
                     expect_events.size(), write_expect.size()));
    end
    if (idle !== 1'b1) begin
      fail("idle low with no read or write in progress");
    end
    $display("%s: %0d read lines and %0d write codewords checked in %0d cycles", test_name, lines_checked,
             writes_checked, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  initial begin
    period_ns = 0.938;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "resets";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_ns = 40000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    cycle = 0;
    error_count = 0;
    lines_checked = 0;
    writes_checked = 0;
    requests_accepted = 0;
    fills_accepted = 0;
    request_presenting = 1'b0;
    request_ready_seen = 1'b0;
    rd_valid_seen = 1'b0;
    rd_ready_driven = 1'b0;
    probe_request = 1'b0;
    dfi_second = 0;
    fill_presenting = 1'b0;
    issue_presenting = 1'b0;
    fill_ready_seen = 1'b0;
    issue_ready_seen = 1'b0;
    write_stream = 1'b0;
    reset_acted = 1'b0;
    regions_model = 1'b0;
    commit_window = 1'b0;
    region_force = '0;
    for (int s = 0; s < 64 + loop_offset; s++) begin
      slot_full[s] = 1'b0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ring_in = 8'h00;
    dfi_rddata = '0;
    dfi_rddata_valid = 1'b0;
    line_rd_req_valid = 1'b0;
    line_rd_req_addr = '0;
    line_rd_req_tag = '0;
    line_rd_ready = 1'b1;
    line_wr_valid = 1'b0;
    line_wr_slot = '0;
    line_wr_data = '0;
    line_wr_issue_valid = 1'b0;
    line_wr_issue_slot = '0;
    read_delay_min = 2;
    read_delay_max = 20;
    ready_percent = 100;
    swap_word = {10{8'hE4}};
    device_all = 1'b0;
    build_tables();

    power_up();
    case (test_name)
      "workload": test_workload();
      "bist": test_bist(1'b0);
      "bist_fail": test_bist(1'b1);
      "resets": test_resets();
      "buffer": test_buffer();
      "registers": test_registers();
      "regions": test_regions();
      "device": test_device();
      "writes": test_writes();
      "traffic": test_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
