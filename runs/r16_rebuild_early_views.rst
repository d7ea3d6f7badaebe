R16: both levels rebuilt, the top on the partition's clock-tree views
=====================================================================

The build folder was empty on this machine again, so both levels were
built from the committed inputs. At commit 07472be the top's floorplan,
placement, clock tree and routing read views written from the partition's
clock tree (``build/menard_codec/handoff_cts/``, ``make views-codec-cts``)
and run at five threads beside the partition's routing at ten; the top's
final stage reads the views of the final partition. ``make gds-codec`` and
``make route-top`` ran side by side.

The partition
-------------

=================  =====================  =================  ==========================================
stage              setup at SS (ps)       hold at FF (ps)    notes
=================  =====================  =================  ==========================================
placement P25      -1.7                   not run            44.5%, 544 s: P24's figures
clock tree K17     +21.5                  +8.9               638 hold buffers, 209 s at ten threads:
                                                             K16's figures at twelve
global route       +6.4                   +0.9               no overflow
detailed route     -9.2 (3 endpoints)     +5.5               37 router markers, 13 slew pins, 5,630 s
R16                                                          at ten threads (R15: -26.3 ps, 46 markers)
=================  =====================  =================  ==========================================

The three setup misses of R16 run from
``u_read_back.u_syndrome_queue.read_pointer[2]_reg`` into the engines'
``pending`` registers, the path of R14 and R15.

The final stage's first pass (E23a, ``build/menard_codec/logs/6_first.log``)
changed 11 cells (10 slew buffers and one Vt swap) and routed their 22 nets
again. Its route stopped once on a pin without an access point (DRT-1231,
``u_read_back.u_syndrome_queue.entries[2][72]_reg/SE``, scan-enable net
``net2129``), and routed again in a fresh session. That route left 2 markers
at -23.2 ps (9 endpoints); the marker round took 101 nets, left 6 markers,
and the database from before it stands: E23a ends at -23.2 ps setup and
+5.6 ps hold with 2 router markers. The second pass read -23.2 ps from E23a's
extraction, inserted one slew buffer, and reported no setup violation
(RSZ-0098), as E22's second pass did.

Its route of those two nets left one marker; the marker round took 51
nets and kept the timing. E23 ends at +15.0 ps setup
(``u_read_back.u_engine0.forney_phase`` into ``locator[3]``) and +5.6 ps
hold, with no router marker and no slew or capacitance pin, 83,224 cells,
45.5% utilization; both passes took 14,785 s at ten threads, most of it in
the fresh routes and the marker rounds. The slack came from the slew
buffer on the ``read_pointer[2]`` fan-out and its routing, not from a setup
repair. The final partition's abstract equals the one from its clock tree
(``cmp`` in ``final-top``).

Own checks on E23::

  check_floorplan.py --routed   PASS  utilization 45.5% against 46 +-3, keep-outs, nine scan chains
  check_slvt.py                 PASS  384 SLVT of 83,224 cells, 0.46% against 25%
  sim_scan_shift.sh             PASS  all nine chains shifted through (make sim-scan's script)

``runs/menard_codec_final.png`` is drawn from E23's database.

Sign-off V21
------------

``make signoff-codec`` at 774b708 (``signoff run signoff/menard_codec.toml
-j 10 --record``) on E23, with nothing else running::

  SIGNOFF PASS menard_codec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  slack: setup_slack_ns=0.014994 hold_slack_ns=0.005568
  ir: drop/VDD 0.28971 % (at most 0.4); drop/VSS 0.28943 % (at most 0.4)
  drc (3 of 3, 782 s), routing (6 of 6, 1,688 s)

The run took 28 minutes. ``runs/menard_codec_ir_vdd.png`` and
``runs/menard_codec_ir_vss.png`` are drawn from V21's voltage files by
``scripts/ir_map.py --scale-mv 2.8``.

Why the second pass sees no setup miss
--------------------------------------

The final stage calls ``repair_design`` ahead of ``repair_timing``. Copies
of ``flow/common/final.tcl`` that print the worst slack between its steps,
run on E23a (``FINAL_INPUT=6_first``, four threads), give:

==============================================  ===========================
step                                            worst setup at SS (ps)
==============================================  ===========================
E23a's SPEF read, fillers removed,              -23.2 (9 endpoints)
``est::set_parasitics_src placement``
``repair_design`` (one slew buffer)             +15.0 (0)
the SPEF read again for SS and FF               -23.0 (9)
``repair_timing -setup`` after that             finds 12 endpoints, inserts
                                                3 buffers, ends without a
                                                fault
==============================================  ===========================

So ``repair_design`` replaces the extracted parasitics of every net with
placement estimates, on which E23a meets timing, and the stage's
``repair_timing`` then judges placement estimates, not extraction. Run
ahead of ``repair_design`` instead, ``repair_timing -setup`` found the 12
endpoints and then stopped with signal 11 in the global router, in
``getPinGridPositions`` from a buffer move and, with ``-skip_buffering``, in
the router's database callback from a Vt swap; R15's separate session on
E22a stopped the same way. Reading the SPEF again after ``repair_design``
lets ``repair_timing`` repair on extraction without a fault. The stage has
not been changed in this run: a change to ``flow/common/final.tcl`` runs
both levels' final stages again.

The top's stages before its final stage
---------------------------------------

The partition's views from its clock tree give a mean register clock
arrival of 289.0 ps for ``clk`` and 196.4 ps for ``ring_clk`` at SS, and
197.8 ps and 145.6 ps at FF, on placement parasitics.

=================  =====================  =================  ==========================================
stage              setup at SS (ps)       hold at FF (ps)    notes
=================  =====================  =================  ==========================================
placement T32      -35.9 (41 endpoints)   not run            1,169 s at five threads; T31's figures, 63.8%
clock tree T32     -57.2 (-2,516.6)       -48.6 (-18,977)    13,330 hold buffers, 332 clock delay cells,
                                                             415 s (T31 on E22's views: -66.7 ps,
                                                             -38.0 ps, 13,318 hold buffers)
global route       -50.3                  -23.6              no overflow
detailed route     -18.7 (81, -398.1)     -29.2 (1,230)      4 router markers, 1 slew pin, 48,778 cells,
U16                                                          7,824 s for both sessions at five threads
=================  =====================  =================  ==========================================

The setup misses are the line-side read outputs of partition 5 behind its
clamp enable (``g_control[5].u_control.open_north_q[0]``), as in U14 and
U15, and ``line7_wr_issue_valid`` into ``u_codec7``. The worst hold misses
are ``ring_in[0]`` to ``ring_in[3]`` into the ring node's ``access_data``
registers (-29.2 ps) and DFI read inputs into the partitions.

``make gds-top`` then started the top's final stage at d76265c, on E23's
views. On U16's extraction with those views the top reads -54.4 ps setup
(683 endpoints, -13,777.6 ps) and -29.2 ps hold (48 endpoints); the first
pass's clock balance to E23's insertion takes setup to -17.7 ps, and its
ECO changed 217 cells and routed 675 nets again (the first pass on U15,
which did not end, changed 3,802). Routed and extracted, the first pass
read -19.9 ps setup (27 endpoints, -240.3 ps) and +6.9 ps hold before its
marker round; the marker round and the second pass had not ended when this
was written, so the final stage has no result here.

Side by side, the partition's detailed route peaked at 36 GB and the top's
at 10 GB, and the machine's 47 GB then needed up to 19 GB of a swap file.
