U1: first routing of the top
============================

U1 routes the top from T11's clock tree, with T11's flow (commit 84c68b9 on
d643bc3) and views written from the partition's clock-tree database. It is
the first time that the top has been routed. It took three attempts, all at four
threads while the partition's routing and final stages ran beside them.

Attempts
--------

The first attempt routed the database of T11's two-pass repair from before
the clock tree was set dont_touch. Global routing ended without overflow, and
detailed routing reached no violations in its seventh iteration. The
out-of-memory killer then ended it, as it had grown to 17.6 GB beside the
partition's final stage, before ``5_route.odb`` was written::

  [INFO GRT-0018] Total wirelength: 930749 um
  route: global route overflow 0
  [INFO DRT-0195] Start 7th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  Out of memory: Killed process 19073 (openroad.bin) ... anon-rss:17635884kB ... oom_score_adj:800

The second attempt ran the routing stage on T11's database from the committed
clock tree stage. Its global routing matched the first, and it was stopped as
detailed routing began, so that only one detailed route ran at a time. The
third attempt ran the stage's detailed routing, extraction and report
commands on the
second attempt's ``5_global.odb``, which holds the global routes and the
slew repair that follows them. It was ended by the out-of-memory killer in
the same way, in the sixth iteration of detailed routing at 13.1 GB, beside
the partition's final stage at 36.6 GB. So the top has no ``5_route.odb``
yet, and no extracted timing.

Global route
------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             5904085        206215            3.49%             0 /  0 /  0
  M3             8005793        802833           10.03%             0 /  0 /  0
  M4             6284929        111108            1.77%             0 /  0 /  0
  M5             5767384        397069            6.88%             0 /  0 /  0
  M6             4855459         11065            0.23%             0 /  0 /  0
  M7             6519952           307            0.00%             0 /  0 /  0
  Total         37337602       1528597            4.09%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 930116 um
  worst slack max -679.81
  worst slack min -287.65

Routing is not the top's problem: M3 is the busiest layer at 10%. Timing is.
On global-route parasitics setup read -679.8 ps and hold -287.7 ps, against
-175.9 ps and -49.9 ps on the placement estimates after the tree.

Detailed route
--------------

Both detailed routes converged in the same way, in about 40 minutes each,
most of it in the first two iterations. Markers after each iteration:

==========  ======  ======  ====  ===  ===  ===  ===  ===
attempt     0       1       2     3    4    5    6    7
==========  ======  ======  ====  ===  ===  ===  ===  ===
first       7,079   1,129   771   21   10   9    9    0
third       6,816   1,164   793   15   3    3    -    -
==========  ======  ======  ====  ===  ===  ===  ===  ===

The router reached 9 markers on the first attempt's database after the
fifth iteration and none after the seventh, and 3 on the third attempt's
after the fifth.

Not done
--------

The routing stage must run again, alone or beside a partition stage that
leaves it 18 GB, to write ``5_route.odb`` and its extracted timing. The
final stage, its ECO round and the GDS were not run, and neither was
``signoff``. The partition's ``6_final.gds`` did not exist yet either.

The gap between the placement estimates and the global-route parasitics is
not yet explained. The tree was balanced with ``set_wire_rc -clock -layer
M5``, while the router takes the clock nets on M4 to M7, so the first thing
to measure is the clock arrivals on the extracted database against those of
the tree.

U2: routing on the final partition's views
------------------------------------------

U2 routed T12's placement and its clock tree, built again with the clock
gates left free (commit 5935fbf), at four threads. Global routing had no overflow, and on its parasitics setup stood at
-330.4 ps and hold at -306.7 ps. Detailed routing took 32 minutes at
11.5 GB and left two markers. On the extracted parasitics::

  worst setup slack (ps)  -159.9
  setup violating endpoints  236
  worst hold slack (ps)  -136.4
  hold violating endpoints  1356
  slew and capacitance violations  43 0
  router violations  2

  -159.9  core_rst_n_reg/QN  g_control[0].u_control.clamp_open_reg/D
  -150.1  g_control[7].u_control.open_south_q[1]_reg/QN  dfi7_wrdata[81]
  -136.4  g_control[0].u_control.south_rst_n_reg/QN  g_control[0].u_control.south_gate_n[0]_reg/D

The hold misses sit in the control copies, whose registers straddle the
partition row, and the setup misses on the control copies' paths to the DFI
ports and the clamps. As at the partition, global routing's parasitics were
far from extraction, here by 170 ps of hold. The final stage's ECO round runs
on this database next.

E2: the top's final stage
-------------------------

E2 ran the final stage on U2 with the flow of commit 5935fbf, routing only
the nets that its ECO touched. Repair resized 1,252 cells against setup and
inserted 5,819 hold buffers, and the ECO route converged to no marker::

  routed: setup -159.9 ps (total -15972.5, 236 endpoints), hold -136.4 ps (total -29371.4, 1356 endpoints)
  ECO: 6939 cells changed or moved, 11721 nets rerouted
  final: setup -203.7 ps (total -4887.9, 242 endpoints), hold 3.2 ps (total 0.0, 0 endpoints)
  router violations  0

  -203.7  g_control[7].u_control.clamp_open_reg/QN  g_control[7].u_control.open_south_q[2]_reg/D
  -189.1  g_control[7].u_control.open_north_q[0]_reg/QN  g_control[7].u_control.south_gate_n[1]_reg/SI

Hold is met on the extracted parasitics. Setup misses inside the control
copies, whose registers stand in the strips on both sides of the partition
row and are joined by wires across it. The GDS merges the eight copies of
E1's partition GDS. E2's picture has since been replaced by E3's.
