T16: south taps, the crossing of the partition row, grid vias
=============================================================

T16 takes the trial of P10's section "South taps (trial)" into the top's
clock tree stage and follows up the three questions that it left open: why
the crossing to the south strip detours through a channel, how the port
budgets' reference register is picked, and the V6 spacing markers of V3 in
the top grid's via stacks.

Every figure here comes from early partition views. They were written, one
session a corner, from the partition's clock tree database (``4_cts.odb`` of
the partition as rebuilt at commit 1772a49) with placement estimates, so the
partition's clock insertion (283.6 ps at SS, 194.3 ps at FF) and its
boundary arcs are estimates. The top was built from synthesis through the
clock tree at four threads (placement P13: -0.5 ps, 5 endpoints), and each
tree was judged at global route by the routing stage's own commands up to
its estimate after slew repair, run from a copy of ``flow/common/route.tcl``
that stops before detailed routing. T15's figures came from other views
(E1's final partition), so T15 and T16 compare in kind, not to the
picosecond.

South taps
----------

Each partition's ten south-strip registers (``open_south_q``,
``south_gate_n``, ``south_rst_n`` and the south reset synchronizer) get a
tap of their own at their centre, ``clk_tap_south_u_codec0`` and so on. It
hangs on the partition's top feed beside the north tap and is balanced as
one more branch behind it. The tree builder is kept off the nets to the south
taps (``set_cts_config -skip_nets``), because on those nets it put its
buffers half way across the partition row (T14). ring_clk has no register in
the south strip. T16a is this change alone (commit 3b9f225, with the SDC of
commit f39204d at global route). At global route every south register gets
its clock at 15 ps of slew or less, against up to 1,391 ps in U3, and at the
tree stage the branches are balanced to within 10 ps::

  cts: clk u_codec0 registers SS 943.1 FF 596.0, lag SS -97.6 FF -8.2, mid 769.5; top branches: tap 821.6, tap_south 824.1

Why the crossing takes no M7
----------------------------

As in T15, the global route of T16a takes each top feed along M4 to a
channel, down the channel on M5 and back on M4, 385 to 419 um where the
straight line is 160 um::

  [INFO GRT-0237] Net clk_top_feed_net_u_codec216488 global route wire length: 414.39um
          Layer M4   : 249.09um
          Layer M5   : 165.30um

The partition's abstract blocks M1 to M5 whole and M6 outside the four
reserved bands, and it has no M7 shape. The top's M7 straps take 1.6 um of
every 10.8 um. Yet FastRoute's capacity map (the database's gcell grid after
``global_route``, at x = 160 um over u_codec0) has M7 closed over the
partition wherever the abstract has M6 (its obstruction and its supply
straps), and open only over the reserved bands, which run east to west::

  M7 at x 160 [(0.0, 'free'), (42.75, 'blocked'), (55.86, 'free'), (68.97, 'blocked'), (95.19, 'free'),
               (108.87, 'blocked'), (135.09, 'free'), (148.2, 'blocked'), (174.42, 'free'), (187.53, 'blocked'), (200.64, 'free')]

In scratch sessions on P13's placement we took the shapes away one kind at a
time. Removing the top's M6 band blockages or the abstract's M6 obstruction,
or moving the abstract's supply pins from M6 to M4, each left M7 as closed
as before. With the obstruction gone and the supply pins moved, M7 was open
over the whole partition. So the global router closes M7 over the partition's M6 shapes,
and no north to south route can cross a partition: all 66 nets with top pins
in both strips had their guides inside the row on M2 and M3 in the channels.
The grid's via stacks were in place in every one of those sessions, so they
do not close it. We have not traced the rule in the router's source.
``global_route -use_cugr`` does not close M7 this way. On P13 the same 66
nets had their guides inside the row only on M7.

Fix of the crossing
-------------------

The routing stage is shared with the partition, so the top cannot switch its
router there. Instead the wire to each south tap now runs between two
buffers at the ends of the channel nearest the top feed
(``clk_cross_north_u_codec0`` and ``clk_cross_south_u_codec0``), so that
the route that FastRoute must take is the path that the tree stage estimates
(T16b, commit cdea733). At global route each of the three nets is within
5 um of its pins' Manhattan distance, which the placement estimate takes,
with the channel on M5 and the strips on M4 or M6::

  [INFO GRT-0237] Net clk_top_feed_net_u_codec216488 global route wire length: 124.26um
  [INFO GRT-0237] Net clk_cross_north_net_u_codec216520 global route wire length: 161.31um
  [INFO GRT-0237] Net clk_cross_south_net_u_codec216521 global route wire length: 151.05um

The crossing is now the latest branch behind each top feed, 187 to 236 ps
behind the north tap before the balance, and the north taps take 13 to 16
delay cells. The balance takes the mean of the SS and FF figures, which a
branch of wire and a branch of delay cells reach at different corners: at
the tree stage the south registers of u_codec1 come 44 ps before its north
tap at SS and 44 ps after it at FF. At global route the top registers' mean
came 40 ps later and the south registers 20 to 40 ps earlier than
estimated, so the south registers lead the mean by 76 to 119 ps at SS. The
worst setup path is therefore a north to south one of the control copies,
whose data also goes through a channel, and the worst hold path is a ring
input::

  -378.0  g_control[1].u_control.clamp_open_reg/QN  g_control[1].u_control.open_south_q[1]_reg/D
  -12.7   ring_in[7]  u_ring_node.u_hop.capture_role[2]_reg/D

T16a's late south registers had covered those paths (-163.0 ps), at the cost
of port skew on the DFI registers, up to 202 ps where the clocks check allows
46.9 ps. T16b's setup misses are fewer and smaller in total, and hold nearly
meets.

Port budgets' reference register
--------------------------------

The routing and final stages read the SDC straight after their database,
before any wire has parasitics, and ``at_mean_arrival`` then ranks the
registers on cell delays alone. In T14 that picked a south register that the
global route put 194 ps after the mean. The SDC now estimates the wires from
placement first in a flow session that has the tree built and no estimate
yet (commit f39204d), so every stage picks the register that the tree
stage's repair used. Sign-off's session and the own checks, which load no
flow settings or have parasitics already, are unaffected. On T16a and T16b
the old and the new SDC pick the same registers, within 15 ps of the mean at
global route at both corners::

  clk reference g_clock[0].u_core_gate.enable_reg/CLK at global route 1041.8, mean 1035.1, off 6.7     (SS)
  clk reference g_clock[0].u_core_gate.enable_reg/CLK at global route 674.5, mean 660.3, off 14.2      (FF)

Grid vias
---------

The top grid joins its M2 rails to the M7 straps by stacks, which pdngen
packed at the technology LEF's V6 spacing of 0.034 um, where the kit's deck
asks 0.045 um (V6.S.1-2-3). The connection now has ``-cut_pitch 0.078``,
which gives 0.032 um cuts 0.046 um apart (commit 2d636dd). We measured the
nearest cut of the same layer for every cut of the floorplan database's
special nets, as edge-to-edge distances. Before the change only V6 was
measured:

=====  ========  =====================  =====================  ==========
layer  rule      before, least          after, least           cuts after
=====  ========  =====================  =====================  ==========
V6     0.045 um  0.034 (495,088 cuts)   0.046                  677,714
V2     0.030 um  -                      0.060                  433,202
V3     0.030 um  -                      0.060                  433,202
V4     0.033 um  -                      0.054                  433,202
V7     0.045 um  -                      0.046                  1,197,756
V8     0.057 um  -                      0.074                  345,744
=====  ========  =====================  =====================  ==========

Each stack's V6 now has seven cuts where it had eight, and its V5 is a
single cut, so the stack's resistance barely changes.

Results
-------

=========================  ===========  ==========  ==========  ===============
global route               U3           T15         T16a        T16b
=========================  ===========  ==========  ==========  ===============
overflow                   0            0           0           0
worst setup (ps)           -398.8       -155.9      -163.0      -378.0
total setup (ps)           -281,127.4   -21,570.6   -31,124.6   -21,040.8
setup endpoints            1,923        712         1,232       554
worst hold (ps)            -201.7       -2.9        -36.0       -12.7
total hold (ps)            -3,586.2     -216.1      -1,843.2    -88.2
hold endpoints             83           157         480         11
slew violations            -            -           24          16
south clocks at SS (ps)    -            +111, +255  +42, +202   -119, -76
south clock slew (ps)      up to 1,391  13 to 15    at most 15  at most 15
crossing at u_codec2 (um)  -            333         414         124 + 161 + 151
=========================  ===========  ==========  ==========  ===============

South clocks are the earliest and latest south-strip register clock
arrivals at SS, late, against the mean of the top's registers. At the tree
stage T16a left 151 hold endpoints when hold repair reached its buffer limit
(RSZ-0060, 8,840 buffers, -40.7 ps), while T16b met hold with 7,110
buffers; setup there read -41.1 and -40.2 ps, on line inputs straight into
partitions 0 and 7.

A third global route (T16c) took T16a's tree with ``-use_cugr`` and the same
commands otherwise. Before the routing stage's slew repair it read -44.9 ps
of setup and -45.4 ps of hold, against T16a's -419.8 and -37.0 with
FastRoute, and two of the eight crossings took M7 straight across (178 um at
u_codec4 and u_codec6). After the repair and its incremental route, which
is FastRoute's, six crossings were back in the channels and setup read
-376.8 ps. Which nets the incremental step rerouted was not found out.

T17: the merged flow on routed partition views
-----------------------------------------------

T17 ran the top at commit 0632425, with the kept sequencer registers of
5fd8d05, on views written from R7's routed partition (``5_route.odb`` and its
SPEF, ``runs/r7_codec_rebuild.rst``): synthesis, floorplan, placement and the
tree stage by ``make`` in a build of its own, then the routing stage's
commands up to the end of global routing. Placement places the 24 partition
control registers as before and meets setup but for two endpoints::

  worst setup slack (ps)  -0.5      (placement)
  worst setup slack (ps)  -40.7     (clock tree, 43 endpoints, hold +8.1, 2,961 hold buffers)
  grtry: setup -359.7 ps (total -16092.0, 433 endpoints), hold -1.2 ps (total -3.4, 3 endpoints), slew 17

The tree stage puts the south taps' registers at 967 to 999 ps late at SS,
against 1,002 to 1,045 ps for the north taps' means, and 579 to 608 ps early
at FF against 547 to 574 ps, so the south branch is again balanced on the
mean of the two corners. The partitions' pins plus insertion sit at 906 to
936 ps at SS, 66 to 110 ps ahead of their taps' registers.

At global route the worst setup paths are data, not clock: the clamp state
of partitions 1 and 6 crossing to ``open_south_q`` in the south strip arrives
at 2,083 ps, more than 1 ns after its launch, because the data takes the
same channel detour as the clock did. Hold is nearly met (-1.2 ps at three
error-log registers).

The same tree routed globally with ``global_route -use_cugr`` in place of
FastRoute reads far better before any repair, because the crossings can take
M7 over the partitions::

  worst slack max -627.85          (FastRoute, first estimate)
  cugr: first estimate setup -82.9 hold -2.6 endpoints 260

Slew repair found only 6 violations on the CUGR estimate. A second CUGR
route after the repair, in place of FastRoute's incremental one, ended with
267 wire overflow and stopped with ``[ERROR GRT-0076] Net
clk_delay_feed_u_codec5_258_net16809 does not have route guides``, so
no figure after repair exists. The routing stage on CUGR throughout is the
next trial for the top, since the crossings' detours cost about 545 ps at
the first estimate.

Not run
-------

Nothing was routed in detail, extracted, taken through the final stage or
signed off, so the V6 markers are shown gone only by the geometry above and
not by the deck, and ``menard_top:drc`` stays in ``signoff/pending``. The
clocks check's port skew and the grid's IR drop were not measured. The views
are the partition's clock tree views, not its routed ones. The scan shift
SDC got no change, since no flow stage reads it. Balancing the south branch
against delay cells at one corner only, buffering more of the crossing so
that both branches scale alike, and a routing stage on CUGR throughout are
the next trials.
