T20, U5 and E12: the top on E11's views
=======================================

T20 is ``make gds-top`` at commit 9d55a40's top flow (the top's layout
stages at eight threads) on the views of E11, the partition routed from
ffc36e0's RTL and finished by the touched-nets ECO
(``runs/r10_codec_nordff.rst``). It ran through the floorplan, placement,
the clock tree and routing (U5), and its final stage stopped at the start of
the ECO (E12's first attempt, below).

==================  ====================  ===================  ===============================
stage               setup at SS (ps)      hold at FF (ps)      notes
==================  ====================  ===================  ===============================
placement           -0.5 (1 endpoint)     not run              3 slew pins, 54,440 cells after the tree
clock tree          -15.1 (44)            +8.0                 10,361 hold buffers, 331 clock delay cells
global route        -42.4 (repaired)      +6.4                 no overflow (CUGR)
detailed route U5   -28.9 (35)            -16.1 (773)          4 router markers after 20 iterations, 46 minutes
==================  ====================  ===================  ===============================

The tree keeps the partitions ahead of the top's registers on ``clk`` by
40.3 to 58.3 ps at SS and 1.0 to 9.8 ps at FF (``cts: clk u_codecN
registers ... lag``), as in T19. On ``ring_clk``, u_codec0 and u_codec7
still have no tap of their own and lead by 94.9 and 82.8 ps at SS. The
routed top misses setup on ``core_rst_n_reg`` to the error log's counters
(-28.9 ps) and hold at 773 endpoints, the worst a south-strip clock gate's
scan input (-16.1 ps) and then input ports straight into u_codec4
(-13.1 ps). Detailed routing fell from 8,718 violations to 4 in twenty
iterations, at 24 GB, and left four M3 spacing markers to VSS, three at
x 1,013 to 1,024 um and one at (189.0, 41.6) um.

E12's first attempt stopped on the first delay cell of the clock balance
with EST-0104 (inconsistent parasitics state): the top's SDC, read once
before the SPEF, estimated every wire from placement, and removing the
fillers then left their supplies invalid. A trial to the end of the balance
with the fixes of de56a43 puts 39 delay cells: 31 ahead of the south taps
on ``clk`` of all eight partitions, which the extracted wires leave 54.7 to
101.0 ps early (two to six cells each), one ahead of u_codec0's north tap,
one ahead of each of the clock gates of u_codec0 and u_codec1, one ahead of
u_codec2's ``ring_clk`` tap, and three and one ahead of the ``ring_clk``
feeds of u_codec0 and u_codec2 (54.2 and 15.7 ps ahead of the partitions'
mean).

E12: the final stage on E11's views
-----------------------------------

E12 is the final stage with those fixes on U5, run by hand with
``HANDOFF_DIR`` on a copy of E11's views (``scripts/run_final.sh`` with the
top's settings, de56a43), since the partition build folder by then held
E13. ``make gds-top`` would instead lay the top out again on E13's views.
The clock balance put its 39 delay cells, and the ECO then repaired setup
and hold on the extracted wires and routed the nets that it touched::

  final: after the clock balance, setup -28.9 ps, hold -13.1 ps
  final: ECO moved or changed 1963 cells, 3900 nets rerouted
  final: setup 3.0 ps (total 0.0, 0 endpoints), hold 5.9 ps (total 0.0, 0 endpoints)

The stage took 44 minutes at up to 24 GB, and the ECO route left one
marker, U5's M3 spacing to VSS at (189.0, 41.6) um. The stage's setup and
hold come from its own extraction and repair, not from sign-off. The GDS
(``flow/common/gds.py`` with E11's LEF and GDS) was written, with the SRAMs
empty since the kit has no layout for them. ``runs/menard_top_final.png``
is drawn from E12.

The project's own checks on E12, run by hand on E12 and E11's copies:

- ``check_top_floorplan.py --routed``: pass (one row, mirrored copies on
  track, 9.96 um channels, the reserved M6 bands free, 7,008 clamps within
  18.7 um of their pins, scan enable and chain hops).
- ``check_clamps.py``: pass.
- ``check_slvt.py`` on E13 and E12: pass, 0.52% of the partition's cells and
  1.21% of the top's.
- ``check_clock_insertion.sh`` with E11's views: fails at SS on two
  partitions, u_codec6 and u_codec7, whose registers lead the top's mean by
  48.9 and 47.7 ps against 46.9 ps; the other six pass at SS (9.9 to
  44.9 ps) and all eight at FF (within 39.8 ps). On E6 the partitions led
  by 61 to 132 ps.
- ``sim_power_cycle.sh`` on E12's netlist with E11's partition netlist:
  pass, VDD_MC dropped mid-traffic with the partitions' 17 outputs forced
  unknown and restored, every check of the run passing.
- The top's scan shift simulation was not run: it reads the partition's
  chain list beside its database, and E11's list was replaced by E13's.

A sign-off run of the checks ir, slack, clocks, electrical and routing on
E12 (``signoff run signoff/menard_top.toml --only ...`` with its own
``--out``, the partition's files then being E13's) was stopped by the
kernel's out-of-memory killer after 50 minutes, at 34.8 GB, when the top's
next routing stage started beside it; it reported no check. The top's
sign-off needs the machine to itself.

T21 and U6: the top on E13's views
----------------------------------

T21 is ``make gds-top`` with de56a43's top flow on E13's views, started once E12's own
checks had run. Its tree puts 11,128 hold buffers and 338 clock delay cells,
and leaves the partitions' registers lagging the top's on ``clk`` by -32.0
to -49.2 ps at SS, and on ``ring_clk`` by -37.6 to -51.5 ps, with u_codec0
and u_codec7 (no tap of their own) at -93.3 and -81.7 ps. After the tree,
setup misses by 17.2 ps at 47 endpoints and hold passes (+8.4 ps). Routing
U6 (69 minutes in all) ends with no global-route overflow, +20.4 ps setup,
-16.2 ps hold at 23 endpoints and 10 router markers after twenty
iterations. Its final stage was running when this was written.
