// Partition ring node: staged registers, command handshake and status mirror.
// Swap and region registers are staged in ring_clk. A CTRL write raises a
// four-phase request into clk, where the command copies the staged values it
// needs while the ring refuses writes (BUSY), so the copied values are stable.
// STATUS and BIST come from a ring_clk mirror that a second handshake refreshes
// on every edge of its request, about every three ring_clk cycles.
module codec_ring_node (
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    ring_in,
  output logic [7:0]    ring_out,
  output logic          configured,
  output logic [79:0]   swap,
  output logic [7:0]    region_enable,
  output logic [7:0]    region_device,
  output logic [127:0]  region_base,
  output logic [127:0]  region_limit,
  output logic          bist_start,
  input  logic          idle,
  input  logic          draining,
  input  logic          unpaired,
  input  logic          bist_running,
  input  logic          bist_done,
  input  logic          bist_pass,
  input  logic [3:0]    bist_fail_mask
);

  import menard_pkg::*;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BIST = 8'h03;
  localparam logic [7:0] ADDRESS_SWAP = 8'h10;
  localparam logic [7:0] ADDRESS_REGION = 8'h20;
  localparam logic [7:0] SWAP_RESET = 8'hE4;
  localparam int STATUS_WIDTH = 12;

  // packet logic
  logic        access_write;
  logic [7:0]  access_address;
  logic [7:0]  access_data;
  logic [7:0]  read_value;
  logic        busy;
  logic        quiet_unused;
  logic        packet_open_unused;

  ring_hop u_hop (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .byte_in        (ring_in),
    .byte_out       (ring_out),
    .refuse_write   (busy),
    .refuse_read    (1'b0),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_value),
    .quiet          (quiet_unused),
    .packet_open    (packet_open_unused)
  );

  // address decode
  logic       swap_hit;
  logic       region_hit;
  logic [3:0] swap_index;
  logic [2:0] region_index;
  logic [2:0] region_field;

  assign swap_hit = (access_address >= ADDRESS_SWAP) && (access_address < ADDRESS_SWAP + 8'(SWAP_NIBBLES));
  assign region_hit = (access_address >= ADDRESS_REGION) && (access_address < ADDRESS_REGION + 8'(8 * REGIONS));
  assign swap_index = access_address[3:0];
  assign region_index = {!access_address[5], access_address[4:3]};
  assign region_field = access_address[2:0];

  // A write refused at its header never reaches here. Checking BUSY again
  // covers an acknowledge still in flight from before a ring reset.
  logic write_allowed;
  logic command_valid;

  assign write_allowed = access_write && !busy;
  assign command_valid = (access_data == 8'h01) || (access_data == 8'h02) || (access_data == 8'h04);

  // staged registers
  logic [79:0]  swap_staged;
  logic [127:0] base_staged;
  logic [127:0] limit_staged;
  logic [7:0]   enable_staged;
  logic [7:0]   device_staged;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      swap_staged <= {SWAP_NIBBLES{SWAP_RESET}};
      base_staged <= '0;
      limit_staged <= '0;
      enable_staged <= '0;
      device_staged <= '0;
    end else if (write_allowed) begin
      // each register by a constant index, which every tool reads alike
      for (int nibble = 0; nibble < SWAP_NIBBLES; nibble++) begin
        if (swap_hit && (int'(swap_index) == nibble)) begin
          swap_staged[8 * nibble +: 8] <= access_data;
        end
      end
      for (int region = 0; region < REGIONS; region++) begin
        if (region_hit && (int'(region_index) == region)) begin
          case (region_field)
            3'd0: base_staged[16 * region +: 8] <= access_data;
            3'd1: base_staged[16 * region + 8 +: 8] <= access_data;
            3'd2: limit_staged[16 * region +: 8] <= access_data;
            3'd3: limit_staged[16 * region + 8 +: 8] <= access_data;
            3'd4: begin
              enable_staged[region] <= access_data[0];
              device_staged[region] <= access_data[1];
            end
            default: ;
          endcase
        end
      end
    end
  end

  // command request, ring side
  logic       command_req;
  logic [2:0] command;
  logic       command_ack;
  logic       command_ack_sync;

  lib_sync2 u_command_ack_sync (
    .clk      (ring_clk),
    .data_in  (command_ack),
    .data_out (command_ack_sync)
  );

  assign busy = command_req || command_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_req <= 1'b0;
      command <= 3'b000;
    end else if (write_allowed && (access_address == ADDRESS_CTRL) && command_valid) begin
      command_req <= 1'b1;
      command <= access_data[2:0];
    end else if (command_req && command_ack_sync) begin
      command_req <= 1'b0;
    end
  end

  // command, clk side
  logic command_req_sync;
  logic command_take;
  logic configure_take;
  logic bist_refused;

  lib_sync2 u_command_req_sync (
    .clk      (clk),
    .data_in  (command_req),
    .data_out (command_req_sync)
  );

  assign command_take = command_req_sync && !command_ack;
  assign configure_take = command_take && command[0] && !configured && !bist_running;

  // The acknowledge keeps its state through a core reset, so that a command
  // taken before the reset is not taken again after it. It has no reset of
  // its own and settles to 0 once the ring reset has cleared the request.
  always_ff @(posedge clk) begin
    if (rst_n && command_take) begin
      command_ack <= 1'b1;
    end else if (!command_req_sync) begin
      command_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured <= 1'b0;
      bist_start <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (configure_take) begin
        configured <= 1'b1;
      end
      if (command_take && command[2]) begin
        if (!configured && idle && !bist_running) begin
          bist_start <= 1'b1;
          bist_refused <= 1'b0;
        end else begin
          bist_refused <= 1'b1;
        end
      end
    end
  end

  // registers in force
  always_ff @(posedge clk) begin
    if (configure_take) begin
      swap <= swap_staged;
    end
    if (configure_take || (command_take && command[1])) begin
      region_enable <= enable_staged;
      region_device <= device_staged;
      region_base <= base_staged;
      region_limit <= limit_staged;
    end
  end

  // status mirror, clk side
  // The acknowledge has no reset so that the mirror keeps running while the
  // core is in reset. It follows the synchronized request one cycle later.
  logic                    mirror_req;
  logic                    mirror_req_sync;
  logic                    mirror_ack;
  logic                    mirror_ack_sync;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic [STATUS_WIDTH-1:0] status_mirror;

  lib_sync2 u_mirror_req_sync (
    .clk      (clk),
    .data_in  (mirror_req),
    .data_out (mirror_req_sync)
  );

  always_ff @(posedge clk) begin
    mirror_ack <= mirror_req_sync;
    if (mirror_req_sync != mirror_ack) begin
      status_hold <= {bist_fail_mask, bist_refused, bist_pass, bist_done, bist_running, unpaired, draining, idle, configured};
    end
  end

  // status mirror, ring side
  lib_sync2 u_mirror_ack_sync (
    .clk      (ring_clk),
    .data_in  (mirror_ack),
    .data_out (mirror_ack_sync)
  );

  // The first handshake after a ring reset only starts the exchange: the
  // acknowledge may be left over from before the reset, and the clk side may
  // not yet have captured status_hold, which has no reset. Copying it then
  // made the first STATUS or BIST read after a power-up return power-up
  // values instead of 0x00.
  logic mirror_primed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      mirror_req <= 1'b0;
      mirror_primed <= 1'b0;
      status_mirror <= '0;
    end else if (mirror_ack_sync == mirror_req) begin
      mirror_req <= !mirror_req;
      mirror_primed <= 1'b1;
      if (mirror_primed) begin
        status_mirror <= status_hold;
      end
    end
  end

  // read values
  logic [7:0] status_value;
  logic [7:0] bist_value;
  logic [7:0] region_value;

  assign status_value = {3'b000, status_mirror[3], busy, status_mirror[2:0]};
  assign bist_value = status_mirror[11:4];

  always_comb begin
    case (region_field)
      3'd0: region_value = base_staged[16 * region_index +: 8];
      3'd1: region_value = base_staged[16 * region_index + 8 +: 8];
      3'd2: region_value = limit_staged[16 * region_index +: 8];
      3'd3: region_value = limit_staged[16 * region_index + 8 +: 8];
      3'd4: region_value = {6'b000000, device_staged[region_index], enable_staged[region_index]};
      default: region_value = 8'h00;
    endcase
  end

  always_comb begin
    if (swap_hit) begin
      read_value = swap_staged[8 * swap_index +: 8];
    end else if (region_hit) begin
      read_value = region_value;
    end else begin
      case (access_address)
        ADDRESS_ID: read_value = PARTITION_ID;
        ADDRESS_STATUS: read_value = status_value;
        ADDRESS_BIST: read_value = bist_value;
        default: read_value = 8'h00;
      endcase
    end
  end

endmodule
