M3: the partition bench as the partition's own bench
====================================================

At a release only the bench in `designs/menard_codec.json` counts for the
partition's mutants and coverage, and that was the top bench with the
partition as `dut.u_codec0`. On its own it caught 25 of 30 mutants (M2), below
the 85% bar. We made `menard_codec_tb` the partition's bench and gave it what
the top bench's runs gave the partition, driving the pins as the top does
(swap and regions over the ring, reads paired in DFI order, fills and issues
on their own channels). It now has ten runs:

==========  ==========================================================================================
run         what it adds
==========  ==========================================================================================
workload    three uncontended reads (clean, one error in codeword 0, one in codeword 1), 600 cycles of
            fills and issues at full rate, then reads with one symbol error in every codeword at full
            rate until the power window has closed; prints the four goal figures
bist        a start refused during traffic and in the drain after a core reset, a full run that
            ignores a CONFIGURE and leaves every slot empty, a start refused while configured
bist_fail   a full run with bit 17 of word 5 stuck at zero in every macro (BIST reads ``0xF2``)
regions     overlapping regions of both modes, one with DEVICE but not ENABLE, then a COMMIT in
            mid-traffic beside a staged swap that must not take effect
==========  ==========================================================================================

The registers run also reads and writes ID, an unused address and CTRL,
writes CTRL values that are no command, sends a write right behind a COMMIT
(answered ``0xF0``, no effect) and sends packets for other nodes. The
``[[extra_bench]]`` was removed, since its six runs are among the ten.

Lines that reach DFI within the commit window of the regions run carry one
error per codeword at most, so either region set gives the same outcome
there, and lines with two errors before and after the window tell the sets
apart. A copy of the bench whose model keeps the old set after the commit
failed (``line d3 poison 0, expected 1``), and so did one that takes the
highest-numbered matching region.

The first run caught 26 of 30. The new survivor 28 held one term of the write
swizzle's OR at 1, for one field and board pair of one nibble. Random swaps
had never used that pair, so the writes run now also rotates every nibble
through all four pin positions, each rotation configured after a core reset.
The second run, on 8e68705::

  PASS  bench        14 of 14 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 126 s
  PASS  mutants      2 of 2 items passed, 504 s
        all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
        control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
  figures: bench_read_latency_cycles=8 bench_write_cycles_per_line=2
           bench_write_latency_cycles=6 bench_read_cycles_per_line=2

===========================  =====================  ====================
menard_codec                 top bench and extra    own bench (8e68705)
===========================  =====================  ====================
mutants, all                 27 of 30               27 of 30
mutants, counted at release  25 of 30 (top bench)   27 of 30
mutants, control             20 of 20               20 of 20
line coverage                100% (728 of 728)      100% (728 of 728)
branch coverage              100% (291 of 291)      100% (291 of 291)
===========================  =====================  ====================

The three survivors are 7, 21 and 26 of M2, for which we still know no legal
input. The run with lock, design, bench, coverage and mutants took 507 s of
wall time with two threads, on a shared machine where the top's mutant run was
going at the same time. The ten runs together simulate in under a second.

The workload run streams reads at full rate from about 1,650 ns to 2,840 ns
and fails when that stream does not cover 2,300 to 2,700 ns, so the power
window in `signoff/menard_codec.toml` stays as it was.

What went unchecked: gatesim, power and the other layout checks were not run,
so the bench has not yet run on a netlist and the window's activity has not
been read by the power check. The partition bench does not print
``device_hold_cycles``, which only the top bench measures, and it tests no park
and wake, which only the top can do. In the regions run, which set a line in
the commit window gets is not observed.
