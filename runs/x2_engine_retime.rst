X2: the engines' step decodes from flops
========================================

V5 and V6 miss setup at SS by 74.8 ps at 190 endpoints, nearly all in the
locator engines' BM step::

  fail setup/func/SS: -0.074813 ns (at least 0), u_read_back.u_engine0.chunk[0]_reg/QN to
    u_read_back.u_engine0.locator[4]_reg/D; 190 of 23266 endpoints miss

Every failing path began at ``busy`` or ``step`` and went through a compare
on the step counter (the phase, the chunk, the step-equality tests and the
``2L <= r`` test in ``lengthen``) before it fanned out to about a hundred
mux selects ahead of two GF(2^8) multiplications in series. P15's worst
placement path had 22 logic levels from ``u_engine1.busy_reg`` and 26 from
``u_engine0.chunk[2]_reg``.

The change
----------

Commit bb9e64e loads each decode that the datapath reads into a register of
its own from the next value of ``step`` and ``busy``: ``bm_phase``,
``refill_step``, ``omega_upper_step``, ``omega_lower_step``,
``forney_phase``, ``pick_phase``, ``search_over``, a one-hot
``chunk_select`` in place of ``chunk`` and ``searching``, and
``lengthen_allowed`` for ``2L <= r``. The three GF products also take their
late operand second, since ``gf_mul`` forms the multiples of its first
operand and its second only selects among them, so the multiples of the
register operand are formed off the BM path. The engine's ports, latency
and algorithm are unchanged. Synthesis gives 71,480 cells against 71,702 on
the same flow before, with 28 more flops.

Equivalence
-----------

``scripts/prove_engine_retime.sh 029e585`` proves the new engine equal to the
one at the reference commit with Yosys's equivalence passes, in about seven
minutes. It pairs 56 signals (810 bits). Pairs that need one cycle are proved
directly, the other 35 are shown equal in the three cycles after a reset held
low in the first cycle with both copies on one ``rst_n``, and an induction
shows that two equal cycles are followed by a third. Two invariants of the new
RTL (``2L <= r`` against ``lengthen_allowed`` in the BM steps, and
``step <= LAST_STEP``) are checked as part of it. A counterexample, an
unproven pair, a time-out or a missing verdict fails the script.

The script fails as it must on a copy with ``bm_phase`` a cycle late (the
base case, ``step 3 engine.bm_phase: reference 1, candidate 0``) and on one
with ``forney_phase`` a cycle late (the induction), both with exit 1.
``--selftest`` builds the first of them.

Not covered: registers without a reset are taken as equal after the reset
cycle, as sequential equivalence checkers do, so what the new decode
registers' power-up values load into them during that cycle is not proved,
and outputs during the reset cycle itself are not compared. SymbiYosys with
k-induction on a miter of both engines did not finish in ten minutes at
depths 1 to 4, nor with ``abc pdr``.

Bench
-----

``signoff run signoff/menard_codec.toml --only lock,design,bench,coverage,mutants``
on bb9e64e:

==========  ===================================================  =========================
check       bb9e64e                                              V6 (main before)
==========  ===================================================  =========================
design      14 of 14                                             14 of 14
bench       14 of 14                                             14 of 14
coverage    791 of 791 lines, 314 of 314 branches                the same
mutants     28 of 30 (93.3%), control 20 of 20                   28 of 30, control 20 of 20
==========  ===================================================  =========================

The two survivors are the same as before: ``codec_line_output.sv:69`` and
the engine's ``else if (bm_phase)`` stuck at 1. 47 mutants are common to both
draws and none changed verdict, and the five new ones on each side, drawn
from the changed engine source, are all caught.

Layout
------

P17 and K9 ran ``make cts-codec`` on bb9e64e in a build of their own, with
the flow of 816eaa8 and the Makefile's thread counts:

===============================  ================  ================
figure                           P15, K8 (816eaa8)  P17, K9 (bb9e64e)
===============================  ================  ================
placement WNS / TNS (ps)         -83.1 / -14,008   -2.6 / -7.1
placement setup endpoints        467               6
cells after placement            82,058            80,264
utilization after placement      48.4%             48.0%
clock tree WNS (ps)              -68.0             +20.3
clock tree hold (ps)             +8.8              +5.4
hold buffers                     712               698
cells after the clock tree       85,170            83,083
===============================  ================  ================

The worst placement paths are now locator and window registers into the
locator (17 to 20 levels), and after the tree the worst is a line-side
input at +20.3 ps.

R8 ran the routing stage's commands on K9's database up to the end of
global routing and stopped before detailed routing, since the top's runs
needed the memory. The global route has no overflow, reads -4.8 ps setup at
its first estimate and, after slew repair, +0.4 ps setup and +3.9 ps hold.
R6 read -95.7 ps at its first estimate on the RTL before.

Not run
-------

The partition was not routed in detail, taken through the final stage or
signed off with this RTL, so its effect on V6's -74.8 ps is measured only up
to global routing. The top has not been laid out on views of it.
