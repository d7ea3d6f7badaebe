T24, T25 and U9: the top's hold limit and routability-driven placement
=====================================================================

T23 (``runs/t23_top_e17_views.rst``) stopped twice on the top: its hold
repair after the tree reached its buffer limit, and the global route U8
ended with one wire of overflow. This record reads both causes and the runs
that followed, all on E17's views at the Makefile's thread counts.

Where the tree stage's hold buffers go
--------------------------------------

A script on T23's ``4_cts.odb`` walked each chain of hold buffers to the
pins that it drives. Of its 8,826 buffers:

==========================================  =========  ==========
sink of the chain                           sinks      buffers
==========================================  =========  ==========
port buffers (BUFx2 inputs)                 4,666      4,675
``u_codecN/line_wr_data``                   1,825      1,825
``u_codecN/dfi_rddata``                     1,751      1,751
top flops, scan input (SI)                  278        292
top flops, data input (D)                   100        102
other partition inputs and logic gates      173        181
==========================================  =========  ==========

So about 8,200 sit on the ports into the partitions. The top's SDC allows
those ports a hold of 0 ps after its registers' mean clock; the partition's
own SDC asks for 20 ps after its registers' mean clock; and at FF the
partitions lead the top registers by only about 7 ps (the tree keeps a 20 ps
lead on the mean of SS and FF, which reads larger at SS and smaller at FF).
Each such path therefore needs some 13 ps of delay plus the repair's 10 ps
margin, about two BUFx2 cells at FF. Repair stopped at
``-max_buffer_percent 20`` (RSZ-0060), 20% of the 44,125 instances then in
the database, with 820 endpoints failing. T22 had needed 12,568.

T24: the tree stage at a 30% limit
----------------------------------

T24 is the tree stage on T23's placement with ``hold_buffer_percent`` 30 (a
working tree whose script also offered the kit's HB delay cells to hold
repair; the repair chose none of them, every buffer was BUFx2_ASAP7_75t_R,
and a run without them at six threads gave the same counts). Hold repair
found the same 6,351 endpoints, inserted 12,943 buffers and left one
endpoint at -2.4 ps; setup stayed at -63.4 ps. Its global route then ended
with two wires of overflow on M4::

  Total wire overflow:   2
  Bottleneck:            (3, 1770, 361)

that is x 1009 um, y 205.8 um, again in the north strip just above u_codec3's
east end, 36 um west of U8's bottleneck.

The strip there
---------------

Counting the standard cells of T24's database in 10 um bins of the strip
above the partition row (y 195 to 225 um) shows about 60 to 100 cells a bin
along most of the die, and 831 to 956 in each bin from x 1020 to 1060 um,
right above the mouth of the channel between u_codec3 (east edge at
1044.98 um) and u_codec4 (west edge at 1054.94 um). Of the cells in the 50 um
from x 1015 to 1065 um, between y 195 um and the core's top edge, about
2,800 are flattened logic, 1,140 carry ``u_error_log``'s name (its
registers and clock gates) and 730 are hold buffers. The error log takes
the error reports of all eight partitions and spans partitions 3 and 4, so
placement for wire length packs it at the die's middle, which is also where
the channel's nets leave the row. The cell area there stays near 45%, so it
is the wires of a dense cluster, not the area, that fill M4. The top's
placement ran ``global_placement`` without ``-routability_driven``, which
the partition's placement has always used.

T25: routability-driven placement
---------------------------------

T25 is ``make route-top`` at commit 2df0f2c: ``global_placement
-routability_driven`` at the same density of 0.55, then the tree at a 30%
hold limit.

=================  =====================  =====================  ==========================================
stage              setup at SS (ps)       hold at FF (ps)        notes
=================  =====================  =====================  ==========================================
placement T25      -35.3 (39 endpoints)   not run                29,367 cells, 62.0% of the core, 3 slew
                                                                 pins, two routability iterations, 18 minutes
clock tree T25     -33.4 (59)             +2.9 (0)               8,989 hold buffers (all BUFx2_ASAP7_75t_R),
                                                                 310 clock delay cells, 12 minutes
=================  =====================  =====================  ==========================================

The placer inflated the cells in its congested bins by 1.1% in all. The
error log now spreads from x 990 to 1070 um, at most 544 cells in a 10 um
bin before the tree (T24 had 800 to 850 a bin there without its hold
buffers). Before hold repair, hold read -107.1 ps with -35.2 ns in total
at 5,254 endpoints, against -89.1 ps and -65.8 ns at 6,351 in T23. The
worst setup paths after placement are partition 5's north gate register to
its ``line5_rd_data`` output ports (-35.3 ps, ten levels); after the tree,
``u_codec7/idle`` into its control's ``idle_q`` register (-33.4 ps), as in
T23.

U9: routing on T25
------------------

The routing stage's first session (global route, then slew and hold repair
on the global route's parasitics) ended with no overflow on CUGR (33 s; the
busiest gcell is now on M5 at x 696 um). On those parasitics setup read
-67.6 ps and hold -22.5 ps at 2,907 endpoints (-4.33 ns in total), the
worst on scan inputs of the partition controls. Hold repair inserted 3,733
more BUFx2 cells and left -5.2 ps at ``u_codec0/line_wr_issue_valid``;
with each buffer the resizer routes the changed nets again, and that took
50 minutes of the session's 52. The second session's global route, on the
repaired database, also ended with no overflow.

Detailed routing then took 17 iterations to no marker; the stage took 113
minutes in all (52 in its first session). Its report, on the stage's own
extraction::

  global route: overflow 0, worst setup -47.3 ps, total -13056.5 ps, worst hold -18.0 ps
  worst setup slack (ps)  -2.9
  setup violating endpoints  4
  worst hold slack (ps)  -18.2
  hold violating endpoints  1403
  router violations  0

The setup misses are u_codec0's ``line_wr_data`` ports and ``ctl_park_req``
into the sequencer (-2.9 to -0.4 ps); the hold misses are again ports
straight into the partitions (``line7_wr_issue_valid`` -18.2 ps, then
u_codec4's ``line_wr_data`` and ``dfi_rddata``), where the extracted wires
are shorter than the global route's estimate. The final stage's ECO repairs
both on the extracted values.

E18: the final stage on U9
--------------------------

The first pass (E18a, ``make final-top`` at 2df0f2c, then one pass) put 18
clock delay cells in its balance (setup -22.5 ps after it), repaired setup
without gain (-26.4 ps, partition 5's ``open_north_q[0]`` register through
its clamps to ``line5_rd_data``) and inserted 4,835 hold buffers with its
10 ps margin on the extracted values (3,846 endpoints from -18.2 ps). It
routed the 9,721 nets that it touched to no marker in 62 minutes, and its
own extraction then read::

  final: setup -18.8 ps (total -364.5, 32 endpoints), hold -23.2 ps (total -1753.6, 522 endpoints)

The hold misses are ports into u_codec7 (``line7_wr_issue_valid`` -23.2 ps,
then ``line_wr_data`` and ``dfi_rddata`` from -8.8 ps), whose new buffers
the ECO had judged on placement estimates. The setup misses are the
``line5_rd_data`` outputs. As on the partition (E17), the stage now runs a
second pass on the extracted result, with no margin and only the nets that
it touches routed again (this commit's ``flow/menard_top.mk``). E18's second
pass ran by hand on the first pass's database, renamed ``6_first``, with
the recipe's settings.

The second pass (E18) found setup unchanged by its repair (-18.8 ps before,
-24.8 ps on its estimates after four resizes and one buffer) and 1,010 hold
endpoints, for which it inserted 1,002 hold buffers. It routed the 2,036
nets that it touched to no marker in 43 minutes (the router's first
iteration left 567 markers), and its extraction read::

  final: setup -18.7 ps (total -352.7, 34 endpoints), hold -11.3 ps (total -22.1, 28 endpoints)
  slew and capacitance violations  1 0
  router violations  0

The worst hold path is ``line7_wr_issue_valid`` into u_codec7 (-11.3 ps),
which both passes buffered and which came back short each time; the others
are -2.9 ps and less, on u_codec7's ``line_wr_data`` and u_codec2's
``dfi_rddata``. Setup misses only on partition 5's read data outputs
(``g_control[5].u_control.open_north_q[0]_reg`` through the clamps to
``line5_rd_data``, -18.7 ps at 34 outputs), which neither pass improved.

The top's hold buffers now number about 18,500: 8,989 after the tree, 3,733
at global route, 4,835 and 1,002 in the two final passes. Nearly all sit on
ports straight into the partitions, whose hold budgets (0 ps at the top's
ports, 20 ps at the partition's) leave the top to find the difference
against a partition lead of about 7 ps at FF, and each stage's new wires
move the answer again. Moving that delay into the partition, by a
partition input budget that matches the top's, would let the partition
repair it once on its own extracted wires; it needs the partition laid out
again and has not been tried.

Own checks on E18
-----------------

Each run by its make target on E18's databases (commit 7f94b1e):

- ``make check-final-top``: pass.
- ``make check-clamps``: pass, 7,008 of 7,008 partition outputs through one
  clamp, no cell between an output and its clamp.
- ``make check-slvt``: pass, 1.93% SLVT at the top (944 of 48,818 cells,
  fill and taps left out) and 0.71% in E17.
- ``make check-insertion``: pass at SS and FF. At FF on ``clk`` the
  partitions' registers arrive from 35.3 ps before to 30.9 ps after the top
  registers' mean (608.1 ps): u_codec7 +30.9 ps and u_codec4 +10.8 ps. A
  port into u_codec7 thus needs some 51 ps of delay at FF to meet the
  partition's 20 ps input hold budget, which is where E18's worst hold
  misses are.

Not run on E18: the top's scan shift simulation (``make sim-scan-top``,
stopped while Verilator compiled the flat netlist, to give the machine to
sign-off), the four-state power-cycle simulation (``make sim-power``), flat
timing, the top's views (``make views-top``) and ``make ir-maps``.

V14: the top's sign-off on E18
------------------------------

The whole run (``make signoff-top``, ``--record``) was stopped by the
machine's memory limit 25 minutes in, while it solved the VSS grid and
Verilator built a flat netlist for the scan simulation beside it. Before
that it had passed lock, rebuilt, size, equiv, structure, design, rtl, bench
(16 of 16), gatesim (24 of 24) and coverage; antenna is N/A (the kit has no
antenna rules). The layout and timing checks then ran alone as
``signoff run signoff/menard_top.toml --only placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,levels,equiv,structure,crossings --out build/signoff_v14``.

That run passed equiv, structure, grid (9 of 9), crossings (9 of 9) and
macros. Its timing reports, read from the tool's folder as each corner
finished (the check's own verdict had not been printed when the session
ended):

=================  ==============================  ==================================================
mode and corner    setup                           hold
=================  ==============================  ==================================================
func SS            -18.1 ps, ``open_north_q[0]``   -2.1 ps, ``dfi2_rddata[17]`` into u_codec2
                   of g_control[5] to
                   ``line5_rd_data[2]``
func TT            +361.6 ps                       +0.1 ps
func FF            +431.6 ps                       -11.4 ps, ``line7_wr_issue_valid`` into u_codec7
scan_shift SS      +126.5 ps                       -2.1 ps
scan_shift FF      +431.6 ps                       -11.4 ps
=================  ==============================  ==================================================

These agree with the final stage's own extraction within 1 ps. The slack
check then failed on 30 of 6,780 output endpoints for setup at SS and on 22
of 11,069 endpoints for hold at FF (5 at SS), and the electrical check on
one pin over the slew limit at SS (``_05521_/Y``, 320.9 ps against 320 ps).
Power, parasitics, corners and placement pass. IR, DRC, LVS, routing and
clocks had not reported when the session ended; their pending rows still
describe V7 on E6.
