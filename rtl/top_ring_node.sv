// Top ring node: node 0 with the top registers, and the partition bypasses.
// Each partition segment has a stand-in node of the same two-cycle delay that
// sees the same bytes, so a segment can be switched out or in without a gap
// whenever the stand-in holds no packet byte. Segments follow the sequencer's
// request one by one. A segment is switched in only after its partition has
// clocked in idle bytes for two cycles, so its own stages hold no packet.
// A ring reset clears every stage of the ring at once, so it starts only when
// no packet is half way out of ring_out. Ahead of node 0, the bytes of a packet
// that node 0 was in reset for are made idle, so no packet enters split.
module top_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  output logic [63:0]  seg_in,
  input  logic [63:0]  seg_out,
  output logic [7:0]   ring_clamp_open,
  output logic [7:0]   ring_clock_on,
  output logic [7:0]   part_ring_rst_n,
  input  logic         segments_in_req,
  output logic         segments_in_ack,
  input  logic         clocks_on,
  input  logic         part_reset,
  input  logic [7:0]   power_status,
  output logic         freeze_req,
  input  logic         freeze_ack,
  input  logic         irq,
  output logic [7:0]   log_read_addr,
  input  logic [7:0]   log_read_data
);

  import menard_pkg::*;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_POWER = 8'h01;
  localparam logic [7:0] ADDRESS_SEGMENTS = 8'h02;
  localparam logic [7:0] ADDRESS_LOG_CTRL = 8'h03;

  // ring reset
  // The synchronized request starts the reset at once unless the last segment's
  // stand-in holds a header or an address: the packet then leaving ring_out is
  // let out first, which takes at most two more cycles. After three cycles of
  // request the reset starts regardless, which only matters at power-up, when
  // the stand-in's state is unknown. A request shorter than the wait is kept.
  logic       reset_request;
  logic       reset_start;
  logic       reset_pending;
  logic       reset_active;
  logic [1:0] request_age;
  logic       exit_open;
  logic       core_rst_n;

  assign reset_request = !ring_rst_n || reset_pending;
  assign reset_start = reset_request && (reset_active || !exit_open || (&request_age));
  assign core_rst_n = !reset_active;

  always_ff @(posedge ring_clk) begin
    request_age <= {request_age[0], reset_request};
    reset_pending <= reset_request && !reset_start;
    reset_active <= reset_start;
  end

  // synchronizers
  logic       segments_in_req_sync;
  logic       clocks_on_sync;
  logic       part_reset_sync;
  logic       freeze_ack_sync;
  logic       irq_sync;
  logic [7:0] power_sync;

  lib_sync2 u_segments_in_req_sync (
    .clk      (ring_clk),
    .data_in  (segments_in_req),
    .data_out (segments_in_req_sync)
  );

  lib_sync2 u_clocks_on_sync (
    .clk      (ring_clk),
    .data_in  (clocks_on),
    .data_out (clocks_on_sync)
  );

  lib_sync2 u_part_reset_sync (
    .clk      (ring_clk),
    .data_in  (part_reset),
    .data_out (part_reset_sync)
  );

  lib_sync2 u_freeze_ack_sync (
    .clk      (ring_clk),
    .data_in  (freeze_ack),
    .data_out (freeze_ack_sync)
  );

  lib_sync2 u_irq_sync (
    .clk      (ring_clk),
    .data_in  (irq),
    .data_out (irq_sync)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_power_sync
    lib_sync2 u_power_sync (
      .clk      (ring_clk),
      .data_in  (power_status[bit_index]),
      .data_out (power_sync[bit_index])
    );
  end

  // POWER is taken only when two synchronized samples one ring_clk cycle apart
  // agree, so a read never shows bits from both sides of a state change.
  logic [7:0] power_sample;
  logic [7:0] power_value;

  always_ff @(posedge ring_clk) begin
    if (!core_rst_n) begin
      power_sample <= 8'h00;
      power_value <= 8'h00;
    end else begin
      power_sample <= power_sync;
      if (power_sync == power_sample) begin
        power_value <= power_sync;
      end
    end
  end

  // node 0 entry
  // Framing of ring_in that runs through the reset. Two idle bytes in a row end
  // any packet, which sets the framing at power-up. A packet with a byte taken in
  // while node 0 is in reset is lost whole: its later bytes enter as idle.
  localparam logic [1:0] ENTRY_NONE = 2'd0;
  localparam logic [1:0] ENTRY_HEADER = 2'd1;
  localparam logic [1:0] ENTRY_ADDRESS = 2'd2;
  localparam logic [1:0] ENTRY_DATA = 2'd3;

  logic [1:0] entry_role;
  logic [1:0] entry_previous;
  logic       entry_previous_idle;
  logic       entry_drop;
  logic       entry_tail;
  logic [7:0] node_in;

  always_comb begin
    if ((ring_in == RING_IDLE) && entry_previous_idle) begin
      entry_role = ENTRY_NONE;
    end else begin
      case (entry_previous)
        ENTRY_HEADER: entry_role = ENTRY_ADDRESS;
        ENTRY_ADDRESS: entry_role = ENTRY_DATA;
        default: entry_role = ring_in[7] ? ENTRY_HEADER : ENTRY_NONE;
      endcase
    end
  end

  assign entry_tail = (entry_role == ENTRY_ADDRESS) || (entry_role == ENTRY_DATA);
  assign node_in = (entry_tail && entry_drop) ? RING_IDLE : ring_in;

  always_ff @(posedge ring_clk) begin
    entry_previous <= entry_role;
    entry_previous_idle <= ring_in == RING_IDLE;
    entry_drop <= ((entry_role == ENTRY_HEADER) || (entry_role == ENTRY_ADDRESS))
               && (reset_active || ((entry_role == ENTRY_ADDRESS) && entry_drop));
  end

  // node 0
  logic [7:0] node_out;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_data;
  logic [7:0] read_value;
  logic       node_quiet_unused;
  logic       node_open_unused;

  ring_hop u_hop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (core_rst_n),
    .byte_in        (node_in),
    .byte_out       (node_out),
    .refuse_write   (1'b0),
    .refuse_read    (1'b0),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_value),
    .quiet          (node_quiet_unused),
    .packet_open    (node_open_unused)
  );

  assign log_read_addr = access_address;

  // log freeze handshake
  // The request stays high after the acknowledge, and the snapshot is read
  // only while both are high. A new freeze first returns both to low.
  logic       freeze_pending;
  logic       freeze_write;
  logic       log_ready;
  logic [6:0] log_ctrl_data_unused;

  assign freeze_write = access_write && (access_address == ADDRESS_LOG_CTRL) && access_data[0];
  assign log_ctrl_data_unused = access_data[7:1];

  always_ff @(posedge ring_clk) begin
    if (!core_rst_n) begin
      freeze_req <= 1'b0;
      freeze_pending <= 1'b0;
    end else begin
      if (freeze_write) begin
        freeze_pending <= 1'b1;
      end else if (freeze_pending && !freeze_req && !freeze_ack_sync) begin
        freeze_pending <= 1'b0;
      end
      if (freeze_pending && !freeze_req && !freeze_ack_sync) begin
        freeze_req <= 1'b1;
      end else if (freeze_pending) begin
        freeze_req <= 1'b0;
      end
    end
  end

  assign log_ready = freeze_req && freeze_ack_sync && !freeze_pending;

  // top registers
  logic [7:0] switched_in;
  logic       snapshot_hit;

  assign snapshot_hit = ((access_address >= 8'h04) && (access_address <= 8'h09))
                     || ((access_address >= 8'h10) && (access_address <= 8'h2F))
                     || ((access_address >= 8'h40) && (access_address <= 8'h5F));

  always_comb begin
    case (access_address)
      ADDRESS_ID: read_value = TOP_ID;
      ADDRESS_POWER: read_value = power_value;
      ADDRESS_SEGMENTS: read_value = switched_in;
      ADDRESS_LOG_CTRL: read_value = {6'b000000, irq_sync, log_ready};
      default: read_value = (snapshot_hit && log_ready) ? log_read_data : 8'h00;
    endcase
  end

  // segments
  logic [7:0] segment_input [PARTITIONS + 1];
  logic [7:0] stand_in_out [PARTITIONS];
  logic [7:0] stand_in_quiet;
  logic [7:0] stand_in_open;

  assign segment_input[0] = node_out;
  assign ring_out = segment_input[PARTITIONS];
  assign exit_open = stand_in_open[PARTITIONS - 1];

  for (genvar k = 0; k < PARTITIONS; k++) begin : g_segment
    logic       stand_in_write_unused;
    logic [7:0] stand_in_address_unused;
    logic [7:0] stand_in_data_unused;

    // Each counter is declared inside its segment, because read_slang infers an
    // array of them as a memory and the netlist then renames and packs them.
    logic [1:0] settle;

    ring_hop u_stand_in (
      .ring_clk       (ring_clk),
      .ring_rst_n     (core_rst_n),
      .byte_in        (segment_input[k]),
      .byte_out       (stand_in_out[k]),
      .refuse_write   (1'b1),
      .refuse_read    (1'b1),
      .access_write   (stand_in_write_unused),
      .access_address (stand_in_address_unused),
      .access_data    (stand_in_data_unused),
      .read_data      (8'h00),
      .quiet          (stand_in_quiet[k]),
      .packet_open    (stand_in_open[k])
    );

    assign seg_in[8 * k +: 8] = switched_in[k] ? segment_input[k] : RING_IDLE;
    assign segment_input[k + 1] = switched_in[k] ? seg_out[8 * k +: 8] : stand_in_out[k];
    assign ring_clamp_open[k] = switched_in[k];
    assign ring_clock_on[k] = switched_in[k] || clocks_on_sync;

    // A switch takes effect at the next edge, after which the stand-in's two
    // stages hold idle bytes and the partition's stages hold the same.
    always_ff @(posedge ring_clk) begin
      if (!core_rst_n) begin
        switched_in[k] <= 1'b0;
      end else if (switched_in[k]) begin
        if (!segments_in_req_sync && stand_in_quiet[k]) begin
          switched_in[k] <= 1'b0;
        end
      end else if (segments_in_req_sync && stand_in_quiet[k] && (settle == 2'd2) && !part_reset_sync) begin
        switched_in[k] <= 1'b1;
      end
    end

    // idle cycles clocked into the bypassed partition
    always_ff @(posedge ring_clk) begin
      if (!core_rst_n || switched_in[k] || !ring_clock_on[k]) begin
        settle <= 2'd0;
      end else if (settle != 2'd2) begin
        settle <= settle + 2'd1;
      end
    end

    always_ff @(posedge ring_clk) begin
      if (!core_rst_n) begin
        part_ring_rst_n[k] <= 1'b0;
      end else begin
        part_ring_rst_n[k] <= switched_in[k] || !part_reset_sync;
      end
    end
  end

  // all segments agree with the request
  always_ff @(posedge ring_clk) begin
    if (!core_rst_n) begin
      segments_in_ack <= 1'b0;
    end else if (&switched_in) begin
      segments_in_ack <= 1'b1;
    end else if (switched_in == 8'h00) begin
      segments_in_ack <= 1'b0;
    end
  end

endmodule
