R10: the partition rebuilt with ``-nordff``
===========================================

V8 failed the rtl check on the engines' ``divide_denominator`` flops, which
synthesis had merged into a constant table's read port under new names
(``runs/v8_codec_signoff.rst``). The partition was built again from
synthesis at commit ffc36e0, with ``synth_args {-nordff}``, through
placement (P19), the clock tree (K11) and routing (R10), by ``make
route-codec``. The RTL is bb9e64e's, unchanged.

=====  ================  ==================  ===========  ======================
run    stage             setup at SS (ps)    hold (ps)    notes
=====  ================  ==================  ===========  ======================
P19    placement         -1.2 (5 endpoints)  not run      7 slew pins, 71,102 cells synthesized
K11    clock tree        +19.7               +5.9         655 hold buffers
R10    global route      -14.0               +5.8         no overflow
R10    detailed route    -7.7 (11)           +5.0         extracted; 0 router markers, 67 slew pins
=====  ================  ==================  ===========  ======================

Synthesis took 70 s, placement 718 s, the clock tree 254 s and routing
about an hour and a half, of which detailed routing took 1 hour 17 minutes
at a peak of 35.4 GB. The router's markers fell from 39,622 after the first
iteration to 67 after the tenth and to none after the thirteenth, where
R9's fifteen iterations had ended with 32. The failing setup paths run from
``u_read_back.u_syndrome_queue.read_pointer[2]_reg`` to engine 0's count,
fail and chunk select registers. The 67 slew pins are over the Liberty
limit on extracted values; the routing stage repaired slew on global-route
values.

The final stages run next: ``make reroute-codec`` (the ECO, then the whole
partition routed again, as E9) and ``make final-codec`` (an ECO that routes
only the nets that it touches).

E10: the ECO on R10, then the whole partition routed again
----------------------------------------------------------

``make reroute-codec`` (the final stage with ``eco_reroute_wires``, as E9)
took 92 minutes on R10::

  final: routed setup -7.7 ps (-44.0, 11 endpoints), hold 5.0 ps (0.0, 0 endpoints)
  final: ECO moved or changed 154 cells, 277 nets rerouted
  final: after the ECO and a global route of every net, setup -8.9 ps (28 endpoints), hold -2.1 ps, 0 slew violations
  final: setup -18.3 ps (total -399.3, 49 endpoints), hold -7.9 ps (total -83.4, 46 endpoints)
  slew and capacitance violations  4 0
  router violations  1

The full reroute ends with one router marker but loses timing against the
routed R10 it started from: setup now fails from ``bist_active_reg`` to the
second read SRAM's write data pins, and hold at 46 scan inputs. On R10 the
ECO repaired with the routing stage's extracted values and its margins
(10% slew and capacitance, 10 ps hold), and the new route moved the wires
under it. R10 itself, at 0 markers and -7.7 ps, was the better start for an
ECO that routes only its touched nets; the stage order is to be revisited
with the result of ``make final-codec`` on E10, which was started.

E11: the touched-nets ECO on E10
--------------------------------

``make final-codec`` ran the ECO that routes only the nets that it touches
on E10 (repairing only what fails, no margin). The router stopped once on a
scan-enable pin without an access point (DRT-1231, ``net2034``), and the
stage routed again in a fresh session, as ``scripts/run_final.sh`` now
does. The markers fell from 1,198 after the first iteration to none after
the sixth, where E7's ECO route, with four times the new cells and a guide
for every changed net, had stayed near 1,180::

  final: routed setup -18.3 ps (-399.3, 49 endpoints), hold -7.9 ps (-83.4, 46 endpoints)
  final: ECO moved or changed 58 cells, 120 nets rerouted
  final: setup -5.8 ps (total -29.3, 19 endpoints), hold -0.1 ps (total -0.1, 1 endpoints)
  slew and capacitance violations  0 0
  router violations  0

E11 has no router marker and no slew or capacitance violation, and misses
setup by 5.8 ps at 19 endpoints (``bist_active_reg`` to the second read
SRAM's write data, and engine 0's count from the syndrome queue's read
pointer) and hold by 0.1 ps at one scan input. Its GDS and its views for
the top were written (``make gds-codec views-codec``). Sign-off on E11 was
started at the end of the session and its result is not in this record.

V9, sign-off on E11, is recorded in ``runs/v9_codec_signoff.rst``.
