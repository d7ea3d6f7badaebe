# menard_top clock tree settings

# Tree cells, LVT like the flops
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
# Leaves of 25 um: at 40 um a leaf of 151 um wire gave 106.5 ps of clock
# slew at TT (V7) against the limit of 60 ps
set clock_cluster_diameter 25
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
# pins. Delay cells behind each feed make that up for the top registers beside
# the partition, and delay cells ahead of the feeds line the partitions up
# with one another, to within the balance below.
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_balance_ps 10
set clock_delay_limit 40

# The partitions' registers lead the top's by this much, on the mean of SS
# and FF. A port into a partition is budgeted against the top registers'
# mean but checked against the partition's own clock, so a lead buys hold at
# FF and costs setup at SS. The top's branch behind a feed slows more from FF
# to SS than the partition's own tree, so the lead reads about 30 ps larger
# at SS and 30 ps smaller at FF. In tree trials on the partition's tree-stage
# views (T18), a lead of 0 ps kept both corners inside the 46.9 ps of make
# check-insertion, but hold repair stopped at its buffer limit with 6,414
# endpoints failing; 20 ps took 7,138 hold buffers and left 20 endpoints,
# with the partitions 44 to 59 ps ahead at SS.
set partition_lead_ps 20

# Modules with a feed of their own, whose registers talk mostly to one
# another: the error log spans partitions 3 and 4
set clock_module_feeds {u_error_log}

# Timing repair after the tree. Setup repair runs two passes: most of its
# misses are ports into the partitions, which it cannot mend, and in T11 an
# unbounded repair was still undoing its own moves after an hour.
set setup_margin_ps 10
set setup_passes 2
set design_margin_pct 20
set hold_margin_ps 10
# Most of the tree stage's hold buffers go on the ports into the partitions:
# the top's ports allow a hold of 0 ps after its registers' mean clock, the
# partition asks for 20 ps after its own, and at FF the partitions lead the
# top registers by only about 7 ps. At a limit of 20% of the instances, T23's
# repair stopped (RSZ-0060) after 8,826 buffers, 8,200 of them on dfi_rddata
# and line_wr_data paths, with 820 endpoints failing; at 30% T24 ends at
# 12,943 buffers and one endpoint at -2.4 ps.
set hold_buffer_percent 30

# ECO round on the routed database: setup repair in a bounded number of
# passes, and hold wherever it fails at FF
set eco_setup_margin_ps 5
set eco_max_passes 10
set eco_hold_floor_ps 0

# Clock balance again on the routed and extracted top, ahead of the final
# stage's repair
set clock_eco_script flow/menard_top/clock_eco.tcl
