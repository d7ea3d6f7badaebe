V3: the top's whole sign-off run
================================

V3 is ``signoff run signoff/menard_top.toml -j 8 --record`` on E3's database
and GDS (``runs/p10_top_rerun.rst``), with E1's partition views and GDS, at
commit ed56d7b. It is the top's first run to a verdict::

  PASS  lock, rebuilt, size, structure, design, bench (16 of 16), gatesim (24 of 24),
        crossings (9 of 9), coverage, mutants, placement, power, parasitics, corners,
        macros, lvs (7 of 7)
  N/A   frozen, antenna
  FAIL  equiv, rtl, grid, electrical, slack, drc
  ERROR ir

V2's three faults are gone. The logic checks read the netlist, the
gate-level runs on both netlists pass now that the partition's checks wait
for the first reset (5d1f3a5), and LVS finds the mirrored partitions in their
places (399b9cc).

Failures
--------

``equiv`` and ``rtl`` fail on the 63 scan inputs of partitions 1 to 7::

  fail macros: 62 of 7296 macro inputs differ from the synthesised netlist: u_codec7/scan_in[0], ...

The top's scan stitching puts its own flops in the hops between partitions,
so in layout a partition's ``scan_in`` is a top register, where the RTL has
the previous partition's ``scan_out``. A partition reads ``scan_in`` only
while its scan enable is high, which the comparison holds low. With
``"u_codec*/scan_in" = 0`` added to the ``[[inserted]]`` hold, ``equiv``
passes on E3 (6 of 6, run alone). ``rtl`` also fails on 11 registers that
synthesis merged or renamed (run X1, ``runs/x1_top_rtl_check.rst``), where a
lockstep simulation found the netlist equal to the RTL after reset.

``grid`` and ``ir`` fail on the clock tree's supplies::

  fail pins: 1628 supply pins are on no net of their kind (global_connect ties cells that were added late)
  error run: the current of clk_tap_u_codec016455, ... and 811 more cannot be counted

The tree stage keeps its 814 cells dont_touch, and ``global_connect`` passes
over dont_touch cells. The final stage now connects them (ed56d7b).

``slack`` and ``electrical`` fail in the south strip, as E3 showed::

  fail setup/func/SS: -0.30082 ns, open_north_q[0] to open_south_q[1]/SI of g_control[2]; 211 of 11014 endpoints miss
  fail output_setup/func/SS: -0.17555 ns, south_gate_n[1] of g_control[2] to dfi2_wrdata[149]; 321 of 6780 endpoints miss
  fail pulse_width/func/SS: -0.71404 ns at g_control[2].u_control.u_south_reset_sync.stage1_reg/CLK; 20 endpoints
  fail hold/func/FF: -0.032977 ns, clamp_open to open_south_q[1] of g_control[2]; 3 endpoints
  fail slew/func/SS: 65 pins over; worst g_control[2].u_control.u_south_reset_sync.stage1_reg/CLK 1.084 ns

Every one of them is a south-strip register clocked through a leaf that
crosses the partition row. The trial on branch south-tap (T15) takes those
registers to a tap of their own.

``drc`` fails one rule that stock blocks do not break::

  fail rule/V6.S.1-2-3: 136607 of 'Min. spacing between V6 : 45nm' at (1043.07, 228.15) ...

The markers lie in the top grid's via stacks from the M2 rails to the M7
straps, which ``flow/menard_top/pdn.tcl`` connects without a cut pitch. The
partition grid's M6 to M7 connection already has ``-cut_pitch 0.078``, and
the top's stack needs the same.

E4, V4 and the own checks
-------------------------

E4 is E3's database with the final stage's new supply step (ed56d7b) applied
by a script of the same lines, which connected the 814 tree cells and left no
supply pin open. Its netlist is byte for byte E3's. The stage itself has not
been run again to confirm that it gives the same database. V4 ran
``--only grid,equiv,lvs`` on E4 with the new ``[[inserted]]`` hold::

  PASS  equiv        6 of 6 items passed, 108 s
  PASS  grid         9 of 9 items passed, 1328 s
  PASS  lvs          7 of 7 items passed, 1631 s

The equiv and grid rows have left ``signoff/pending``. The project's own checks on E4 (O3)::

  check-final-top   PASS (supplies of every cell on their rail)
  check-clamps      PASS  7008 of 7008 clamped outputs, 0 cells between partition outputs and clamps
  check-slvt        PASS  menard_top 4.19%, menard_codec 4.96%
  check-insertion   FAIL  partitions 50.5 to 107.6 ps early at SS, against 46.9 ps
  sim-power         PASS  on E3's netlist, which is E4's
  sim-scan-top      PASS  all nine chains shifted through the eight partitions, non-inverting

F2 timed the top flat with its eight partitions on V3's netlists and
extracted parasitics, in both modes at SS and FF (about 12 minutes and 10.5 GB
a session). The first attempt stopped after func at SS on OpenSTA's warning
1010 about clk and ring_clk, which the script now accepts, and lost its FF
session to the out-of-memory killer beside V4. The second run finished::

  setup worst_slack_ps -300.8   (3,344 endpoints)
  hold worst_slack_ps -47.2     (1,682 endpoints)
  -47.2  line5_wr_issue_slot[5] to u_codec5/u_write_path.issue_slot[5]_reg/D
  -46.3  dfi2_rddata[26] to u_codec2/u_read_front.st1_data[26]_reg/D

Setup agrees with V3. The hold misses are input ports straight into the
partitions, seen only flat: the partitions' registers lead the top's clock
by 50 to 108 ps at SS, and the ports' budgets count from the top registers'
mean. The worst boundary path out of a partition has 3.7 ps of setup slack.

V3's ``menard_top_final.png`` was drawn from E3's database by
``flow/common/picture.py`` (the file now holds E12's, ``runs/t20_top_e11_views.rst``): the control copies and clamps in the strips above
and below the partition row, and the dense cluster at the middle of the north
strip, where the sequencer stands.
