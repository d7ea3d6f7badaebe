M8: tests for the ring reset and the drain's read pairing
=========================================================

d5d8e68 mends three faults: a packet whose header fell in the ring's loss
window after a ring reset was split and its data byte could become a false
header, a ring reset that began while a packet was leaving ``ring_out`` cut
it, and unrequested read data across the end of the drain shifted the
pairing of every later line. M8 adds tests for them to both benches and runs
``signoff run --only lock,design,bench,coverage,mutants`` on each level, each
with its own ``--out``, at d5d8e68's RTL.

Tests
-----

The top bench's ``ring`` run places bytes at exact `ring_clk` edges and
records ``ring_out`` cycle by cycle. Each packet must come back whole,
18 cycles after it entered, or as three idle bytes, and every other byte must
be idle. It covers the power-up case (``80 01 00`` with its header at the
second edge after both resets), the reported case (``C6 18 C4`` at edges 2 to
4 after a four-cycle ring reset, then an ID read that must give ``A0 00 7A``),
SWAP writes of ``0xE4`` one idle byte apart with headers at every edge from 18
before to 21 after the release, and three-cycle ring resets that fall 10 to 28
cycles after an ID read entered, with a CTRL write four cycles behind it.

The ``resets`` run of both benches holds a core reset while CONFIGURE is
written, finds the cycle in which the readies rise, and in later resets
places one unrequested line at a shift from it: 0 (the last drain cycle and
the first after it), -1, -2, +1, and across the partition's reset release.
Reads with round trips of 2 to 48 cycles follow, every line is checked, and
``UNPAIRED`` must be set exactly when the line reaches past the drain.

On 503a38b's RTL (a worktree of that commit with the new benches) every one
of them fails::

  top ring:    packet 80 01 00 at edge 2 from the release came back as 00 01 00
               packet c6 18 c4 at edge 2 ... came back as 00 00 e0
               reset 16 cycles after the read entered: packet 80 00 00 ... came back as a0 00 00
               reset 20 cycles after ...: packet c2 01 01 ... came back as e0 00 00
  top resets:  channel 2: line addr 3b27da47 tag 64 ...: 64 bytes differ (channels 0, 2, 4, 7)
  codec resets: BENCH FAIL at cycle 8281: line ff data differs

On d5d8e68 they pass, also with seeds 2 and 3.

Results
-------

===========  ==============  ======================  =========================  =================
level        bench           coverage                mutants, all               mutants, control
===========  ==============  ======================  =========================  =================
partition    14 of 14        100% lines, branches    28 of 30 (M5: 28)          20 of 20
top          16 of 16        99.8% lines, branches   29 of 30 (M7: 28)          17 of 20
===========  ==============  ======================  =========================  =================

The partition's survivors are M5's two (``runs/m5_engine_survivors.rst``).
The top's are M6's clamp-step case (7), the BIST finish proved equivalent
(96), the engine window write equal by argument (97) and partition 6's
``mirror_primed`` (109). The codeword-toggle survivor of M6 is now caught.
A stream of STATUS reads two idle bytes apart through a quick wake did not
catch 109, since partition 6's ring reset ended one cycle before its
switch-in, so that attempt is not kept. The top's mutants ran one job at a
time (75 minutes), because two runs at four jobs were stopped by the
out-of-memory killer beside a 34 GB routing job.

Open points
-----------

- An unrequested codeword 0 that arrives after the drain is paired with a
  request accepted up to three cycles after its first DFI cycle, on the RTL
  before and after d5d8e68, because stage 5 decides the pairing four cycles
  after that cycle. The interface now says so. The benches start their
  requests after that point.
- The synchronizer's late release of ``ring_rst_n`` cannot be made in RTL
  simulation, so only the three-edge window and the five-edge window of a
  short reset are run.
- Gate-level simulation of the new runs comes with the next sign-off.
