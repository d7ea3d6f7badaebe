T1: first top placement
=======================

The top, 2,100 x 250 µm with the eight partitions in one row and channels of
9.96 µm, placed with 27,197 cells (13,907 port buffers, 7,008 clamps). Timing at
SS with the partitions' SS views::

  WNS -3,299 ps, TNS -5,251 ns, 6,890 failing endpoints

====================================================  ===========  ==========
cause                                                 endpoints    worst (ps)
====================================================  ===========  ==========
one clamp-enable register driving 7,008 clamps        about 6,500  -1,740
`idle` and `err_*` crossing 900 µm to the log         about 70     -260
partition `rst_n` from one gate for all eight         8            -1,088
`scan_out[8]` clamp enabled from `clk`                1            -3,299
====================================================  ===========  ==========

The plain data paths passed, input ports to partition pins with 235 ps to
spare. Every failing class came from one control net spanning the top, so
placement could not fix it. `top_partition_control` now gives each partition
its own reset synchronizer and registered copies of the sequencer's clamp,
reset and clock controls, and registers the partition's `idle` and `err_*`.
The copies lag the sequencer by one cycle, which keeps the order of clamps,
resets and clocks. The ring_clk scan chain's clamp follows the segment's bypass
state, as `ring_out` does. The bench passes all twelve runs with the change.

Not done here: the top's own flops are not yet scan flops, and there is no clock
tree or routing.
