# Menard-ECC codec partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 27,000 cells; synthesis settings alone move the count by half
cells = 54000

# 3% at 1.25 times peak power is 2.4% at the peak workload, split 0.4% partition, 2.0% top
[limits]
ir_drop_pct = 0.4

# partitions route on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
