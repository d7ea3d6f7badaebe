T2 and T3: per-partition controls at the top
=============================================

After T1, `top_partition_control` gave each partition its own reset
synchronizer and registered copies of the sequencer's controls. T2 placed the
top on that RTL::

  worst setup slack (ps)  -1442.3
  setup violating endpoints  6719
    -1442.3   36  core_rst_n_reg/QN  dfi7_wrdata[68]

The start point is still the one core reset synchronizer. Synthesis had merged
the eight copies of each control register, and the nine synchronizers of
`rst_n`, because they have the same inputs, so one register drove every clamp
again. The always_ff blocks of `lib_sync2` and `top_partition_control` are now
kept (the flop count of the top rose by exactly 144, 18 per partition), and each
partition gets one control copy for the DFI clamps in the south strip and one
for the line-side clamps in the north strip. T3 placed that RTL::

  worst setup slack (ps)  -714.8
  setup violating endpoints  5562
    -714.8   24  g_control[0].u_control.north_rst_n_reg/QN  line0_rd_data[19]

The path now starts at the right partition's copy, but repair_design fixed the
slew of its 560-clamp net with a chain of 17 BUFx16 buffers in series, each
driving 35 clamps, which took 690 ps. The top's placement stage now sets a
maximum fanout of 24 before repair_design, so that it builds a tree.

=================  ===========  ===========  ==========
figure             T1           T2           T3
=================  ===========  ===========  ==========
WNS (ps)           -3,299       -1,442       -715
TNS (ns)           -5,251       -4,917       -1,193
failing endpoints  6,890        6,719        5,562
cell area (µm²)    2,679        2,737        2,771
=================  ===========  ===========  ==========

Not done: the top's own flops are not scan flops yet, and no clock tree or
routing exists at the top.
