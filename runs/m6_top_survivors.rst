M6: top survivors of the fixed draw
===================================

The top's mutation check (``--only lock,design,bench,mutants``, four jobs) on
cf58173 passed both bars but left seven survivors, one more than M4 in each
draw::

  PASS  mutants      2 of 2 items passed, 1811 s
        all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
        control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
        note: survivors were not tried for differences that no output uses: the design is too large
        note: survivor 4 (all): rtl/codec_read_front.sv:76: u_codec1.u_read_front.codeword_toggle stuck at 0 in 'codeword_toggle <= ~codeword_toggle;', ...
        note: survivor 8 (all): rtl/menard_top.sv:502: g_control[4].u_control.open_north[0] stuck at 1 in 'port_in[k].line_wr_issue_valid & partition_open[k][0]', ...
        note: survivor 26 (all): rtl/codec_read_back.sv:95: u_codec5.u_read_back.request_held_data[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 24)
        note: survivor 94 (control): rtl/codec_ring_node.sv:107: 'region_hit && (int'(region_index) == region)' stuck at 1 as the condition of 'case (region_field)', in the logic of u_codec4.u_ring_node.base_staged
        note: survivor 96 (control): rtl/codec_bist.sv:61: u_codec2.u_bist.marching stuck at 0 in '~marching', in the logic of u_codec2.u_bist.finish
        note: survivor 97 (control): rtl/codec_engine.sv:342: u_codec1.u_read_back.u_engine0.bm_phase stuck at 1 in 'end else if (bm_phase) begin', in the logic of u_codec1.u_read_back.u_engine0.window
        note: survivor 109 (control): rtl/codec_ring_node.sv:242: u_codec6.u_ring_node.u_hop.ring_rst_n stuck at 1 in 'if (!ring_rst_n) begin', in the logic of u_codec6.u_ring_node.mirror_primed

Survivors 4 and 8 are M4's, and 94, 96 and 97 are the control survivors that
M2 and M4 left unanswered. Survivors 26 and 109 are new: the request register
at the pins (6ec49e1) and the mirror's primed flag (1772a49) came after M4.
Sign-off's proof did not try any of them, so we looked at each one by hand.

New checks
----------

Survivor 26 holds bit 14 of the line address high in partition 5's request
register, from which both region lookups read. A line in an even 1 MiB unit
then takes the region of the odd unit above it. Every boundary of the
`regions` run's two region sets fell between an odd and an even unit, so no
lookup there moved across one, and the `random` run's regions did not show it
either. The `regions` run now adds a device region with an odd base and
an even limit (units ``0x35`` to ``0x36``) and reads units ``0x34`` to
``0x37`` on every subchannel with two symbol errors in each codeword. The
interface asks for 0x35 and 0x36 corrected and 0x34 and 0x37 poisoned.

Survivor 94 writes the BASE bytes of one region in partition 4 on every
ring write whose address ends in field 0 or 1, not only on writes to that
region. The configuration's swap writes, its CTRL write of CONFIGURE
(address ``0x01``) and the `ring` run's write of ``0x55`` to the read-only ID
(``0x00``) are such writes. The bench read back every staged register
of partition 2 alone, and only three of each other partition. The `ring` run
now reads both BASE bytes of every region of every partition right after
configuration, which the interface says must read what the ring wrote (here
``0x00``, since the run stages no region).

Before the full run both checks were tried on sign-off's mutated model of
M6's draw, built with the new bench, and each failed::

  26  test=regions  channel 5: line addr 000d0418 tag 2c (DFI last cycle 6350, modes 01, errors 2+2): seen tag 2c poison 0, expected poison 1, 2 bytes differ (first 22)
  94  test=ring     ring: partition 4 REGION4 BASE byte 0 read 55, expected 00
                    ring: partition 4 REGION4 BASE byte 1 read 01, expected 00

The mutated region of survivor 94 is region 4, the one that the `regions` run
now enables, so in the sign-off run below it failed there first, with the
new region's lines poisoned: its BASE high byte had taken the ``0x01`` of
CONFIGURE. The `ring` run now simulates 32 µs instead of 28 µs and `regions`
16 µs instead of 14 µs.

Survivors that remain
---------------------

Survivor 4 clears partition 1's codeword toggle in every cycle without
accepted read data. It differs from the RTL only when the toggle is high in
such a cycle, after an odd number of accepted cycles. With
`dfi_rddata_valid` high for exactly two cycles per line, that needs a line
whose first cycle falls in the drain and whose second falls after it. Data of
a request made before a core reset returns within ``ROUND_TRIP_MAX`` of its
acceptance, and so within the drain, and no request is accepted before the
drain ends. Only read data that the controller sends with no request at all
can straddle the drain's end. We ran that input this time, on a scratch copy
of the bench with the unchanged RTL: after a core reset, 100 unrequested lines
back to back on every subchannel from inside the drain to well past its end,
started at four offsets one cycle apart, then twelve requested reads per
subchannel. The two offsets that end the drain inside a line gave 96 errors,
every later line on every subchannel with the halves of two lines paired::

  channel 4: line addr 0d96d34e tag 00 (DFI last cycle 4632, modes 01, errors 0+0): seen tag 00 poison 0, expected poison 0, 64 bytes differ (first 0)

The other two offsets passed. On sign-off's mutated model of this draw with
mutant 4 on, the same input gave 84 errors, all on the seven partitions
without the mutant, while subchannel 1 delivered every line correctly. So on
this input it is the RTL, not the mutant, that breaks the interface, and the
mutant realigns at the first gap. A controller that keeps the interface's
rules never sends such data, so we did not add the case to the bench, where it
would fail every run of the mutation check. It is listed in the README as a
weakness of the read front.

Survivor 8 is M4's. It passes partition 4's issue valid in the one cycle of
clamp step 0, in which the north clamp is closed and the partition's reset
has not yet asserted. The reset in the next cycle clears whatever the issue
started, its DFI words would leave through closed clamps, and in CLAMP the
controller has stopped its traffic.

Survivor 96 drops the march term from partition 2's BIST finish, so that it
reads ``running & (flush_count == 1)``. The flush count is zero whenever the
march runs: it is set to four in the cycle the march ends and counts down to
zero in the cycle ``running`` falls, and a start needs ``running`` low. We
proved this on a miter of the BIST block and a scratch copy with the mutant
written in (SymbiYosys, smtbmc with yices, k-induction in under a second):
after two cycles of reset, every output and register is equal, with the
invariants that the march implies ``running`` and a flush count of zero, that
``running`` is high whenever the flush count is not zero, and that the count
stays at four or less.

Survivor 97 writes ``window[3] <= window[2]``, the BM shift, in engine 0 of
partition 1 in every cycle but the load and the refill step. The later writes
of the Ω\ :sub:`3`, Ω\ :sub:`2` step and of the Forney pick still win, so the
register changes only at the end of the Ω\ :sub:`1`, Ω\ :sub:`0` step, in
Forney cycles without a pick and while the engine is idle. These are the
cycles of M5's survivor 24 (``runs/m5_engine_survivors.rst``), and that
record's argument holds whatever value is written: each cycle that reads
`window[3]` follows one in which both versions wrote it alike. A scratch bench
of two engines, the second with this change, with random start gaps and a
core reset about every 2,000 cycles, ran 2,954,614 decodes (random words,
single errors at positions 0 to 254, two to four errors at 0 to 39 and at 0
to 254, five to twelve errors, sparse words and device faults). The outputs
were equal in all 20 million cycles, while `window[3]` differed in 428,202 of
them. A copy that also writes `window[3]` in the Ω\ :sub:`3`, Ω\ :sub:`2` step
differed at the outputs in its 893rd cycle. An induction proof on a miter of
the two engines, with invariants like M5's, had not finished its third time
frame after 22 minutes and was stopped.

Survivor 109 removes the ring reset of partition 6's ``mirror_primed``, the
flag that 1772a49 added so that the first status handshake after a ring reset
copies nothing (X1). Once primed, the mutant copies ``status_hold`` at that
first handshake. That register has no reset, and in park it keeps the status
from before the clamps closed whenever the handshake stopped with its
acknowledge low. A probe on a scratch copy of the `park` run, with the
unchanged RTL, found that case at the quick wake, where every partition's
first handshake would copy ``0x003`` (CONFIGURED and IDLE from before the
park). The copy stands until the next handshake, about three `ring_clk`
cycles. The segment is switched in about when the partition's ring reset
ends, so only a read whose data byte passes the partition in about the first
one to three `ring_clk` cycles after its switch-in can see it. A host has no
way to aim a packet there, since the switch-in waits for the ring to be quiet
and its time follows the synchronizers of the sequencer's outputs, so such a
read meets it only by chance, as one did in X1's comparison run. In the probe
no bench read fell into any of these windows. After a ring reset alone
the mutant shows the live status a handshake early, which the interface does
not tell apart. We did not add a check.

Results
-------

The sign-off run on 7175a64 with the same options gave::

  PASS  bench        16 of 16 items passed, 318 s
        note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 1728 s
        all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
        control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

  26  test=regions  channel 5: line addr 000d0418 tag 2c (DFI last cycle 6350, modes 01, errors 2+2): seen tag 2c poison 0, expected poison 1, 2 bytes differ (first 22)
  94  test=regions  channel 4: line addr 000d517a tag 2d (DFI last cycle 6356, modes 10, errors 2+2): seen tag 2d poison 1, expected poison 0, 3 bytes differ (first 11)

========================  ==================  ==================
menard_top                cf58173             7175a64 (M6)
========================  ==================  ==================
mutants, all              27 of 30 (90%)      28 of 30 (93.3%)
mutants, control          16 of 20 (80%)      17 of 20 (85%)
bench runs, wall time     41 s                41 s
========================  ==================  ==================

=========  ==========  =================================================  ====================
survivor   draw        outcome                                            run that catches it
=========  ==========  =================================================  ====================
4          all         no input within the interface's rules; the RTL     none
                        fails on the input that shows it
8          all         no legal input shows it at the top's ports         none
26         all         caught                                             regions
94         control     caught                                             regions, ring
96         control     equivalent, proved by induction on a miter         none
97         control     equivalent by M5's argument, 2.95 million decodes  none
                        equal in simulation
109        control     shows only in a window of a few ring_clk cycles    none
                        that a host cannot aim at
=========  ==========  =================================================  ====================

What went unchecked: coverage, gate-level simulation and power were not run.
The bench's twelve runs take 41 s together, above the 40 s of the design
file, as before this change. The miters, the engine bench, the status probe
and the straddling read data ran on scratch copies and are not in the
repository. The engine proof for survivor 97 did not finish.
