R15 and E22: the partition rebuilt from an empty build folder
=============================================================

The build folder of the earlier runs was not on this machine, so ``make
gds-top`` started from an empty one at commit 86194ea, which changes no
input of the partition's stages since c759af0 (P23 to E20). The partition's
stages ran at the Makefile's thread counts: six for placement, twelve from
the clock tree on, with the rest of the machine idle.

=================  =====================  =================  ==========================================
stage              setup at SS (ps)       hold at FF (ps)    notes
=================  =====================  =================  ==========================================
synthesis          -                      -                  70,922 cells with the 4 SRAMs, under a minute
placement P24      -1.7                   not run            44.5%, 803 s: P23's figures
clock tree K16     +21.5                  +8.9               638 hold buffers, 258 s: K15's figures
global route       -                      -                  no overflow; M3 at 60.54%, M5 at 46.22%
                                                             (R14: 60.7% and 46.0%)
detailed route     -26.3 (8 endpoints)    -1.2 (2)           46 router markers, 17 slew pins, 6,059 s
R15                                                          (R14: -37.7 ps, 28 markers, 14 slew pins)
final, first pass  -46.8 (18)             +1.4               no marker; 11 cells, 22 nets rerouted
E22a
final E22          +11.9                  +1.5               no marker, no slew or capacitance pin,
                                                             83,229 cells, 45.5% utilization
=================  =====================  =================  ==========================================

So placement and the clock tree gave P23's and K15's figures, and routing
did not give R14's database. E20's databases were not kept, so where the
two part was not found. The Makefile's claim that a rerun at a fixed thread
count gives the same database holds here only up to the clock tree.

The final stage's first pass (``build/menard_codec/logs/6_first.log``)
changed 11 cells and routed their 22 nets again. Its route stopped on pins
without an access point (DRT-1231) three times, on
``u_read_back.line_data[105]_reg/SE``,
``u_read_back.u_syndrome_queue.entries[3][11]_reg/SE`` and twice on
``st4_data[252]_reg/SE``; each time the stage removed the net's wire and
routed again in a fresh session, as ``scripts/run_final.sh`` does, four times
in all (its limit). One marker round then cleared the last marker (46 nets
routed again) and kept the timing of the database before it: -46.8 ps at 18
endpoints, all from ``u_read_back.u_syndrome_queue.read_pointer[2]_reg``
into the engines' ``pending`` registers, the path of R14::

     5   26.3  336.8  194.0  509.8 ^ u_read_back.u_syndrome_queue.read_pointer[2]_reg/QN (SDFHx1_ASAP7_75t_L)
    13   12.6  182.1  101.7  611.5 v _092533_/Y (INVx1_ASAP7_75t_SL)
    29   31.6   77.0   82.8  694.3 v place11760/Y (BUFx5_ASAP7_75t_L)
    59   55.8   51.7   73.2  767.5 v place11748/Y (BUFx10_ASAP7_75t_L)
    23   21.5  110.9  172.2  939.7 v place11747/Y (BUFx2_ASAP7_75t_L)
                             -46.8   slack (VIOLATED)

The second pass (``6_final.log``) inserted one buffer for slew and routed
its two nets, stopped once more on ``st4_data[252]_reg/SE``, and routed
again in a fresh session. Extracted, it ends at +11.9 ps setup
(``u_engine0.forney_phase`` into ``auxiliary[15]``) and +1.5 ps hold, with
no router marker and no slew or capacitance pin. Both passes took three
hours, against E20's 55 minutes, most of it in the four fresh routes.
The second pass's repair_timing reported no setup violation (RSZ-0098),
though its extracted timing read -46.8 ps, so the slack came from the slew
buffer and the second route, not from a setup repair. Why the repair saw
no miss was not found: in a separate session on E22a with the same
parasitics, repair_timing found the 24 endpoints and then stopped with
signal 11 in the global router's callback, with no router state loaded.

Own checks on E22
-----------------

::

  check_floorplan.py --routed   PASS  utilization 45.5% against 46 +-3, keep-outs, nine scan chains
  check_slvt.py                 PASS  386 SLVT of 83,229 cells, 0.46% against 25%
  sim_scan_shift.sh             PASS  all nine chains shifted through (scripts/sim_scan_shift.sh on 6_final.odb)

SRAM pins and M4.W.3
--------------------

``scripts/probe_sram_pins_m4.py`` applies M4.W.3's selection to a GDS as
streamed and again with the M4 rectangles of ``fakeram7_64x256``'s LEF pins
drawn into the SRAM's empty cell. On E22's GDS::

  $PYTHON_EXE scripts/probe_sram_pins_m4.py build/menard_codec/6_final.gds
  probe: build/menard_codec/6_final.gds, top cell menard_codec, 1 menard_codec instances, 4 SRAM instances, 643 M4 pin rectangles drawn into 1 SRAM cells
  M4.W.3 edges as streamed: 6344
  M4.W.3 edges with the SRAMs' M4 pins: 0

So every M4.W.3 edge in the partition's GDS is a macro-grid via pad on an
SRAM pin, and none is left once the pins are drawn, as D1 found on E9. The
partition's own drc takes the SRAM as its LEF pins and passes; the top's drc
reads the partition's GDS, where the SRAM cell is empty. The probe is to be
run on the top's GDS once the top is laid out on E22.

V20: sign-off of E22
--------------------

``signoff run signoff/menard_codec.toml -j 3 --record`` at commit dafd90b,
beside the top's placement, clock tree and global route (the Makefile's
``make signoff-codec`` runs the same at twelve jobs)::

  PASS  lock, size, structure, design, equiv, crossings, placement, lvs (7 of 7), coverage, power,
        bench (14 of 14), grid, electrical (13 of 13), parasitics, slack (36 of 36), corners (11 of 11),
        macros, rtl, ir, routing (6 of 6, 2,043 s), gatesim (20 of 20), exceptions, clocks (16 of 16),
        constrained, sdc, drc (3 of 3, 3,153 s), mutants, goals
  SIGNOFF PASS menard_codec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +11.9 ps at SS and hold +1.5 ps at FF. Static IR 0.289% on VDD (2.02
mV at ``clkbuf_leaf_496_clk``, 107.9, 19.7 um) and 0.291% on VSS (2.03 mV,
106.2, 137.7 um) against 0.4%. The IR maps in ``runs/`` are drawn from V20's
voltage files by ``scripts/ir_map.py`` (``--scale-mv 2.8 VDD=0.7 VSS=0``),
and ``menard_codec_final.png`` from E22's database by
``flow/common/picture.py``. The run took 54 minutes.
