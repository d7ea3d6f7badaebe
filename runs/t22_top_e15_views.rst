T22, U7, E16 and V12: the top on E15's views
============================================

T22 is ``make -o final-codec gds-top`` at commit bff8518's top flow on the
views of E15 (``runs/r12_codec_wide_straps.rst``), written once E15's final
stage had ended. ``-o final-codec`` keeps make from running the partition's
final stage again, whose inputs 1b2e273 and bff8518 changed after E15 was
made. The top's final stage E16 is the first run of both changes: it routes
every net whose pins its ECO changed, and it measures the database from
before a marker round so that a round that loses timing gives way to it.
Every stage ran at the Makefile's pinned thread counts.

==================  ====================  ===================  ===============================
stage               setup at SS (ps)      hold at FF (ps)      notes
==================  ====================  ===================  ===============================
placement T22       -0.5 (2 endpoints)    not run              3 slew pins, 29,280 cells, 62.0% of the core
clock tree T22      -14.5 (44)            +7.5                 12,568 hold buffers, 341 clock delay cells
global route        -35.9 (repaired)      +4.9                 no overflow
detailed route U7   -23.5 (48)            -16.2 (820)          6 router markers after 20 iterations, 55 minutes
final E16           +7.0                  +6.4                 3 router markers, no slew pin
==================  ====================  ===================  ===============================

After the tree, the partitions' registers lag the top's on ``clk`` by -32.0
to -50.7 ps at SS and -9.5 to +4.9 ps at FF, and on ``ring_clk`` by -41.4 to
-87.1 ps at SS, u_codec0 and u_codec7 (no tap of their own) the furthest.
The final stage's clock balance put 38 delay cells ahead of early taps,
most of them on the partitions' south taps (two to six cells each, which
the extracted wires left 51.8 to 113.0 ps early). Its ECO then changed 1,936
cells and routed 3,847 nets again, and the route ended at 4 markers::

  final: ECO moved or changed 1936 cells, 3847 nets rerouted
  final: 4 router markers, 112 nets lose their wires (round 1)
  run_final: timing the database from before the marker round
  final: before the marker round, setup 7.0 ps (0.0, 0 endpoints), hold 6.4 ps (0.0, 0 endpoints)
  final: after the marker round, setup 7.0 ps and hold 6.4 ps, before it 7.0 ps and 6.4 ps
  final: setup 7.0 ps (total 0.0, 0 endpoints), hold 6.4 ps (total 0.0, 0 endpoints)

The marker round took the 112 nets around the 4 markers and left 3, with
no change in timing, so its result stands. The three are M3 spacing to VSS
at (1020.42, 222.45), (1092.38, 204.68) and (188.71, 41.60) um; the last is
where U5 and E12 had theirs. The stage took 86 minutes, of which the round
and its measure took about 40. The worst setup path is ``core_rst_n_reg`` to
the error log's counters (+7.0 ps), and the worst hold paths are input
ports straight into u_codec4 (+6.4 ps). These figures come from the stage's
own extraction and repair, not from sign-off.

The project's own checks on E16 (``make -o final-codec`` with each check's
target):

- ``check_top_floorplan.py --routed``: pass (one row, 9.96 um channels,
  the reserved M6 bands free, 7,008 clamps within 18.7 um of their pins,
  scan enable and chain hops).
- ``check_clamps.py``: pass.
- ``check_slvt.py`` on E15 and E16: pass, 0.50% of the partition's cells
  and 1.39% of the top's.
- ``check_clock_insertion.sh``: pass at SS and FF on all eight partitions,
  u_codec0 the closest at SS (-46.6 ps against 46.9 ps). On E12 u_codec6
  and u_codec7 had missed by 2.0 and 0.8 ps.
- The top's scan shift simulation was stopped while Verilator compiled the
  flat netlist, to give the machine to the top's sign-off, and runs after it.

V12: the top's sign-off on E16
------------------------------

V12 is ``make -o final-codec signoff-top`` (``signoff run`` with
``--record``) on E16 at commit bff8518's configuration. It was still running
after 90 minutes, in its layout checks, when this was written. Its results
so far:

- pass: lock, size, equiv, design, structure, rtl, bench (16 of 16),
  gatesim (24 of 24), coverage, crossings, placement, mutants, grid,
  lvs (the top's metal traced to the partitions' pins, with
  ``menard_codec`` not checked inside, so E15's open net is not seen here)
  and macros, power, parasitics and corners.
- slack and electrical: every timing and slew item passes, setup and hold
  in both modes at every corner with the partitions timed by their Liberty
  views, and the checks fail only because their pending rows (from V7 on
  E6) have nothing left under them. Those rows leave the pending list.
- fail: rebuilt. The committed ``signoff/menard_top.bumps.toml`` was older
  than the bump feed points that the floorplan now writes (727cacd feeds
  each bump on all of its net's straps under the pad), so V12's IR check
  reads the older, sparser feed points. 1d69905 commits the current file.

IR, DRC, clocks and routing had not reported.
