V5: the partition's sign-off on E5
==================================

V5 is ``make signoff-codec`` (``signoff run signoff/menard_codec.toml -j 8``,
without ``--record``) on E5's database and GDS at commit 816eaa8
(``runs/r7_codec_rebuild.rst``). It took 23 minutes::

  SIGNOFF FAIL menard_codec (not signed off): 23 passed; failed: routing, lvs, record;
  open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=====================  ===========================  ===========================
check                  V1 (E1, 13e78e9)             V5 (E5, 816eaa8)
=====================  ===========================  ===========================
setup at SS            -105.7 ps, 253 endpoints     -74.8 ps, 190 endpoints
hold                   +2.6 ps                      +5.2 ps
slew over 320 ps       1,216 pins                   11 pins (worst 352.8 ps)
capacitance            37 pins                      0
static IR, VDD / VSS   0.92% / 0.96%                0.444% / 0.449%
routing                pass                         fail, router markers
LVS (trace)            pass                         fail, 2 shorts
DRC                    pass                         pass
=====================  ===========================  ===========================

The IR drop lands where study C2 estimated this grid (0.42% and 0.45%), now
worst at ``clkbuf_6_8__f_clk`` (97.5, 18.6) um rather than under a band.
The 29 markers of E5's full detailed route fail the routing check, and two of
its shorts are the connectivity trace's two shorts, both at the read buffer's
data beside the first read SRAM (``rdata_read1[177]`` and ``[194]`` to
``[196]``, near x = 44 to 57 um, y = 66 to 68 um). DRC passes, since the
deck does not see those shapes as its own rule errors. The record check fails
because this run did not update ``runs/signoff.csv``, whose figures are
still V1's (cell area 12,385 against 11,656 um2, setup and wire length).
``levels`` is not applicable now that the RTL and the report agree.

The other checks pass: bench (14 of 14), coverage, mutants, gate-level
simulation (20 of 20), equivalence, rtl, structure, crossings, grid, power
(58.1 mW), corners, parasitics, clocks, constraints and DRC. On E5 the project's scan shift simulation passes through all nine chains
(``make sim-scan``), and the final floorplan check fails on utilization
(``FAIL  utilization 49.6% against 46% +-3``, ``make check-final-codec``).
The SLVT check needs the top's final database and was not run. The IR maps in ``runs/``
are drawn from this run's ir folder by ``scripts/ir_map.py``, as ``make
ir-maps`` does for the partition.

V6: the same database with its figures recorded
------------------------------------------------

V6 is ``signoff run signoff/menard_codec.toml -j 6 --record`` on E5 again, at
commit 029e585, whose flow changes touch only the top. Every figure and
verdict is V5's, and the run wrote E5's figures to ``runs/signoff.csv``
(cell area 12,385 um2, setup -74.8 ps, hold +5.2 ps, 58.1 mW, 1.18 m of
wire). Its record check then failed only on the pending row that V5 had
left for it::

  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row menard_codec:record: remove the row
  SIGNOFF FAIL menard_codec (not signed off): 23 passed; failed: record; open: routing, ir, lvs, slack, electrical

The row is gone (a8be404), so every remaining failure of E5 is on the
pending list. The IR drop has one hot spot: of 650,602 VDD nodes only five
exceed 0.4%, all on one M1 rail under ``clkbuf_6_8__f_clk``, a BUFx24 of the
tree's upper levels in the middle of a reserved band, where the rows are fed
along the M5 straps from M6 straps 6.6 um away. The next worst spot reads
0.371%, also under a tree buffer in a band.
