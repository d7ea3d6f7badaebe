M5: partition mutants on the retimed engine, two survivors without a failing input
===================================================================================

The partition's mutant run on the engine with registered phase and step
decodes (4270fb5), with three jobs of lock, design, bench, coverage and
mutants, gave::

  PASS  bench        14 of 14 items passed, 81 s
  PASS  coverage     3 of 3 items passed, 96 s
  PASS  mutants      2 of 2 items passed, 333 s
        all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
        control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
        note: survivor 7 (all): rtl/codec_line_output.sv:69: bit 0 of a constant inverted in
              '3'(entry) < engine_count[codeword]', in the logic of u_read_back.u_line_output.correction
        note: survivor 24 (all): rtl/codec_engine.sv:320: the value after 'end else if (bm_phase) begin'
              stuck at 1 in 'if (start && !busy) begin', in the logic of u_read_back.u_engine0.window

Sign-off's own proof left both undecided at its limit of eight time frames.
We looked for an input at the partition's ports that shows either one and
found that none exists, so the bench is unchanged and both stay listed as
survivors.

Survivor 7
----------

The mutant sits in the copy of the compare for codeword 1, entry 1 and data
byte 0. It turns ``1 < count`` into ``0 < count``, so entry 1 of the result
is XORed into line byte 32 whenever the engine reports one symbol and the
entry's position field reads 8. With a count of one that field still holds a
position from an earlier decode, because the engine writes only the entries
that it finds. For a count of zero both compares are false, and for two or
more both are true.

A codeword reaches the engine only when its syndrome word is a multiple error.
The engine reports a count of one only when the register length L of the
Berlekamp-Massey steps is one and the search finds exactly one root. L = 1
means that S\ :sub:`i+1` = λ S\ :sub:`i` for i = 0 to 6 with S\ :sub:`0`
nonzero, because the locator that BM leaves generates all eight syndromes. A
root at position j means λ = α\ :sup:`j` with j from 0 to 39. That syndrome
word is what the interface calls a single error, and stage 4 classes it as
single, so stage 5 corrects it and the engine never sees it. An error of one
symbol beyond position 39 gives L = 1 with no root, and the engine fails (the
device run's second case). No line therefore meets the mutant's compare with a
count of one.

A scratch bench of `codec_engine` ran 3,020,000 decodes with random start gaps
and a core reset about every 1,000 cycles. The syndrome words were random
words, single errors at positions 0 to 254, two to four errors at positions 0
to 39 and 0 to 254, five to twelve errors, sparse words and device faults.
Of the 57,542 results with a count of one, every one came from a single-error
word. We also tried two bounded proofs on `codec_engine` from reset with the
syndrome word free (SymbiYosys, smtbmc with yices). The first, that a result of
one symbol comes only from a single-error word, was stopped after eight
minutes in its eighteenth cycle. The second, that L = 1 after the BM steps
gives the geometric word above, ran into its 25-minute limit in the cycle of
the Ω\ :sub:`3`, Ω\ :sub:`2` step, the first that it checks. Neither found a
counterexample in the cycles that it finished.

Survivor 24
-----------

This is survivor 26 of M2. The mutant enables the refill write of engine 0's
``window[3] <= pending[3]`` in every cycle except the load. The writes that
follow it in the same block still win: the shift of the other BM steps, the
Ω\ :sub:`3`, Ω\ :sub:`2` step and the Forney pick. So `window[3]` changes only
at the end of the Ω\ :sub:`1`, Ω\ :sub:`0` step, in Forney cycles without a
pick and while the engine is idle.

The engine reads `window[3]` only in the BM steps, in the two evaluator steps
and in the cycle after each pick, where `divide_numerator` is formed. Each of
these cycles follows one in which both versions wrote the register with the
same value: the load, a BM step, the Ω\ :sub:`3`, Ω\ :sub:`2` step (zero) or
the pick. `divide_numerator` is loaded in every cycle, but the divide stage
uses it only in the cycle after an evaluation.

We proved this on a miter of two engines with shared inputs, the second with
the mutant written by hand into a scratch copy. Starting from a common state in
which the decodes agree with the step (as after any reset), SymbiYosys
(smtbmc, yices) proved by induction in 5 min 17 s that in every cycle:

- the outputs of both engines are equal;
- every register but `window[3]` and `divide_numerator` is equal;
- `window[3]` is equal while `bm_phase`, `omega_upper_step`,
  `omega_lower_step` or `pick_valid` is set, and `divide_numerator` while
  `divide_valid` is set;
- `bm_phase` is busy and step below 8, `refill_step` is step 7,
  `omega_upper_step` and `omega_lower_step` are busy and step 8 or 9,
  `pick_valid` and `divide_valid` are set only while busy, and the step is at
  most ``LAST_STEP``.

The same miter fails in its second cycle on a copy that also refills
`window[3]` in the Ω\ :sub:`3`, Ω\ :sub:`2` step, and the scratch engine bench
above reports mismatches on that copy in 302,643 of 303,232 cycles. On the
mutant itself it reported none in 3,020,000 decodes.

Partition bench
---------------

Each mutant was also written by hand into a scratch copy of the RTL, and the
bench built on it passed all ten runs, and the traffic and device runs with
seeds 2 to 9. Sign-off's own mutated model (``+signoff_mutant=7`` and ``24``)
passed the traffic and device runs with seeds 1 to 9, where mutant 21 of this
draw fails the traffic run with seed 3 (79 errors).

========================  ==================  ==================
menard_codec              M3 (8e68705)        M5 (4270fb5)
========================  ==================  ==================
mutants, all              27 of 30 (90%)      28 of 30 (93.3%)
mutants, control          20 of 20            20 of 20
line coverage             100% (728 of 728)   100% (791 of 791)
branch coverage           100% (291 of 291)   100% (314 of 314)
bench runs, wall time     under 1 s           0.83 s
========================  ==================  ==================

What went unchecked: the miter, the engine bench and the bounded proofs were
run on scratch copies and are not in the repository. Survivor 7 rests on the
argument above and on simulation, since neither bounded proof finished.
Gatesim, power and the layout checks were not run.
