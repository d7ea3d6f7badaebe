# menard_codec clock tree settings

# Tree cells, LVT like the flops
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
# Trunk buffers (the root buffer's size) stay out of the reserved M6 bands,
# where the grid feeds the rows only along M5 (see the clock tree stage).
# With the middle two thirds kept out, V10's worst drop (0.455% on VSS) lay
# 2 um inside a band at a BUFx24 beside four leaf buffers; the solver of
# V10 on E13 with the band's 31 BUFx24 moved just outside their bands and
# wider M5 straps read 0.336% (trial I2, runs/i2_codec_band_drop.rst).
set clock_band_keepout 1.0

# The platform estimates clock wires at 51 ohm/um, but the tree routes on M4
# to M6, and M5 (19 ohm/um) is the closer model.
set clock_wire_layer M5
set clock_min_layer M4

# SRAM clocks
# Each macro gets its clock from its own ICG in lib_sram_64x256. The gates are
# kept off the tree builder, which would otherwise balance them like flops and
# clock the macros one gate delay late. Each gate is then hung on the tree net
# that brings the macro clock pin closest to this lead over the mean register
# arrival, which covers most of the macro's 50 ps hold time.
set sram_clock_gate_pattern *u_gate.u_icg
set sram_clock_lead_ps 50
set sram_clock_reach_um 80

# Synthesis leaves the gates at ICGx1, which drives the macro's 25 fF clock
# pin with 390 ps of slew at SS. They are upsized before the tree is built.
set sram_clock_gate_cell ICGx5_ASAP7_75t_L

# Timing repair after the tree
# Setup is repaired with margin because global routing read 54 ps worse than
# the placement estimate in run K1 (-19.7 to -73.9 ps), with 842 slew misses
# that the estimate hid; slew and capacitance get the same kind of margin.
# Flat timing of the top reads hold inside a block a few ps worse than the
# block alone, so hold is repaired with margin at FF.
set setup_margin_ps 20
set design_margin_pct 20
set useful_skew_flops SDFH*
set useful_skew_buffer BUFx4_ASAP7_75t_L
set useful_skew_room_ps 30
set hold_margin_ps 10

# ECO round on the routed database: setup repair in a bounded number of
# passes, and hold wherever it fails at FF
set eco_setup_margin_ps 5
set eco_max_passes 10
set eco_hold_floor_ps 0
