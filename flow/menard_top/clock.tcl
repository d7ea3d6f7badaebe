# menard_top clock tree settings

# Tree cells, LVT like the flops
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_wire_layer M5

# Across the 2 mm row the tree's wires are buffered every 80 um: at 19 ohm/um
# and 0.17 fF/um a longer span costs more than a buffer
set clock_buffer_distance 80

# The partition clock gates drive a partition's clock pin and its wire. At
# ICGx1 that pin saw 193 ps of slew at SS.
set partition_gate_cell ICGx5_ASAP7_75t_L

# Tap for the top's registers beside each partition's clock gate, in a cell
# that the tree builder does not take for one of its own
set clock_tap_buffer BUFx16f_ASAP7_75t_L
set clock_min_layer M4

# The partitions' registers sit a whole partition tree behind their clock
# pins, and the partitions' port budgets assume that they and the top's
# registers share one mean arrival. Delay cells on each tap make that up for
# the registers beside the partition, to within the balance below.
set clock_delay_cell BUFx4_ASAP7_75t_R
set clock_balance_ps 20
set clock_delay_limit 40

# Timing repair after the tree
set setup_margin_ps 10
set design_margin_pct 20
set hold_margin_ps 10

# ECO round on the routed database: setup repair in a bounded number of
# passes, and hold wherever it fails at FF
set eco_setup_margin_ps 5
set eco_max_passes 10
set eco_hold_floor_ps 0
