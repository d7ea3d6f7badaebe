T6 to T8: top placement on the clock-tree views of the partition
===============================================================

The partition views were written from K3's clock-tree database, one OpenROAD
session per corner, and the top was synthesized, floorplanned and placed on
them at SS with ideal clocks.

T6 (commit 8de5f83) gave each partition its own register of the sequencer's
clamp, reset and clock controls, in place of one clamp register that drove
all 96 copies and had missed setup by 116.7 ps. Placed, it missed by 428 ps::

  -428.3  15  ctl_park_req  g_control[7].u_control.clocks_on_reg/D
  -353.3  16  ctl_park_req  g_control[7].u_control.clamp_open_reg/D

The copies now sit toward their partitions, so `ctl_park_req`, which arrives
470 ps into the cycle, crossed the sequencer's next-state logic and then up to
1 mm of wire. A second group of 395 line-side outputs missed by up to 70 ps,
starting at each partition's reset synchronizer, whose output gated all eight
north clamp stretches (about 560 clamps) across the partition's width in the
same cycle as the 470 ps output budget.

T7 (commit 77655d1) registers `ctl_park_req` at the pin and gives every clamp
stretch its own register after the reset synchronizer, with the partition's
reset taken from the first of them so that gates and partition still see the
reset in the same cycle. The worst path is now an idle report from partition 7
through the sequencer's next state to the copy for partition 0, across the
whole top::

  -151.3  18  g_control[7].u_control.idle_q_reg/QN  g_control[0].u_control.clocks_on_reg/D

T8 (commit 7fab8d6, placed on the views of K4) registers the AND of the
eight idle reports in the sequencer, so that no path crosses the top twice in
one cycle. The worst path now runs from a ring-to-core synchronizer of the
power register through the sequencer's next state to the copy for
partition 0, and the second group is the north clamps of partition 2 against
the 470 ps output budget::

  -31.4  24  u_ring_node.g_power_sync[5].u_power_sync.data_in_reg/QN  g_control[0].u_control.clocks_on_reg/D
  -10.3  10  g_control[2].u_control.north_gate_n[0]_reg/QN  line2_rd_data[4]

Placement left 13 slew violations. 72% of the top's cells are LVT and 26%
RVT, so the clock tree stage's repair still has faster cells to use.

=====  =========  ========  ==========  =========  ========
run    commit     WNS (ps)  TNS (ps)    failing    cells
=====  =========  ========  ==========  =========  ========
T5     4914873    -259.2    -89,575     -          28,121
T6     8de5f83    -428.3    -9,764.9    407        29,039
T7     77655d1    -151.3    -1,026.7    38         29,240
T8     7fab8d6    -31.4     -226.5      37         29,252
=====  =========  ========  ==========  =========  ========

The top bench passes 16 of 16 runs on the RTL of T6, T7 and T8. The top's
clock tree, routing and GDS have not run.
