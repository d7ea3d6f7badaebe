include = "signoff/menard_codec.limits.toml"
design = "designs/menard_codec.json"

[files]
synth = "build/menard_codec/1_synth.v"
odb = "build/menard_codec/6_final.odb"
gds = "build/menard_codec/6_final.gds"

# mux scan by script after placement; scan_out is tied low in the RTL
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops swapped in the floorplan stage and stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["constraints/menard_codec.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/menard_codec.scan_shift.sdc"]

# line address bits below the region granule
[[allow]]
what = "unread_input"
names = ["line_rd_req_addr[13]", "line_rd_req_addr[12]", "line_rd_req_addr[11]", "line_rd_req_addr[10]", "line_rd_req_addr[9]", "line_rd_req_addr[8]", "line_rd_req_addr[7]", "line_rd_req_addr[6]", "line_rd_req_addr[5]", "line_rd_req_addr[4]", "line_rd_req_addr[3]", "line_rd_req_addr[2]", "line_rd_req_addr[1]", "line_rd_req_addr[0]"]
reason = "the partition uses the line address only to find the line's region, which compares address bits 29 to 14 with BASE and LIMIT in units of 1 MiB (Menard-ECC interface, Read channel, Regions)"

# ring node handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.command_req_reg", "u_ring_node.command_ack_reg", "u_ring_node.mirror_req_reg", "u_ring_node.mirror_ack_reg"]
reason = "request and acknowledge of the CTRL handshake and of the status mirror, each into a lib_sync2 of the other clock (Menard-ECC specification, Clocks and resets)"

# staged words under the CTRL handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command[*]_reg"]
reason = "the CTRL command is written with the request and held while BUSY refuses ring writes, and clk reads it only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.swap_staged[*]_reg", "u_ring_node.base_staged[*]_reg", "u_ring_node.limit_staged[*]_reg", "u_ring_node.enable_staged[*]_reg", "u_ring_node.device_staged[*]_reg"]
to = ["swap[*]_reg", "region_base[*]_reg", "region_limit[*]_reg", "region_enable[*]_reg", "region_device[*]_reg"]
reason = "staged SWAP and REGION registers are held while BUSY refuses ring writes, and CONFIGURE or COMMIT copies them into force on the synchronized request (Menard-ECC interface, Partition registers)"

# status words under the mirror handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.status_hold[*]_reg"]
reason = "the STATUS and BIST bits are held in clk from one mirror request to the next, and ring_clk loads its mirror on the synchronized acknowledge"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# partition budgets: the top's plus 120 ps of port buffer, clamp and wire
[[timing.port]]
name = ["dfi*"]
modes = ["func"]
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the reset comes from the top's control register beside the partition
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.02, 0.30]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["line*", "err_*", "idle"]
modes = ["func"]
input_ns = [0.02, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring: 2 ns inside each side leaves the top 4 ns between neighbouring partitions
[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.02, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring chain in functional mode, timed like the ring
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.02, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Core chains in functional mode. The SDC cuts their setup, so only the
# minimum delays take effect, and the maximum is the line side's.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.02, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 200 MHz: a partition delivers within 2 ns and takes inputs up to 2 ns late
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.02, 2.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, driven from the top's clock gates
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Power at full read streaming on the partition's subchannel, one symbol error
# in each codeword. The workload run streams reads at full rate from about
# 1,940 to 2,850 ns, after configuration over the ring, the latency reads and
# the full-rate writes, and it fails when that stream does not cover this
# window. Liberty counts an idle fakeram7_64x256 at 0.129 mW of leakage only,
# so each SRAM is lifted by the shortfall to the specification's 2 mW.
[power]
workload = "test=workload"
from_ns = 2300
to_ns = 2700
macro_mw.fakeram7_64x256 = 1.872
