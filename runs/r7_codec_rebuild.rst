R7: the partition rebuilt with the closure study's flow changes
===============================================================

The partition was rebuilt from synthesis with three flow changes from study
C2 (``runs/c1_codec_closure_study.rst``) and one RTL change, all in commit
1772a49:

- wire capacitance of every estimate fitted to V1's extraction
  (``signal_layer_capacitance`` and ``signal_wire_rc`` in the partition's
  setup, applied by ``kit_wire_rc``), with the clock left on the platform's
  values
- M6 straps at an eighth of the reserved bands' period, 0.464 um outside each
  band, and M5 straps 0.216 um wide with two-cut stacks to M2
- the final stage's ECO on a global route of every net, followed by a fresh
  global route and a full detailed route
- the partition's status mirror skipping its first copy after a ring reset
  (X1), with new power-up and ring-reset reads in the partition bench

Every stage ran at the Makefile's thread counts (six for placement, eight
after it), so ``make`` gives the same databases.

The first grid
--------------

P14, K7 and R6 ran with the M5 straps at 2.7 um, as in C3. Placement ended at
-90.5 ps and the clock tree at -78.0 ps, both in engine 0. Detailed routing of
R6 did not converge like R5::

  iteration   0        1        2        3
  R5          36,333   7,950    6,616    483
  R6          61,463   26,157   25,521   13,830 at 90%, stopped

After its third iteration 7,482 of the 25,521 violations were M3 spacing,
3,906 M3 and 2,514 M2 end-of-line keep-outs and 2,531 M3 shorts. At 2.7 um
the M2 to M5 stacks number 34,131 against V1's 19,598, and each puts a pad on
M3 beside the cells' pins. R6's global route had no overflow, and its first estimate read -95.7 ps
setup and -13.5 ps hold. We stopped R6 and put the M5 straps back at 5.4 um,
still 0.216 um wide (816eaa8), so that the stacks are as many as V1's. C2
estimated this grid at 0.42% (VDD) and 0.45% (VSS) on V1's power, above the
0.4% share, against 0.92% and 0.96% in V1.

The rebuild
-----------

=================================  ===============  ===============  ===============
figure                             P9, K6, R5, E1   P14, K7, R6      P15, K8, R7, E5
=================================  ===============  ===============  ===============
commit                             b54a06e, 5b0f7c8 1772a49          816eaa8
M5 strap pitch, width (um)         5.4, 0.12        2.7, 0.216       5.4, 0.216
M2 to M5 stacks                    19,598           34,131           19,598
placement WNS / TNS (ps)           -35.4 / -1,406   -90.5 / -31,083  -83.1 / -14,008
placement setup endpoints          -                777              467
utilization after placement        46.4%            48.4%            48.4%
clock tree WNS / TNS (ps)          -2.0 / -3.5      -78.0 / -5,051   -68.0 / -6,457
clock tree setup endpoints         2                150              258
clock tree hold (ps)               +9.0             +8.1             +8.8
cells after the clock tree         79,064           -                85,170
=================================  ===============  ===============  ===============

The estimates now read about 30 ps worse than the platform's values on
near-critical paths (C3), so placement and clock tree figures of the two
columns are not directly comparable. Every worst path is in the locator
engines, from the BM step counter to the locator registers through 22 to 28
levels::

     -68.0  u_read_back.u_engine0.chunk[1]_reg/QN  u_read_back.u_engine0.locator[4]_reg/D
     -67.0  u_read_back.u_engine0.chunk[1]_reg/QN  u_read_back.u_engine0.locator[28]_reg/D

``chunk`` is synthesis's name for bits of ``step``. In every BM step the
engine decodes its phase from ``step``, selects the multiplier operands, and
takes two GF(2^8) multiplications and their XOR trees in series
(``discrepancy`` and then ``shifted_term`` into ``locator_next``).

Detailed routing of R7 converged more slowly than R5's::

  iteration   0        1        2       3       5      8      12     15
  R5          36,333   7,950    6,616   483     89     12     1      1
  R7          40,299   10,513   9,405   1,470   741    410    124    27

It took 100 minutes against R5's 65 and left 27 markers (24 metal spacing,
3 shorts) in ``5_route_drc.rpt``. The partition has 85,257 cells against
R5's 79,341, because repair works on the larger calibrated wire loads, and
the wider M5 straps take tracks from the pins' escapes. On the extracted
parasitics the routed partition is much closer to the limit than R5 was::

  worst setup slack (ps)  -72.5
  total negative setup slack (ps)  -9455.0
  setup violating endpoints  316
  worst hold slack (ps)  -18.1
  slew and capacitance violations  16 0
  router violations  27

=================================  ===============  ===============
routed, extracted                  R5               R7
=================================  ===============  ===============
setup WNS / TNS (ps)               -117.5 / -24,356 -72.5 / -9,455
setup endpoints                    790              316
hold WNS (ps), endpoints           -0.2, 2          -18.1, 22
slew and capacitance pins          567, 0           16, 0
router markers                     1                27
wire (mm)                          1,172            1,183
=================================  ===============  ===============

The hold misses are ring inputs into ``u_ring_node.access_data`` and the new
``mirror_primed`` register at FF, which the final stage's hold repair is
there for. The worst setup paths are the engines' BM step, as after the
clock tree.

Final stage E5
--------------

E5 ran the final stage of 1772a49 on R7: every signal wire removed, a global
route of every net, repair on its calibrated estimate, a second global route
from scratch and a full detailed route. EST-0027 did not appear. The log
reads::

  final: ECO on global-route parasitics, setup -79.9 ps (288 endpoints), hold -15.0 ps, 6 slew violations
  final: ECO moved or changed 1738 cells, 3312 nets rerouted
  final: after the ECO and a second global route, setup -85.3 ps (205 endpoints), hold 6.5 ps, 1 slew violations

==============================  ===============  ===============  ===============
final, extracted                E1               R7 (routed)      E5
==============================  ===============  ===============  ===============
setup WNS / TNS (ps)            -105.7 / -11,611 -72.5 / -9,455   -74.8 / -5,359
setup endpoints                 253              316              190
hold WNS (ps), endpoints        +2.6, 0          -18.1, 22        +7.2, 0
slew and capacitance pins       1,237, 39        16, 0            11, 0
router markers                  0                27               29
==============================  ===============  ===============  ===============

The full detailed route took about 95 minutes and left 29 markers (13 metal
spacing, 9 end-of-line keep-outs, 5 shorts, 2 end-of-line spacing), so the
denser grid costs the router what E1's route did not have. Hold is met, the
slew violations of E1 are gone, and setup is down to the engines' BM step
(-74.8 ps from ``u_engine0.chunk[0]_reg`` to ``locator[4]_reg``). The
partition picture in ``runs/menard_codec_final.png`` is drawn from E5's
database.
