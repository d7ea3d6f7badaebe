# Menard-ECC top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 14,000 cells of the top's own
cells = 28000

# 3% at 1.25 times peak power is 2.4% at the peak workload, split 0.4% partition, 2.0% top
[limits]
ir_drop_pct = 2.0

# top signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.066 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# register ring, 125 MHz, asynchronous
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 200 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# DFI toward the PHY
[[timing.port]]
name = ["dfi*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# line side and shared controller signals
[[timing.port]]
name = ["line*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# one 64-byte line every two cycles each way, from the workload run
[[goal]]
figure = "bench_read_cycles_per_line"
max = 2.0

[[goal]]
figure = "bench_write_cycles_per_line"
max = 2.0

# uncontended latency, last DFI cycle of a read to the line side, write request to first DFI codeword
[[goal]]
figure = "bench_read_latency_cycles"
max = 9

[[goal]]
figure = "bench_write_latency_cycles"
max = 8
