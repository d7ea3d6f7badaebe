include = ["signoff/menard_top.limits.toml", "signoff/menard_top.bumps.toml"]
design = "designs/menard_top.json"

[files]
synth = "build/menard_top/1_synth.v"
odb = "build/menard_top/6_final.odb"
gds = "build/menard_top/6_final.gds"

# mux scan by script after placement; scan_out is tied low in the RTL
[[inserted]]
hold = { scan_en = 0, "u_codec*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops swapped in the floorplan stage and stitched by location after global placement; the stitching puts top flops in the hops between partitions, so a partition's scan_in comes from a top register, which the partition reads only with scan_en high (the shift itself is covered by make sim-scan-top)"

[[mode]]
name = "func"
sdc = ["constraints/menard_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/menard_top.scan_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "menard_codec"
lef = "build/menard_codec/handoff/menard_codec.lef"
gds = "build/menard_codec/6_final.gds"
lib = { slow = "build/menard_codec/handoff/menard_codec_SS.lib", typical = "build/menard_codec/handoff/menard_codec_TT.lib", fast = "build/menard_codec/handoff/menard_codec_FF.lib" }

# ports that the specification gives no budget
[[timing.port]]
name = ["vreg_mc_en"]
modes = ["func"]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ring chain in functional mode, timed like the ring
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Core chains in functional mode. The SDC cuts their setup, so only the
# minimum delays take effect, and the maximum is the line side's.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 200 MHz
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and power-good from the board
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "vreg_mc_good"]
driver = "BUFx4_ASAP7_75t_R"

# Power at full read streaming on every subchannel, as the partition's run.
# The supplies are fed at the bumps, five points on each bump's strap, from
# the file that flow/menard_top/pdn.tcl writes.
[power]
workload = "test=workload"
from_ns = 2300
to_ns = 2700

[[rebuilt]]
committed = "signoff/menard_top.bumps.toml"
built = "build/menard_top/bumps.toml"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both board resets are asynchronous and enter lib_sync2 synchronizers only, rst_n those of the core and of each partition control's north and south strips, ring_rst_n that of the ring, and every register behind them takes the synchronized reset synchronously (Menard-ECC specification, Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
from = ["vreg_mc_good"]
reason = "the regulator's power-good is an asynchronous level, and the sequencer acts only on its lib_sync2 copy in clk, leaving POWER_OFF when it is low and POWER_ON when it is high (Menard-ECC interface, Power)"

# sequencer and ring node
[[crossing]]
scheme = "synchroniser"
from = ["segments_in_req_reg", "clocks_on_reg", "part_reset_reg", "segments_in_ack_reg"]
reason = "the sequencer's segments-in request, clocks-on and partition-reset levels each enter a lib_sync2 in ring_clk, and the ring node's acknowledge that every segment follows the request enters one in clk, where the sequencer waits for it before it leaves BYPASS or SWITCH_IN (Menard-ECC specification, Clocks and resets)"

# log freeze handshake
[[crossing]]
scheme = "synchroniser"
from = ["freeze_req_reg", "freeze_ack_reg"]
reason = "four-phase handshake of LOG_CTRL.FREEZE: the ring node raises the request only while its lib_sync2 copy of the acknowledge is low, and the error log raises the acknowledge after the snapshot has loaded and drops it once its lib_sync2 copy of the request is low (Menard-ECC interface, Error log)"

# interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["ctl_err_irq_reg"]
reason = "the error log's interrupt is a level that the ring reads as LOG_CTRL.IRQ through a lib_sync2 in ring_clk (Menard-ECC interface, Top node registers)"

# POWER register
# Synthesis names the sequencer's state bits and the second stage of the
# power-good synchronizer after the ring node's synchronizer inputs they drive.
[[crossing]]
scheme = "synchroniser"
from = ["ctl_parked_reg", "sequencer_vreg_mc_en_reg", "u_ring_node.g_power_sync[*].u_power_sync.data_in_reg"]
reason = "each POWER bit (PARKED, VREG_MC_EN, the synchronized VREG_MC_GOOD and the four sequencer state bits) enters its own lib_sync2 in ring_clk, and the ring node takes a new value only when two samples one ring_clk cycle apart agree, so a read never mixes the bits of two states (Menard-ECC interface, Top node registers)"

# log snapshot
[[crossing]]
scheme = "qualified"
from = ["u_error_log.snapshot_corrected[*]_reg", "u_error_log.snapshot_poisoned[*]_reg", "u_error_log.snapshot_entry[*]_reg", "u_error_log.snapshot_head[*]_reg", "u_error_log.snapshot_count[*]_reg", "u_error_log.snapshot_dropped[*]_reg", "u_error_log.snapshot_overwritten[*]_reg", "u_error_log.snapshot_valid_reg"]
reason = "the snapshot loads on the synchronized freeze request and holds still until the next freeze, and the acknowledge rises with its last load; ring_clk reads it only while LOG_CTRL.READY, the request with the synchronized acknowledge, is high (Menard-ECC interface, Error log)"
