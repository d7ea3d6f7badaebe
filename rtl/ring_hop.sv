// Register ring node: packet framing, hop count and register access.
// A byte is captured from the ring, given a role (header, address, data or
// none) and sent on from the output register one cycle later, so a node
// delays the ring by exactly two cycles. A header with DONE low and HOP zero
// makes this node the target: it sets DONE, and NACK when the owner refuses,
// then performs the write or puts the owner's read value into the data byte.
module ring_hop (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] byte_in,
  output logic [7:0] byte_out,
  input  logic       refuse_write,
  input  logic       refuse_read,
  output logic       access_write,
  output logic [7:0] access_address,
  output logic [7:0] access_data,
  input  logic [7:0] read_data,
  output logic       quiet,
  output logic       packet_open
);

  import menard_pkg::*;

  localparam logic [1:0] ROLE_NONE = 2'd0;
  localparam logic [1:0] ROLE_HEADER = 2'd1;
  localparam logic [1:0] ROLE_ADDRESS = 2'd2;
  localparam logic [1:0] ROLE_DATA = 2'd3;

  logic [7:0] capture_byte;
  logic [1:0] capture_role;
  logic [1:0] incoming_role;
  logic       target;
  logic       taken;
  logic       taken_write;
  logic [7:0] address;
  logic [7:0] outgoing;
  logic       refuse;

  // framing
  always_comb begin
    case (capture_role)
      ROLE_HEADER: incoming_role = ROLE_ADDRESS;
      ROLE_ADDRESS: incoming_role = ROLE_DATA;
      default: incoming_role = byte_in[7] ? ROLE_HEADER : ROLE_NONE;
    endcase
  end

  assign target = (capture_role == ROLE_HEADER) && !capture_byte[5] && (capture_byte[3:0] == 4'd0);
  assign refuse = capture_byte[6] ? refuse_write : refuse_read;

  // Both stages hold bytes outside any packet once the next edge has passed.
  assign quiet = (capture_role == ROLE_NONE) && (incoming_role == ROLE_NONE);

  // The captured byte is a header or an address, so the byte that this node
  // sends after it belongs to the same packet.
  assign packet_open = (capture_role == ROLE_HEADER) || (capture_role == ROLE_ADDRESS);

  // register access
  assign access_write = (capture_role == ROLE_DATA) && taken && taken_write;
  assign access_address = address;
  assign access_data = capture_byte;

  // outgoing byte
  always_comb begin
    outgoing = capture_byte;
    if ((capture_role == ROLE_HEADER) && !capture_byte[5]) begin
      if (target) begin
        outgoing[5] = 1'b1;
        outgoing[4] = refuse;
      end else begin
        outgoing[3:0] = capture_byte[3:0] - 4'd1;
      end
    end
    if ((capture_role == ROLE_DATA) && taken && !taken_write) begin
      outgoing = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      capture_byte <= RING_IDLE;
      capture_role <= ROLE_NONE;
      byte_out <= RING_IDLE;
      taken <= 1'b0;
      taken_write <= 1'b0;
      address <= 8'h00;
    end else begin
      capture_byte <= byte_in;
      capture_role <= incoming_role;
      byte_out <= outgoing;
      if (capture_role == ROLE_HEADER) begin
        taken <= target && !refuse;
        taken_write <= capture_byte[6];
      end
      if (capture_role == ROLE_ADDRESS) begin
        address <= capture_byte;
      end
    end
  end

endmodule
