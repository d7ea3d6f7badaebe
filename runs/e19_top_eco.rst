E19a, E19 and V15: the top's own ECO passes on E18
=================================================

E18 (``runs/t25_top_routability.rst``) ended the top's final stage at
-18.7 ps setup (34 endpoints) and -11.3 ps hold (28 endpoints), and sign-off
V14 read the same misses. This record reads their causes on E18's database
and the two ECO passes that answer them, all at eight threads on E17's
partition views. The final stage now runs four passes (``make final-top``):
the two of E18, then ``flow/menard_top/eco.tcl`` (E19a) and
``flow/menard_top/eco_balance.tcl`` (E19), each with its touched nets alone
routed again. E19a and E19 ran by hand with the recipe's settings on the
previous pass's database, which was renamed to the recipe's names
(``6_second``, ``6_third``) first. The change to ``flow/common/final.tcl``
adds nothing to a pass without an ECO script, so the final stages' stamps
of both levels were written again by hand for the new inputs, rather than
run again.

The setup miss into line5_rd_data
---------------------------------

All 30 failing outputs start at ``g_control[5].u_control.open_north_q[0]_reg``,
a copy of the clamp control beside partition 5, and run through its clamp
fan-out to ``line5_rd_data``. The register's clock passed two delay cells
(``clk_tap_u_codec516619_eco_1`` and ``_2``, BUFx2) that the first pass's
clock balance (``flow/menard_top/clock_eco.tcl``) had put ahead of the tap
beside partition 5, because the tap's 24 registers were 27.9 ps ahead of the
partitions' mean plus lead on the mean of SS and FF. The balance looks at
arrival times alone, and these registers launch into the line-side outputs,
whose budget counts from the top registers' reference pin. At SS the two
cells cost 43 ps of the path's 0.447 ns. The same registers' outputs have
at least 60.7 ps of hold at FF (V14's ``sta.tsv``), so E19a takes the two
cells out again.

The hold miss into u_codec7
---------------------------

``line7_wr_issue_valid`` into ``u_codec7`` had 9.8 ps of setup at SS and
-11.3 ps of hold at FF in the final stage's own timing, so no delay in the
data path could close both: every cell in the kit is 1.65 to 1.98 times
slower at SS than at FF (BUFx2 and HB cells, Liberty at 10 ps slew), and the
miss is larger than the setup left. The partition's clock feed is where its
window went. Its capture clock path at FF:

==============================================  ========  =========
point                                           FF (ps)   SS (ps)
==============================================  ========  =========
wire from ``wire16703`` to ``wire16702``         61.4      54.9
wire from ``wire16702`` to the feed's delay      42.8      39.5
``u_codec7/clk``                                 498.7     -
==============================================  ========  =========

The two spans are about 150 um and 130 um (``wire16703`` at x 1682 um,
``wire16702`` at 1832.5 um, the delay cell at 1962 um), with 186 ps and
130 ps of slew at their ends. Wire delay stays the same from FF to SS, so
partition 7's pin came late at FF and early at SS against the top's
registers, whose feeds are mostly cells: the pass-1 balance on the mean of
SS and FF left it 20.2 ps behind the partitions' mean, and at FF its
registers arrived 30.9 ps after the top registers' mean (make
check-insertion on E18). E19a puts a BUFx12f (SLVT) at the middle of each
span, which takes out wire delay and puts in cell delay.

E19a (third pass)
-----------------

``flow/menard_top/eco.tcl`` on E18's database (``6_second``):

- the two delay cells ahead of ``clk_tap_u_codec516619`` removed;
- ``clk_feed_split_u_codec7_a`` and ``_b`` (BUFx12f_ASAP7_75t_SL) at
  x 1757.3 and 1897.2 um on partition 7's feed;
- ``eco_ring_in_u_codec5_1`` (BUFx6f) halfway along the 227 um net from
  ``_05521_`` to ``u_codec5/ring_in[1]``, the one slew pin of V14;
- 387 delay cells (BUFx2, SLVT) ahead of partition pins with under 4 ps of
  hold at SS or FF: 271 on u_codec1, 116 on u_codec2. One pin,
  ``u_codec0/line_wr_issue_valid`` (-1.0 ps at FF, 21.1 ps of setup at SS),
  had no cell that left 5 ps of setup and went to the stage's repair.

On placement estimates for the changed nets the script ended at -15.3 ps
setup and -1.0 ps hold. The stage's setup repair then removed 93 buffers and
its hold repair added one. 408 cells changed or moved and 902 nets were
routed again, to no router marker after eight iterations. Extracted:
-28.8 ps setup at 342 endpoints, all ports into u_codec7 at SS (worst
``line7_wr_data[137]``), and -1.7 ps hold at 7 endpoints (ports into
partitions 0, 1 and 2). No slew or capacitance pin. So the split took more
wire delay out than its cells put in at both corners: partition 7's pin
came earlier at SS as well as at FF, and its ports' hold at FF had 24.6 ps
to spare.

E19 (fourth pass)
-----------------

``flow/menard_top/eco_balance.tcl`` on E19a's database (``6_third``) adds
BUFx2 delay cells ahead of partition 7's clock gate while the ports' setup
at SS is under 6 ps and their hold at FF keeps 4 ps after the next cell (14
ps at FF). One cell took the ports from -28.8 to -8.5 ps setup at SS and
from 24.6 to 10.7 ps hold at FF, and a second would have left -3.3 ps of
hold, so the loop stopped there. 116 delay cells (BUFx2, SLVT) went ahead of
partition pins with under 4 ps of hold: 86 on u_codec1, 29 on u_codec2 and
u_codec0/line_wr_issue_valid, now with a keep of 0.5 ps of setup. The script
ended at -8.5 ps setup and +4.0 ps hold on its estimates; the stage's setup
repair removed 113 buffers, and its hold repair left one endpoint. 118 cells
changed or moved and 349 nets were routed again.

Extracted, E19 ends at -0.2 ps setup at one endpoint
(``line7_wr_data[130]`` into u_codec7 at SS; the next is +3.7 ps) and
-6.4 ps hold at one endpoint (``line0_wr_issue_valid`` into u_codec0 at
FF; the next is +2.2 ps), with no slew or capacitance pin and no router
marker after eight iterations. From the final stage's report::

  routed: setup -28.8 ps (total -3836.0, 342 endpoints), hold -1.7 ps (total -5.5, 7 endpoints)
  ECO: 118 cells changed or moved, 349 nets rerouted
  final: setup -0.2 ps (total -0.2, 1 endpoints), hold -6.4 ps (total -6.4, 1 endpoints)
  slew and capacitance violations  0 0
  router violations  0

What these passes leave
-----------------------

- Partition 7's ports have a window of a few ps: after E19's one delay
  cell their worst setup at SS and worst hold at FF were -8.5 and +10.7 ps
  on the script's estimates. The window is set by the budgets: the top's
  ports allow 0 ps of hold after its registers' mean clock, the partition's
  views ask for their own hold after the partition's clock, and the
  partition's pin sits behind a different mix of wire and cell delay than
  the top's reference registers. A partition input budget matching the
  top's is still the structural answer, and is still open.
- The stage's setup repair after each script removes buffers (93 in E19a,
  113 in E19) to mend setup that the script's estimates show; some of them
  were hold buffers on the same ports, which is where E19's hold miss at
  ``u_codec0/line_wr_issue_valid`` comes from: the script put a delay cell
  ahead of that pin at -1.7 ps, and the repair took out ``hold19282``, one
  of the two BUFx2 (RVT) hold buffers behind the port (traced in
  ``6_third.v`` and ``6_final.v``).
- Each pass's detailed route takes 45 to 55 minutes at eight threads,
  whatever the number of touched nets, because the router prepares the
  whole die; the script's edits should therefore be complete before a
  pass, not spread over several.
- The clock balance of the first two passes (``clock_eco.tcl``) judges
  arrival times alone. It put the two cells that E19a removed. It is
  unchanged.

The picture ``runs/menard_top_final.png`` is drawn from E19's database.

V15: DRC alone on E18
---------------------

``signoff run signoff/menard_top.toml --only drc`` on E18's GDS, beside
E19a, took 7,052 s at eight cores. The deck ran on 1,050 of the die's 5,250
windows. ``gds/wires``, ``gds/cells`` and the deck pass; the one failing rule
is M4.W.3 (an M4 width that is an even multiple of the minimum), with 5,392
markers. Against the partitions' placements and their SRAMs' positions in
the partition's DEF, 4,913 lie over the SRAMs, 181 within their 8.64 um
halos, and 298 in the channels, within 2.3 um east of the east edges of
u_codec2 to u_codec6 at y 70 to 150 um; those 298 have not been read one by
one. V7 on E6 found 6,165 M4.W.3 and 4 M5.S.2 markers; V15 finds no M5.S.2.
E19's own DRC has not run.

Own checks on E19
-----------------

``make check-final-top`` (27 items), ``make check-clamps`` (876 of 876
outputs of each partition through one clamp), ``make check-slvt`` (top
1,466 of 49,119 cells, 2.98%; partition 0.71%) and ``make check-insertion``
pass on E19. Partition 7's registers now arrive 33.5 ps before the top
registers' mean at SS and 11.4 ps before it at FF, against +30.9 ps at FF
on E18; the widest is u_codec0 at -35.8 ps at SS, against the 46.9 ps that
the check allows. ``make sim-scan-top`` was started beside V16 and stopped
by hand after 12 minutes, when the machine's memory ran out (V16's own
process held 26 GB and its VDD solve 16 GB); it has not run on E19, nor
have the power-cycle simulation, flat timing, ``make views-top`` and
``make ir-maps``.

V16: layout, timing and logic checks on E19
-------------------------------------------

``signoff run signoff/menard_top.toml -j 8 --only lock,size,equiv,rtl,
structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,
lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,
rebuilt,levels --out build/signoff_v16`` on E19's database and GDS (the
configuration of 0c18595), alone on the machine apart from the floorplan,
clamp and SLVT checks in its first 20 minutes. Left out: drc (V15 on E18),
bench, coverage and mutants (the RTL is V14's), gatesim (V14 on E18's
netlist) and design.

Passed: lock, rebuilt, size, equiv, structure, rtl, crossings, placement,
power, parasitics and corners. The timing, from ``timing/func/*/sta.tsv``
and the reports:

- setup at SS in func: -0.3 ps at 1 of 11,038 endpoints,
  ``line7_wr_data[130]`` into ``u_codec7``;
- hold at FF in func and in scan_shift: -7.0 ps at 1 of 11,069 endpoints,
  ``line0_wr_issue_valid`` into ``u_codec0``;
- every other corner and mode meets setup and hold;
- electrical: no pin over a limit, so the pending row for it goes.

Grid passes (9 of 9). The ir check solved VDD_MC first: 1.73% against
2%, worst at u_codec0 (0.687910 V), near I1's 1.77% on the floorplan. It
gives one voltage a partition, since the partitions are the rail's only
loads at the top. From 10:12 UTC the run's only process was the
constraint audit at SS (``timing/func/SS/audit.tcl``, one thread); VDD
then solved at 0.38% (10:57 to 11:18), macros passed (7 of 7), and
the scan_shift audit began. The VSS solve, lvs, routing and clocks had not
reported when the session ended; their pending rows keep V7's figures from
E6 (the ir row adds V16's VDD_MC and VDD solves).

``runs/menard_top_ir_vdd.png`` is V16's VDD solve on E19, drawn by
``scripts/ir_map.py build/signoff_v16/ir OUT --scale-mv 14 VDD=0.7`` (full
scale at the 2% limit): the north and south strips, where the top's VDD
cells sit, all under 2.7 mV; the worst pin is a clock buffer of the error
log at x 962.2, y 208.2 um. VDD_MC's solve has one point a partition and
gives no map; VSS was not solved.
