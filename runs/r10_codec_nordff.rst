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
