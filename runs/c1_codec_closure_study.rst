C2: closure study of the partition's three sign-off misses
==========================================================

V1 left three items of the final partition (E1) open: setup at SS (-105.7 ps,
253 endpoints), slew and capacitance after the final stage's reroute (1,216 and
37 pins), and static IR drop (0.92% on VDD, 0.96% on VSS against 0.4%). This
study looked for the cause of each on E1's database and sign-off's own files
(``parasitics/SS.spef``, the timing, power and IR reports of V1), and prepared
flow changes on the branch ``closure``:

=========  ==============================================================
commit     change
=========  ==============================================================
248c526    calibrated wire parasitics for the partition's estimates
ed1ae7a    power grid in ``flow/menard_codec/pdn.tcl``, M6 and M5 changed
aa08006    final stage: ECO on a global route of every net, full reroute
=========  ==============================================================

No layout stage after global placement ran with these changes, and sign-off
was not run on them. Every figure below is from V1 and E1, or an estimate on
E1's, R5's or K6's database, as stated. The study ran at four threads in a
build of its own.

Why the estimate and extraction disagree
----------------------------------------

Three things add up, and only one of them is the wire model.

First, the final stage's ECO repaired blind. Its ``global_route`` on the routed
database routed no net, because global routing skips every net that has
wires (on E1's database: ``[INFO GRT-0014] Routed nets: 0``). Repair then
found no parasitics for the nets it made, and said so three times in E1's log::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0038] Inserted 713 buffers in 591 nets.

Second, the incremental global route of the 2,970 changed nets gave many of
them long detours, and the full detailed route followed those guides. The net
from ``u_read_back.slot_meta[22][4]_reg/QN`` has its four pins within 3 um of
x = 116 um, yet its guide spans x = 45 to 205 um, and it was routed at 360 um.
Against a fresh global route of E1's netlist, 797 nets came out longer than
twice their global length and over 50 um, 147 mm of the 1,284 mm of wire. 525
of them did not exist in R5. R5's database, routed by the routing stage
from its own guides, has 9 such nets and E1's has 569 (routed length over three
times the pins' half-perimeter plus 20 um).

Third, the platform's layer capacitance is low for this partition's wiring.

Wire parasitics
---------------

Every signal wire of E1 was removed in memory and the partition routed
globally with the flow's settings (no overflow, 1,314 mm), then estimated with
``estimate_parasitics -global_routing``. Per-layer values come from a least
squares fit of each net's extracted capacitance and resistance (``SS.spef``)
on its routed length per layer, over the 27,463 nets of 10 um and more:

=====  ============  ============  ============  ============  ==========  ==========
layer  platform R    fitted R      platform C    fitted C      routed E1   global
       (ohm/um)      (ohm/um)      (fF/um)       (fF/um)       (mm)        (mm)
=====  ============  ============  ============  ============  ==========  ==========
M2     46.2          74.4          0.185         0.194         211.0       295.2
M3     36.3          39.3          0.154         0.192         491.0       554.2
M4     20.3          23.4          0.189         0.198         189.0       116.1
M5     19.3          21.0          0.172         0.207         341.7       343.0
M6     11.9          10.7          0.176         0.189         51.8        5.6
=====  ============  ============  ============  ============  ==========  ==========

On nets of 20 um and more, extraction gave 1.27 times the estimated
capacitance and 1.00 times the estimated resistance, so only the capacitance
changes. ``flow/menard_codec/setup.tcl`` now gives the fitted capacitance with
the platform's resistance for M2 to M6, and ``kit_wire_rc`` in
``flow/common/kit.tcl`` applies it in every stage. Placement estimates use
Steiner lengths, and matched extraction at 1.18 times the layers' mean
(``set_wire_rc -signal`` 0.0367 kohm/um, 0.2333 fF/um). Scales of 1.0, 1.25,
1.5 and 1.75 were tried for that factor.

Endpoint slack against extraction, with paths split by whether they pass
through one of the 797 detoured nets. Each cell gives the estimate's worst
slack, the mean of estimate minus extraction and the 90th percentile of its
size, in ps:

============================  ====  =========  ===================  ===================  ===================  ===================
endpoints                     n     extracted  global route,        global route,        placement,           placement,
                                    worst      platform             calibrated           platform             calibrated
============================  ====  =========  ===================  ===================  ===================  ===================
failing, no detour            109   -41.1      -39.2 / +8.5 / 21    -47.9 / -4.2 / 13    -6.8 / +46.4 / 75    -38.5 / +5.6 / 11
failing, detour               144   -105.7     -38.6 / +63.9 / 71   -49.6 / +52.4 / 60   -10.5 / +93.4 / 103  -41.5 / +59.9 / 70
0 to 60 ps, no detour         930   0.1        -15.8 / +29.5 / 47   -31.2 / +2.1 / 23    22.5 / +74.0 / 107   -40.3 / +0.3 / 35
0 to 60 ps, detour            72    0.2        39.4 / +55.9 / 49    16.4 / +33.5 / 26    64.1 / +84.6 / 82    7.3 / +34.4 / 34
500 others, 60 ps and more    500   62.9       56.4 / +21.2 / 37    18.8 / +5.7 / 23     72.4 / +33.3 / 73    31.2 / -0.6 / 33
============================  ====  =========  ===================  ===================  ===================  ===================

On paths without a detour the calibrated estimates are within 6 ps of
extraction on average. Single paths still scatter by 13 to 35 ps (90th
percentile), because a global route is not the detailed route. No
capacitance value closes the detoured paths, since their wire is two to ten
times longer than any estimate sees. The whole partition reads:

=============================  ========  ===========  =========  ====  ===
parasitics                     WNS (ps)  TNS (ps)     endpoints  slew  cap
=============================  ========  ===========  =========  ====  ===
extraction (V1's SS.spef)      -105.7    -11,611.4    253        1216  37
global route, platform         -39.2     -3,790.5     203        4     0
global route, calibrated       -49.6     -6,236.5     261        78    0
placement, platform            -10.5     -54.3        17         0     0
placement, calibrated          -41.5     -4,188.0     258        33    0
=============================  ========  ===========  =========  ====  ===

The clock stays on the platform's M5 values. Its 677 nets extract at 3,921 fF
and 1.23 Mohm against 4,169 fF and 1.53 Mohm estimated, so the estimate is
already a little pessimistic there. The mean register clock arrival is
302.9 ps extracted, 311.5 ps estimated from placement on M5 (331.1 ps on the
calibrated M5, 343.3 ps on the platform's clock default), and 324.4 ps from
the global route (339.3 ps calibrated).

Slew after the reroute
----------------------

The 1,216 pins sit on 506 nets, driven by SDFHx1 (237 nets, mostly scan hops
and the flops' functional loads) and by repair's BUFx2 repeaters (265).
497 of them are among the detoured nets. Together they are routed at 104 mm
against 25 mm in a fresh global route, and extract at 20.6 pF against 4.0 pF
estimated. So the violations come from the ECO's blind repair and its
incremental route, not from the slew limit or the layers.

Commit aa08006 changes the final stage where the whole block is routed again
(``eco_reroute_all``, the partition's setting; the top keeps its path). Every
signal wire goes before the ECO's global route, repair works on the calibrated
estimate of every net (kept through a SPEF, with placement estimates for the
nets that repair changes), and after repair the whole block is routed globally
again instead of incrementally. A trial of the new stage on R5 was stopped
before detailed routing, with an estimate of its own on the second global
route as its last line::

  final: ECO on global-route parasitics, setup -59.9 ps, 249 slew violations
  [INFO RSZ-0038] Inserted 569 buffers in 285 nets.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -55.231 |   -14054.3 |    -3555.3 |    306 | u_read_back.u_buffer.u_sram0.u_gate.u_icg/ENA
      final |      22 |     493 |       48 |      3 |   363 |    +0.0% |  -37.102 |   -13650.4 |    -2130.8 |    182 | u_read_back.u_engine1.locator\[30\]_reg/D
  [INFO RSZ-0032] Inserted 81 hold buffers.
  final: ECO moved or changed 1855 cells, whole block routed again
  ecotest: after the ECO and the second global route: setup -52.3 ps (total -4311.3, 227 endpoints), hold -0.3 ps, slew 128, cap 0

No EST-0027 appeared. The trial had no detailed route, so whether the 128
slew violations of the estimate, or any detours, remain after routing is not
known. A repair round on E1's extracted parasitics, with placement estimates
for the nets it made, was also tried: 1,138 buffers took the slew violations
from 1,216 to 433 and capacitance from 37 to 12 in its own view, and left
setup at -105.7 ps, since the detoured wires stay. It was not adopted.

The locator engines
-------------------

Both engines are one RTL module. Their register fan-in cones are alike
(6,288 and 6,258 cells, 690 and 688 um², 1,017 and 987 buffers, a quarter
SLVT). Engine 0 is placed at x = 34 to 117 um and engine 1 at x = 76 to
193 um, both between y = 80 and 117 um. On a fresh global route they read the same:
-47.9 ps (engine 0, from ``chunk[0]_reg``) and -49.6 ps (engine 1, from
``step[4]_reg``) calibrated, -39.2 and -38.6 ps on the platform's values.

Engine 1's extra 60 ps in V1 come from one detoured net. The worst path
starts at ``u_read_back.u_engine1.window[0][33]_reg``, whose QN also feeds
the scan chain through the ECO's repeater ``wire18783`` 33 um south. That net
was routed at 241 um against 47 um globally, so the flop drives 43.9 fF::

     3   43.9416    0.5760    0.2379    0.5354 ^ u_read_back.u_engine1.window[0][33]_reg/QN (SDFHx1_ASAP7_75t_L)
     4    4.8102    0.1668    0.0983    0.6337 v _070251_/Y (INVx1_ASAP7_75t_L)

The same flop of engine 0 has 33 um of wire. 108 of the 253 failing
endpoints start at that one register. Without the detours both engines still
miss by about 45 ps through their 22 to 24 levels of Berlekamp-Massey and
Chien logic, and repair on the calibrated estimate has to close that.

Static IR drop
--------------

The drop follows the reserved M6 bands. Between bands, an M6 pair every
5.4 um feeds the rows through short M5 runs, and the drop is about 2 mV at
most.
Under a band, the rows are fed only through the 0.12 um M5 straps from the
nearest M6 straps on either side. Those were 21.3 um apart across bands 0
and 3 (and for VSS across band 2) and 15.9 um across the others, because
the 5.4 um pitch does not divide the band period. V1's worst point is under band 0, in the read front,
where the activity is highest.

The estimate reads E1's placement with its grid rebuilt, V1's instance power
(``power/instances.tsv``, each SRAM lifted by 1.872 mW), the kit's sheet
resistances and the M6 pins as sources, as sign-off does, and runs
``analyze_power_grid``. On E1's own grid, and on the same grid rebuilt, it
gives exactly V1's 6.44 mV and 6.70 mV. Sign-off's ir check needs its power
check on the final netlist, so it was not run on the trial grids.

======================================================  =======  =======
grid (M6 straps; M5 straps)                             VDD      VSS
======================================================  =======  =======
V1: 5.4 um pitch; 0.12 um at 5.4 um (sign-off)          0.92%    0.96%
band period / 8; 0.12 um at 5.4 um                      0.58%    0.62%
band period / 8; 0.216 um at 5.4 um                     0.42%    0.45%
band period / 8; 0.12 um at 2.7 um                      0.30%    0.41%
band period / 8; 0.216 um at 2.7 um, six-cut stacks     0.20%    0.26%
band period / 8; 0.216 um at 2.7 um, two-cut stacks     0.23%    0.28%
======================================================  =======  =======

Commit ed1ae7a takes the last. The M6 pitch is 4.928 um, an eighth of the
39.424 um band period, with an offset found from the bands' blockages, so that
every band has a VSS and VDD pair 0.464 um outside each edge, 14.5 um apart
across it. The bands stay free. The M5 straps carry the current across each
band, and at 2.7 um they also halve the M2 rail runs. Their stacks down to M2
are held to two cuts across, because the full six-cut arrays took 10% of the
M3 tracks. The worst points are now 1.62 mV at (74.0, 54.8) um and 1.99 mV at
(72.0, 57.2) um, under band 1.

Global routing of K6's clock-tree database with each grid (derated M3
capacity, usage and wire):

====================  ===========  ======  ======  ======  ======  ==========  ========
grid                  M3 capacity  M2      M3      M4      M5      wire (mm)   overflow
====================  ===========  ======  ======  ======  ======  ==========  ========
V1                    1,314,381    43.5%   62.8%   18.6%   48.6%   1,297.3     0
six-cut stacks        1,185,091    45.7%   67.9%   26.8%   57.7%   1,380.1     0
proposed              1,271,723    44.7%   65.9%   22.5%   54.7%   1,333.9     0
====================  ===========  ======  ======  ======  ======  ==========  ========

The proposed grid costs 3% of M3 and 13% of M5 capacity and 2.8% more global
wire. The floorplan and global placement stages ran with it by hand, as
``make global-codec`` runs them, and passed::

  CHECK PASS: global placement, constraints, macros and supplies
  pass  reserved M6 bands free of partition shapes
  check_floorplan: PASS

Not run
-------

Placement, clock tree, routing and the final stage were not run on the
branch, nor sign-off. The drop on the new grid is an estimate at V1's power
on E1's placement. Whether detailed routing converges with 3% less M3 and
13% less M5 is not known, since R3 and R5 needed M3 derated to converge. The
calibration rests on one extraction of one database, which sign-off uses
at every corner. The engines' own 45 ps miss is not closed by any of these
changes. The top's final stage keeps the incremental ECO, and its E2 log has the
same EST-0027 warning three times. The study's own scripts were one-off and are not in the
repository.

C3: the branch through global routing
-------------------------------------

Run C3 took the branch ``closure`` at aa08006 from synthesis through
placement and the clock tree with ``make cts-codec``, in a build of its own at
four threads (``THREADS``, ``PLACE_THREADS`` and ``LAYOUT_THREADS`` all set to
4, where the Makefile fixes six for placement and eight for the clock tree, so
the databases are not the ones a plain ``make`` gives). Synthesis ran again,
because the branch changes ``flow/common/kit.tcl`` and the partition's
``setup.tcl``, and wrote the same netlist as main's build. Global routing then
ran on ``4_cts.odb`` from a copy of ``flow/common/route.tcl`` that stops
before detailed routing. It keeps the stage's own steps: the global route,
the estimate, slew and capacitance repair, the incremental route and the
estimate again. All estimates use the calibrated wire values of 248c526.
Detailed routing was not started.

The stages took 50 s (synthesis), 9 s (floorplan), 676 s (placement) and
1,138 s (clock tree). The floorplan log, then the placement and clock tree
reports, read::

  pdn: M6 pitch 4.928 um, 6 pairs between bands, 0.464 um from each band edge

  worst setup slack (ps)  -33.6
  total negative slack (ps)  -3140.8
  setup violating endpoints  216

  worst setup slack (ps)  -29.0
  total negative setup slack (ps)  -905.3
  setup violating endpoints  84
  worst hold slack (ps)  7.8

Global routing finished without overflow on every layer. The new grid costs
what the study predicted from K6's tree (M3 capacity 1,271,723, M3 at 65.9%),
and the larger netlist adds a little more:

=====  ===========  ========  ===========  ========
layer  R5 capacity  R5 usage  C3 capacity  C3 usage
=====  ===========  ========  ===========  ========
M2     863,952      44.5%     863,909      45.8%
M3     1,314,381    62.8%     1,271,723    67.3%
M4     982,589      17.6%     963,368      22.2%
M5     1,240,574    48.5%     1,073,643    53.8%
M6     553,725      1.7%      532,989      3.8%
=====  ===========  ========  ===========  ========

============================================  ==============  ==============
figure                                        P9, K6, R5      C3
============================================  ==============  ==============
wire parasitics of the estimates              platform        calibrated
placement WNS / TNS (ps)                      -35.4 / -1,406  -33.6 / -3,141
clock tree WNS / TNS (ps)                     -2.0 / -3.5     -29.0 / -905.3
clock tree setup endpoints                    2               84
clock tree hold WNS (ps)                      +9.0            +7.8
hold and useful-skew buffers                  851 and 8       743 and 105
clk register arrival spread at SS (ps)        57.5            86.6
cells after the clock tree                    79,064          85,038
global route overflow                         0               0
global wire (mm)                              1,297.3         1,349.0
nets routed                                   80,937          86,919
first estimate WNS (ps)                       -43.3           -59.9
first estimate hold WNS (ps)                  +1.6            -34.4
slew repair of the routing stage              139 nets        209 nets
after the repair: WNS (ps)                    -37.6           -71.6
after the repair: TNS (ps)                    -2,905.4        -7,075.4
after the repair: setup endpoints             not recorded    407
after the repair: hold WNS (ps), endpoints    +1.1            -6.6, 10
after the repair: slew and capacitance pins   not recorded    133 and 0
============================================  ==============  ==============

K6's figures come from ``4_cts_report.txt`` and R5's from its routing log.
On near-critical paths the calibrated estimate reads about 30 ps worse than
the platform's, so C3's -71.6 ps does not by itself mean that the branch made
timing worse. Unlike R5's -37.6 ps, though, it is meant to match extraction,
which the study found true within 2 ps on average and 13 to 35 ps for single
paths.

After the routing stage's repair and incremental route, the five worst
endpoints are all in engine 0:

=======  ==========================================  =========================================
slack    startpoint                                  endpoint
=======  ==========================================  =========================================
-71.6    u_read_back.u_engine0.auxiliary[31]_reg     u_read_back.u_engine0.locator[21]_reg/D
-71.1    u_read_back.u_engine0.auxiliary[31]_reg     u_read_back.u_engine0.locator[19]_reg/D
-70.1    u_read_back.u_engine0.auxiliary[31]_reg     u_read_back.u_engine0.locator[6]_reg/D
-66.4    u_read_back.u_engine0.auxiliary[31]_reg     u_read_back.u_engine0.locator[29]_reg/D
-65.6    u_read_back.u_engine0.auxiliary[31]_reg     u_read_back.u_engine0.locator[30]_reg/D
=======  ==========================================  =========================================

Before the repair the worst were ``_126854_`` to the enable of the read
buffer's second SRAM gate (-59.9 ps) and ``u_engine0.locator[23]_reg`` to four
locator registers (-47.4 to -39.8 ps). The 407 failing endpoints fall in
three groups: engine 0 (110 endpoints, -3,882 ps, worst -71.6), engine 1 (78,
-1,069 ps, worst -33.1) and the line read data registers with both SRAM gate
enables (213 and 4, -1,935 ps, worst -64.7 at the gate). The last group all
starts at ``_126854_``, a copy of ``u_read_back.head_slot[2]_reg`` that
synthesis made. Its buffer tree takes 166 ps in one BUFx6f stage with 41
loads, and the gate's clock pin sees the clock 140 ps before that register
does, since the SRAM clocks are hung early on purpose.

The worst path repeats E1's pattern at another register.
``u_engine0.auxiliary[31]_reg`` has its two functional loads beside it, and
its scan output goes to ``st4_data[241]_reg/SI`` 40 um south. The incremental
route took that hop west round the busy middle, from 76 um of guide in the
first route to 115 um, and the SDFHx1 now drives 23 fF::

     3   22.9  296.4  176.4  524.3 ^ u_read_back.u_engine0.auxiliary[31]_reg/QN (SDFHx1_ASAP7_75t_L)
  [INFO GRT-0237] Net _000547_ global route wire length: 114.57um

This is how the routing stage's slew repair made setup worse (-59.9 to
-71.6 ps, 293 to 407 endpoints): its 419 buffers shortened the nets that it
changed, such as the detoured output of ``locator[23]_reg``, while the
incremental route moved other nets onto longer paths. After the repair, 293
nets have guides over three times their pins' half-perimeter plus 20 um,
and 2,027 have guides over twice it and over 50 um (187 mm).

Hold misses by 6.6 ps at FF on ten scan hops of ``u_ring_node`` (34.4 ps on
26 endpoints before the repair, with ``ring_in[7]`` among them). On the
global-route estimate, the ring registers on the leaves behind the repeater
``max_length23259`` are clocked 75 to 100 ps after the others at FF. Their
latency at SS spans 215 to 341 ps on the first estimate and 214 to 300 ps
after the repair, where the clock tree stage measured a spread of 45.3 ps.

Reserved bands and congestion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid leaves the bands free. The floorplan check on ``3_place.odb`` gives
``pass  reserved M6 bands free of partition shapes`` and
``pass  824 of 2464 M6 tracks reserved``. The global route puts 12.6 mm of
signal wire on M6 (3.8% of its capacity), and none of its 913 M6 guide
boxes lies inside a band. The pictures of the placed and clock tree
databases (``3_place.png``, ``4_cts.png``) match K6's, with the engines' registers across the middle and the read front below
them.

No layer overflows, so the router wrote no congestion report, and the
routing heat map cannot be dumped without the GUI (``GUI-0072``). We counted
guide length per 10 um tile instead. M3, and M5 less so, are busiest over
the logic between the SRAM columns, from x = 40 to 200 um and y = 30 to
110 um, and most of all at x = 80 to 140 um, y = 60 to 90 um, between the
read front and the two engines. M4 peaks beside the read SRAMs' pin faces at
x = 40 to 60 um. The north strip above the macros is lighter.

Verdict
~~~~~~~

Detailed routing should not start on this database. Overflow is zero, but
setup misses by 71.6 ps at 407 endpoints on an estimate that is meant to
match extraction, hold misses on the ring's scan hops, and 133 pins exceed
the slew limit. The routing stage repairs no setup, and the final stage's
trial on R5 recovered 18 ps in its own view, so routing now would end far
from the limit. Three things come first: the engines' logic depth (placement's worst path,
27 levels in engine 0, already missed by 33.6 ps),
the fanout of ``_126854_`` to the line read data registers and the SRAM
gates, and scan hops from the engines' critical registers, which should stay
local or get their own buffer. The ring clock's late branch also needs a
look before any hold repair.

Not checked in C3: detailed routing, extraction, the final stage and
sign-off, including the IR drop of the new grid on this placement. The
guide-based detour counts and the tile map are our own estimates from the
guide files, not router output, and a guide box overstates a wire's length
by up to one 0.57 um cell. The scripts of this run were one-off and are not
in the repository.
