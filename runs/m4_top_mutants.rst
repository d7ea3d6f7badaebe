M4: top mutants in every partition copy
=======================================

Each mutant of the top's draw sits in one partition copy, so a check that the
bench makes in one partition only, or in none, misses it. The run on
cfce8e6 (the RTL and the top bench as in M2) left six survivors::

  OPEN  mutants      1 of 2 items passed, 2146 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
        note: survivor 1 (all): rtl/menard_codec.sv:228: u_codec7.idle stuck at 1
        note: survivor 2 (all): rtl/codec_read_back.sv:155: the value after 'unpaired <= 1'b1;' stuck at 1 in 'if (!rst_n) begin', in the logic of u_codec4.u_read_back.unpaired
        note: survivor 4 (all): rtl/codec_read_front.sv:76: u_codec1.u_read_front.codeword_toggle stuck at 0 in 'codeword_toggle <= ~codeword_toggle;', ...
        note: survivor 8 (all): rtl/menard_top.sv:502: g_control[4].u_control.open_north[0] stuck at 1 in 'port_in[k].line_wr_issue_valid & partition_open[k][0]', ...
        note: survivor 14 (all): rtl/top_error_log.sv:276: u_error_log.log_overwritten[7] stuck at 1 in 'log_overwritten != 16'hFFFF', ...
        note: survivor 24 (all): rtl/codec_read_back.sv:458: bit 0 of 'result_count + 2'(result_push)' inverted in 'result_count + 2'(result_push) - 2'(result_pop)', ...

The top bench already has the twelve runs that sign-off allows, so the new
checks went into the runs whose subject they share. No plusargs changed.

=========  ==========================================================================  ========
run        what it adds                                                                survivor
=========  ==========================================================================  ========
ring       ``STATUS.UNPAIRED`` clear in every partition before any DFI read data       2
resets     ``UNPAIRED`` clear in every partition but the one given unpaired data;      2
           three core resets inside a stream of read data on every subchannel, on
           cycles of both parities and of six and seven cycles, each followed by
           checked reads
park       one partition at a time holds a line on its line side: its ``STATUS.IDLE``  1
           must be low, a neighbour's high, and a park request must stay in
           WAIT_IDLE until it is withdrawn; ``UNPAIRED`` clear after every wake
device    with the line side stalled, two clean lines and then two device-fault       24
           lines on every subchannel, and one more read sent once the engines have
           had time to finish, which must not be accepted until the line side moves
workload   after the peak workload, 33,000 lines on partition 0 alone with one error  14
           at position 9 in codeword 0 and at 10 in codeword 1, so that every event
           is distinct and none is dropped, then 5,000 such lines on every partition
=========  ==========================================================================  ========

Survivor 24 lets the ready rise while both result queue entries are full, a
case that the interface lists among those in which the ready is low. The full
queue needs the line side stalled with the head line in the output register,
a clean line in the early read and the results of two more lines behind it.
With fewer clean lines in front, a device-fault line reaches the early read or
the output register, and whether its result has then left the queue is not
seen at the ports. With more device-fault lines, the syndrome queue holds the
ready low by itself.

Survivor 14 stops ``LOG_OVERWRITTEN`` at ``0xFF7F`` (65,407), not at
``0x80FF`` as the pending row had it, so only the full count shows it. In the
first phase only partition 0 reports, so the bench knows every store: the
snapshot must read exactly the workload's count plus the events stored since,
held at 65,535. In the second phase the log stores at most one event a cycle
while the eight partitions report eight, which bounds ``LOG_DROPPED`` from
below, and the snapshot must read 65,535. The workload run now lasts 82 µs
instead of 5 µs::

  log after LOG_OVERWRITTEN saturation: 70703 distinct events, LOG_COUNT 16, LOG_HEAD 3, LOG_DROPPED 4076, LOG_OVERWRITTEN 65535, irq 1
  log after LOG_DROPPED saturation: 150830 distinct events, LOG_COUNT 16, LOG_HEAD 14, LOG_DROPPED 65535, LOG_OVERWRITTEN 65535, irq 1

Before the full run, we tried each new check on a scratch copy of the RTL
with the survivor's change written by hand into the one partition copy that
it sits in (survivor 14 as a stop at ``0x80FF``), and each failed. In the
sign-off run below, the four were caught by the runs and messages that we
meant to catch them::

  1   test=park      idle: partition 7 STATUS 03 shows IDLE while its line is held
  2   test=resets    STATUS 13 of partition 4 shows UNPAIRED
  14  test=workload  LOG_OVERWRITTEN saturation: 70707 distinct events, but LOG_COUNT 16 + LOG_OVERWRITTEN 65407 + LOG_DROPPED 4081
  24  test=device    channel 4: read accepted with the line side stalled and both result queue entries full

Two survivors remain, and we found no legal input that shows them at the
top's ports:

- 4 clears partition 1's codeword toggle in every cycle without accepted read
  data. `dfi_rddata_valid` is high for exactly two consecutive cycles per line,
  so the toggle is already zero in every such cycle. The two differ only when
  the end of the drain falls between the two cycles of a line of read data with
  no request: the RTL then keeps the toggle at one and pairs the halves of
  every later line wrongly until the next core reset, where the mutant
  realigns. Reads requested before a reset all return within the drain, so
  only unrequested data can do this. We found this by reading the RTL and did
  not simulate it.
- 8 passes partition 4's issue valid while its north clamp is closed. The
  clamp closes one cycle before the partition's reset in CLAMP, and in every
  other case the two move together. An issue taken in that cycle is cleared by
  the reset in the next, and its codewords would leave behind closed clamps.
  Only the partition's own pin shows the difference, and the top bench does
  not reach inside the top.

The sign-off run (``--only lock,design,bench,coverage,mutants``, two jobs, on
the working tree of this change) gave::

  PASS  coverage     3 of 3 items passed, 1013 s
  PASS  bench        16 of 16 items passed, 1017 s
  FAIL  mutants      2 of 3 items passed, 2333 s
        fail pending/all: nothing fails under the pending row menard_top:mutants:all: remove the row

  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The row was then removed from `tb/pending`. The control draw's survivors are
those of M2.

========================  ===============  =====================
menard_top                before           after
========================  ===============  =====================
mutants, all              24 of 30         28 of 30 (93.3%)
mutants, control          17 of 20         17 of 20 (85%)
line coverage             99.6%            99.8% (1105 of 1107)
branch coverage           99.3%            99.8% (455 of 456)
bench runs, wall time     17.7 s           31.2 s
========================  ===============  =====================

The only code that no run reaches is now the default of the sequencer's state
case. The run times are the sum of the twelve runs' wall times in the bench
check, under the 40 s of the design file.

What went unchecked: gatesim and the power check were not run. Both repeat
the workload run on netlists, which now simulates 82 µs, and gatesim repeats
it from four starts on two netlists. The run table in the specification's
verification section still describes the runs as they were before this change.
