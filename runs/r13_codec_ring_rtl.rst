P22, K14, R13 and E17: the partition on d5d8e68's RTL
=====================================================

The partition is laid out again from synthesis, on d5d8e68's RTL (the ring
node's command acknowledge kept through a core reset, d8d038f, and the read
front's codeword numbering from `dfi_rddata_valid` alone), with f6356b8's
floorplan and 0.408 um straps and with 1b2e273's and bff8518's final stage.
All stages up to E17's first pass ran with ``make gds-codec`` on an empty
build folder, at the Makefile's pinned thread counts.

=================  =====================  =================  =========================================
stage              setup at SS (ps)       hold at FF (ps)    notes
=================  =====================  =================  =========================================
synthesis          -                      -                  71,246 cells (71,266 in P21), 83 s
placement P22      -13.5 (8 endpoints)    not run            48.0% utilization, 62 slew pins, 14 minutes
clock tree K14     +20.4                  +9.3               720 hold buffers, 5 minutes
global route       -28.4                  +2.8               no overflow
detailed route     -38.3 (163)            +1.5               94 slew pins, 26 router markers,
R13                                                          114 minutes, 35.2 GB
E17, first pass    -386.7 (205)           +1.4               ECO of 139 cells and 352 nets, no
                                                             router marker, 89 slew pins
=================  =====================  =================  =========================================

R13's violations fell 41,254, 12,348, 10,791, 1,814, 901, 591 and then more
slowly to 26 at the thirteenth iteration, where they stayed. 17 are M3
spacing, 6 shorts and 3 end-of-line keep-outs, and all lie between the
second and the third reserved M6 band (y 67 to 81 um), from x 46 to 143 um,
the region where R12's 46 and E15's 3 lay.

E17's first pass
----------------

The final stage's ECO resized or added 139 cells for the 163 setup misses
and 94 slew pins, and routed the 352 nets whose pins it changed. The router
stopped twice on a pin without an access point (DRT-1231 on ``net2384``,
then ``_009165_``), and the stage routed again in a fresh session each time.
The last route fell from 6,157 violations to none in about 80 minutes::

  final: routed setup -38.3 ps (-1816.4, 163 endpoints), hold 1.5 ps (0.0, 0 endpoints)
  final: ECO moved or changed 139 cells, 352 nets rerouted
  final: setup -386.7 ps (total -31725.0, 205 endpoints), hold 1.4 ps (total 0.0, 0 endpoints)

The 205 misses share one net. The ECO sized up five of the 15 buffers on
``net22212``, the output of the BUFx16f ``wire22223`` in the fan-out of
``u_read_back.u_syndrome_queue.read_pointer[2]``, and cloned a sixteenth onto
it. The net spans x 81 to 172 um and y 65 to 83 um, the congested region
above, and its route grew from 158 um in R13 (M1 to M5) to 519 um in E17
(M1 to M6). At its far load, ``place11308/A`` at x 171.5 um, the slew is
1,054 ps and the wire adds 350.8 ps::

       109.5   21.1   45.7  476.0 v wire22223/Y (BUFx16f_ASAP7_75t_R)
             1054.4  350.8  826.8 v place11308/A (BUFx12f_ASAP7_75t_SL)

The ECO judges the nets that it changes on placement estimates, which know
nothing of the detour, so its result is measured only after the route.

E17's second pass
-----------------

The final stage was then run again on the first pass's extracted database,
outside ``make`` (``FINAL_INPUT=6_first FINAL_OUTPUT=6_final
FINAL_ECO_ROUTE=touched scripts/run_final.sh``, after the first pass's files
were copied to ``6_first.*``), which is what b470ad9's Makefile now runs
after the first pass. The ECO changed 48 cells and routed 133 nets, and the
route fell from 2,561 violations to none in 57 minutes::

  routed: setup -386.7 ps (total -31725.0, 205 endpoints), hold 1.4 ps (total 0.0, 0 endpoints)
  ECO: 48 cells changed or moved, 133 nets rerouted
  final: setup -90.6 ps (total -2515.2, 39 endpoints), hold 1.5 ps (total 0.0, 0 endpoints)
  slew and capacitance violations  25 0

The 39 misses still start at ``read_pointer[2]``, now through two BUFx16f
wire buffers (``wire22223`` and ``wire23062``) and a BUFx2 with 18 loads
(114 ps of slew), into engine 0's count and fail registers. Both passes
routed without markers, so the 26 markers of R13 did not survive the ECO
routes. The second pass recovered 296 ps of the first's loss and left
52 ps more than R13 had.

=================  =====================  =================  ================
database           setup at SS (ps)       hold at FF (ps)    slew pins at SS
=================  =====================  =================  ================
R13                -38.3 (163)            +1.5               94
E17, first pass    -386.7 (205)           +1.4               89
E17, second pass   -90.6 (39)             +1.5               25
=================  =====================  =================  ================

The wire lengths of R13 and both passes were compared net by net
(``odb``, every signal net). 23 nets grew to more than twice their R13
length and by more than 30 um in the first pass, ``net22212`` the most
(158 to 519 um), then ``net11272`` (115 to 275 um, 26 pins) and a score of
three-pin nets from about 30 to 120 um. The second pass, which changed
their cells again, brought most of them back (``net22212`` to 101 um,
``net11272`` to 13 um). The total wire hardly moves (1,213,249 um in R13,
1,218,554 and 1,218,025 um after the passes), so the loss comes from a few
detours of the nets that the ECO touched, which its placement estimates
cannot foresee, and not from congestion everywhere.

Not run: a third pass.

V13
---

V13 is ``make signoff-codec`` on E17 (the second pass), at b470ad9's
configuration, the whole ``signoff run``:

======================  ==================================  ==================================
check                   V11 on E15                          V13 on E17
======================  ==================================  ==================================
ir, VDD                 0.318% (pass)                       0.278% at clkbuf_leaf_518_clk (pass)
ir, VSS                 0.325% (pass)                       0.328% at clkbuf_6_6__f_clk (pass)
lvs, parasitics         fail, net10553 open                 pass
slack                   -78.1 ps setup (5), +3.8 ps hold    -90.6 ps setup (39), hold met
electrical              20 slew pins at SS, 4 at TT         25 at SS, 5 at TT, 1 at FF
drc, rtl, equiv,        pass                                pass
gatesim, clocks,
crossings, mutants
======================  ==================================  ==================================

The routing check, the connectivity trace that stands in for LVS and the
parasitics check pass (their pending rows are removed),
so the final stage's open net of E15 does not recur under 1b2e273's
rerouting of every net whose pins changed. Gate-level simulation runs the
partition bench with M8's new ``resets`` checks on the final netlist. The IR
maps in ``runs/`` are drawn from V13's voltage files by ``scripts/ir_map.py``.

Own checks on E17
-----------------

``make check-final-codec`` passes every item but utilization (49.2% against
46% and its 3 points). ``make sim-scan`` shifts through all nine chains
(``sim_scan_shift: PASS``, 404 to 1,340 flops a chain).
