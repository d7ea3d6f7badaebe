P20, K12, R11 and E13: the partition on the one-register engine
===============================================================

The partition is laid out again from 9d55a40's RTL, in which each engine
keeps one register for ``chunk_select[0]`` and ``omega_upper_step`` and one
for ``chunk_select[1]`` and ``omega_lower_step`` (V9's rtl check,
``runs/v9_codec_signoff.rst``), with 1682a02's clock tree stage, which moves
a register that the tree builder leaves on an upper tree net to the nearest
leaf. Synthesis gives 71,266 cells, 164 more than ffc36e0's 71,102: the
merged pairs were one flop each before too, so the difference is ABC's
mapping of the changed logic.

=================  ====================  =================  =========================================
stage              setup at SS (ps)      hold at FF (ps)    notes
=================  ====================  =================  =========================================
placement P20      -2.1 (5 endpoints)    not run            48.2% utilization, no slew violation
clock tree K12     +17.5                 +9.0               685 hold buffers, no register moved
global route       -13.4                 +6.9               no overflow
detailed route     -10.7 (22)            +5.6               52 slew pins, 4 router markers
=================  ====================  =================  =========================================

K12 left no register on an upper tree net, so the clock tree stage's move
did not act; its first version, which took a leaf with a dummy load for an
upper net, moved 38 and was corrected before K12. Detailed routing R11 took
85 minutes at eight threads and 35.4 GB, and its violations fell
39,619, 10,714, 9,711, 821, 312, then 210 to 4 over sixteen iterations, much
as R10's. The four markers are M3 spacing to VDD and VSS beside the first
read SRAM's data pins (``rdata_read1``) at x 61.9 to 62.2 um, y 68.1 to
69.9 um, the place where E9 and R9 had theirs. The worst setup path is
``line_rd_data[345]_reg`` to its output port (-10.7 ps), then engine 1's
``chunk_select`` from the syndrome queue's read pointer (-7.6 ps).

E13: the final stage
--------------------

E13 is the final stage straight from R11 (``FINAL_INPUT=5_route``,
``FINAL_ECO_ROUTE=touched``, de56a43). Its ECO resized or added 27 cells for
the 52 slew pins and the setup misses and rerouted their 57 nets. The
router stopped on a pin without an access point (DRT-1231, on an untouched
net), so the stage wrote its retry database and routed again in a fresh
session, as E11 did; the twenty iterations of that route ended at two
markers::

  final: ECO moved or changed 27 cells, 57 nets rerouted
  final: net2028 loses its wire after DRT-1231
  final: routing again in a fresh session
  final: setup 1.4 ps (total 0.0, 0 endpoints), hold 5.6 ps (total 0.0, 0 endpoints)

The two markers are M3 spacing between ``rdata_read1[220]`` and VDD at
(62.20, 68.85) um and between ``net11815`` and VSS at (61.91, 69.66) um, two
of R11's four. The final floorplan check (``make check-final-codec``)
passes all but utilization, 49.4% against 46% and its 3 points (E11:
49.1%).

V10: sign-off on E13
--------------------

V10 is ``make signoff-codec`` on E13, both at de56a43's flow (21 minutes)::

  SIGNOFF FAIL menard_codec (not signed off): 23 passed; failed: rtl, routing, ir, slack, clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl, slack and clocks fail only on their pending rows, which nothing fails
under any more: the rtl check passes on the laid-out partition (one of
35,306 compare points rests on random cycles), setup passes at +1.4 ps and
hold at +5.6 ps in both modes at every corner, and no clock pin is over
60 ps at TT. Those rows are removed. Two checks fail on the layout::

  fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: VDD and rdata_read1[220] at 62.200 68.850 um,
       VSS and net11815 at 61.913 69.660 um
  fail drop/VDD: 0.40671 % (at most 0.4), 2.85 mV at clkbuf_6_6__f_clk (76.356, 54.81)
  fail drop/VSS: 0.45529 % (at most 0.4), 3.19 mV at clkbuf_6_6__f_clk (76.356, 54.54)

The routing markers are E13's. The drop maps (drawn from V10 by
``scripts/ir_map.py``, the partition's half of ``make ir-maps``:
``runs/menard_codec_ir_vdd.png`` and ``runs/menard_codec_ir_vss.png``) show
the drop in horizontal stripes over the four reserved M6 bands (y 13.1 to
26.3, 52.5 to 65.7, 92.0 to 105.1 and 131.4 to 144.6 um), where the rows
are fed along M5 only, and worst in the west half of the second band, over
the read front. The worst node is 2.0 um inside that band's lower edge, at a
tree buffer; V8 on E9 had 0.406% on VSS at the same buffer. Everything else
passes: LVS (the connectivity trace), DRC on 84 of 416 windows,
equivalence, gate-level simulation, electrical rules, crossings, power
(58.1 mW), and mutants with survivors 7 and 24.

Averaged over 5 um strips of the die's height, V10's VSS node drop is 0.9
to 1.1 mV in the strips of the first two bands (y 15 to 25 and 55 to
65 um), 0.4 to 0.6 mV in the other two, and 0.15 to 0.4 mV between the
bands, against the limit of 2.8 mV at the worst node. The bands carry the
top's east-west buses on M6 and must stay free of the partition's shapes,
so the fix to try next is more supply below M6 in the bands alone (M5
straps at a finer pitch inside them), since R6's finer M5 pitch over the
whole partition had stalled detailed routing. It has not been tried.
