Menard-ECC interface
====================

This document gives what is seen at the ports and in the registers of both
levels, `menard_top` and the codec partition `menard_codec`. It is written so
that a testbench can check every outcome from it. The reasons behind the
choices are in the specification (``doc/specification.rst``).

A cycle is one period of `clk` unless a `ring_clk` cycle is named. "Accepted"
means that valid and ready were both high at a rising edge of the port's clock.
The controller may lower a request, fill or issue valid before it is accepted.
Numbers are decimal unless written as ``0x..``.

Constants
---------

==========================  =======  ==============================================================
name                        value    meaning
==========================  =======  ==============================================================
``READ_LATENCY``            8        cycles from a line's last DFI read cycle to `line_rd_valid`, uncontended
``WRITE_LATENCY``           6        cycles from an accepted issue to the first `dfi_wrdata_en` cycle
``READ_INFLIGHT_MAX``       16       read requests accepted and not yet returned and decoded
``ROUND_TRIP_MAX``          48       cycles the controller may take from a read request to its last DFI cycle
``DRAIN_CYCLES``            64       cycles after a partition reset in which DFI read data is dropped
``WAKE_RESET_CYCLES``       64       cycles that wake runs the partition clocks with reset held
``SYNDROME_QUEUE_DEPTH``    16       lines waiting for the iterative engines
``READ_BUFFER_SLOTS``       64       read-line buffer slots
``WRITE_SLOTS``             64       write buffer slots
``LOG_ENTRIES``             16       error log entries at the top
``SEARCH_WIDTH``            5        Chien positions searched per cycle in each iterative engine
==========================  =======  ==============================================================

Clocks and resets
-----------------

================  =========  ====================================================================
port              level      description
================  =========  ====================================================================
`clk`             both       core clock, 0.938 ns
`ring_clk`        both       register ring clock, 8 ns, asynchronous to `clk`
`rst_n`           both       core reset, active low. Asynchronous at the top, where it is
                             synchronized; synchronous at the partition
`ring_rst_n`      both       ring reset, active low. Asynchronous at the top; synchronous to
                             `ring_clk` at the partition
`scan_en`         both       scan shift enable
`test_mode`       both       high during every scan mode; static in each mode
================  =========  ====================================================================

In scan shift both clocks run at 5 ns and `scan_en` is high. In functional mode
`scan_en` and `test_mode` are low.

Top-level ports
---------------

The index ``<k>`` runs from 0 to 7, one value per DDR5 subchannel and partition.

=============================  =====  =======  ===============================================
port                           dir    width    description
=============================  =====  =======  ===============================================
`dfi<k>_rddata`                in     320      read data, one half-burst per cycle
`dfi<k>_rddata_valid`          in     1        read data valid, high for both cycles of a line
`dfi<k>_wrdata`                out    320      write data, one half-burst per cycle
`dfi<k>_wrdata_en`             out    1        write data enable, high for both cycles of a line
`line<k>_rd_req_valid`         in     1        read request valid
`line<k>_rd_req_ready`         out    1        read request ready
`line<k>_rd_req_addr`          in     30       line address (byte address bits 35 to 6)
`line<k>_rd_req_tag`           in     8        tag, returned with the line
`line<k>_rd_valid`             out    1        read line valid
`line<k>_rd_ready`             in     1        read line ready
`line<k>_rd_data`              out    512      read line, byte i in bits 8i+7 to 8i
`line<k>_rd_tag`               out    8        the request's tag
`line<k>_rd_poison`            out    1        the line holds an uncorrectable codeword
`line<k>_wr_valid`             in     1        write fill valid
`line<k>_wr_ready`             out    1        write fill ready
`line<k>_wr_slot`              in     6        write slot to fill
`line<k>_wr_data`              in     512      line to store, byte i in bits 8i+7 to 8i
`line<k>_wr_issue_valid`       in     1        write issue valid
`line<k>_wr_issue_ready`       out    1        write issue ready
`line<k>_wr_issue_slot`        in     6        write slot to send to DRAM
`ctl_park_req`                 in     1        controller asks to park; traffic has stopped
`ctl_parked`                   out    1        partitions are off, VDD_MC is down
`ctl_err_irq`                  out    1        a poisoned codeword or a lost log event since the last freeze or core reset
`vreg_mc_en`                   out    1        VDD_MC regulator enable
`vreg_mc_good`                 in     1        VDD_MC power good, asynchronous
`ring_in`                      in     8        register ring input, on `ring_clk`
`ring_out`                     out    8        register ring output, on `ring_clk`
`scan_in`                      in     9        scan chain inputs; chain 8 is on `ring_clk`
`scan_out`                     out    9        scan chain outputs
=============================  =====  =======  ===============================================

Partition ports
---------------

Inside a partition the subchannel number is dropped. Every output is registered
at the partition's pins, and every output is safe at zero, which is the value
that the top's clamps drive.

=======================  =====  =====  =============================================================
port                     dir    width  description
=======================  =====  =====  =============================================================
`dfi_rddata`             in     320    as at the top
`dfi_rddata_valid`       in     1
`dfi_wrdata`             out    320
`dfi_wrdata_en`          out    1
`line_rd_req_valid`      in     1      gated low by the top while the partition is clamped
`line_rd_req_ready`      out    1
`line_rd_req_addr`       in     30
`line_rd_req_tag`        in     8
`line_rd_valid`          out    1
`line_rd_ready`          in     1      gated low by the top while the partition is clamped
`line_rd_data`           out    512
`line_rd_tag`            out    8
`line_rd_poison`         out    1
`line_wr_valid`          in     1      gated low by the top while the partition is clamped
`line_wr_ready`          out    1
`line_wr_slot`           in     6
`line_wr_data`           in     512
`line_wr_issue_valid`    in     1      gated low by the top while the partition is clamped
`line_wr_issue_ready`    out    1
`line_wr_issue_slot`     in     6
`err_valid`              out    1      one event for each corrected or poisoned codeword
`err_poison`             out    1      the codeword was poisoned
`err_codeword`           out    1      codeword 0 or 1 of the line
`err_symbols`            out    3      symbols corrected, 1 to 4; 0 when poisoned
`err_position`           out    6      lowest corrected codeword position, 0 to 39; 0 when poisoned
`idle`                   out    1      no read or issued write is in progress (filled slots do not count)
`ring_in`                in     8      driven with idle bytes by the top while the segment is bypassed
`ring_out`               out    8
`scan_in`                in     9
`scan_out`               out    9
=======================  =====  =====  =============================================================

Data format
-----------

Pins and beats
~~~~~~~~~~~~~~

A subchannel has 40 pins. Pins 0 to 31 are DQ0 to DQ31 and pins 32 to 39 are CB0
to CB7. Device *d* (0 to 9) owns pins 4\ *d* to 4\ *d*\ +3, so devices 0 to 7 hold
data and devices 8 and 9 hold check symbols. A burst is 16 beats, and one DFI
cycle carries eight of them, so a line takes two consecutive DFI cycles. Bit
40\ *b*\ +\ *p* of `dfi_rddata` or `dfi_wrdata` is beat *b* (0 to 7, in time order
within the cycle) of board pin *p*.

Swizzle
~~~~~~~

The board swaps pins within each nibble. Nibble *n* (0 to 9) is pins 4\ *n* to
4\ *n*\ +3, and its ring register ``SWAP<n>`` holds four 2-bit fields. Field *i*
(bits 2\ *i*\ +1 to 2\ *i*) names the board pin 4\ *n*\ +field that carries logical
pin 4\ *n*\ +\ *i*. On reads, logical pin 4\ *n*\ +\ *i* is taken from board pin
4\ *n*\ +field\ *i*. On writes, board pin 4\ *n*\ +field\ *i* is driven with
logical pin 4\ *n*\ +\ *i*. The reset value ``0xE4`` is the identity. A value
that is not a permutation gives undefined data.

Symbols and codewords
~~~~~~~~~~~~~~~~~~~~~

In each DFI cycle, the eight beats of logical pin *p* form one 8-bit symbol,
with beat *b* in bit *b*. The 40 symbols of one cycle are one codeword. The
first cycle of a line is codeword 0 and the second is codeword 1.

Logical pin *p* holds codeword position *p* + 8 for *p* < 32 and position *p* - 32
for the check pins. Position *j* is the coefficient of x\ :sup:`j` of the
codeword polynomial.

Data pin *p* of codeword *c* carries line byte 32\ *c* + *p*.

The code
~~~~~~~~

Each codeword is a Reed-Solomon codeword of 40 symbols with 32 data symbols
over GF(2\ :sup:`8`).

==========================  ==============================================================
field polynomial            x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1 (``0x11D``), primitive element α = ``0x02``
generator polynomial        g(x) = (x + α\ :sup:`0`)(x + α\ :sup:`1`) ... (x + α\ :sup:`7`)
encoding                    systematic: data polynomial d(x) has data pin *p*'s symbol at x\ :sup:`p`, the codeword is d(x) x\ :sup:`8` + (d(x) x\ :sup:`8` mod g(x)), so check symbols sit at positions 0 to 7
syndromes                   S\ :sub:`i` = r(α\ :sup:`i`), i = 0 to 7, S\ :sub:`i` in bits 8i+7 to 8i of a 64-bit syndrome word
==========================  ==============================================================

A codeword is *clean* when all syndromes are zero. It has a *single* error when
S\ :sub:`0` ≠ 0 and S\ :sub:`i+1` = α\ :sup:`j` S\ :sub:`i` for i = 0 to 6 and one
position *j* from 0 to 39. The error value is then S\ :sub:`0`. Any other nonzero
syndrome word is a *multiple* error.

Read channel
------------

Requests and data
~~~~~~~~~~~~~~~~~

The controller gives each read's line address and tag on `line_rd_req_*`, in
the order in which DFI will return the data. A request must be accepted before
the first DFI cycle of its line, and its last DFI cycle must come at most
``ROUND_TRIP_MAX`` cycles after the request was accepted. The controller sends
the DRAM read command only after the request has been accepted. Lines on DFI may be
back to back. `dfi_rddata_valid` is high for exactly two consecutive cycles per
line; the partition pairs each line with the oldest request not yet paired.

The partition counts every cycle with `dfi_rddata_valid` high, in reset and in
the drain too. A valid cycle after an invalid one is codeword 0, and the valid
cycle after a codeword 0 is codeword 1. Read data in the drain is dropped
without setting ``STATUS.UNPAIRED``. After the drain, a codeword 0 with no
request waiting and a codeword 1 whose codeword 0 was not paired are dropped
with their line and set the sticky ``UNPAIRED`` bit. A line is paired four
cycles after its first DFI cycle, so a request accepted up to three cycles
after that cycle, against the rule above, still pairs with it. A line cut by the end of
the drain therefore leaves only its codeword 1, which is dropped and sets
``UNPAIRED``.

Regions
~~~~~~~

Each of the eight regions has a base, a limit and a mode. A line lies in
region *r* when ``REGION<r>.ENABLE`` is set and BASE ≤ address bits 29 to 14 ≤
LIMIT, so regions are in units of 1 MiB. The lowest-numbered matching region
applies. A line in no region uses single-symbol correction.

================  ==============================================================================
mode              outcome for each codeword
================  ==============================================================================
single-symbol     clean: as received. Single: corrected. Multiple: poisoned
device            clean: as received. Single: corrected. Multiple: passed to an iterative
                  engine, which corrects up to four symbols, or else the codeword is poisoned
================  ==============================================================================

A poisoned codeword's 32 data bytes are delivered as they were received, with
the swizzle undone, and `line_rd_poison` is set for the line. The other codeword
of the line is corrected as usual. An error in a check symbol changes no data
byte but is still reported.

Region registers are staged. The ring writes them, and ``CTRL.COMMIT`` makes all
eight regions take effect together. The mode of a line is taken once, when its
codeword 1 is decoded. A line decoded before the commit takes effect uses the
old regions, and every later line the new ones. Which line is the first to see
the new regions is free: the bench must accept either region set for lines that
arrive within 16 cycles of the commit's ring write, and the new set for every
line after that.

Line side
~~~~~~~~~

Lines leave on `line_rd_*` in the order in which they arrived on DFI. Valid and
ready follow the usual rule: once `line_rd_valid` is high, data, tag and poison
stay unchanged until the line is accepted. At most one line is given every two
cycles, so `line_rd_valid` is never high in the cycle after a line was accepted.
When the line side is stalled the read-line buffer fills; the partition then
holds `line_rd_req_ready` low so that every read in flight still has a slot.

A read counts as outstanding from the cycle of its acceptance until its
codeword 1 is decoded, five cycles after its last DFI cycle. With
``READ_INFLIGHT_MAX`` outstanding, the full rate of one line every two cycles therefore holds for round trips of up to
27 cycles. Longer round trips, up to ``ROUND_TRIP_MAX``, are correct but slower.

Uncontended, `line_rd_valid` rises ``READ_LATENCY`` (8) cycles after the line's
last DFI cycle: a line whose second `dfi_rddata_valid` cycle is cycle *n* is
valid from cycle *n* + 8. Uncontended means that the buffer is empty, the line
side is ready and no earlier line is waiting for an engine.

A line with a multiple error in device mode waits in the buffer for the
engines, and every later line waits behind it. At a ``SEARCH_WIDTH`` of 5 its
`line_rd_valid` rises 17 to 22 cycles after *n* + 8, and 23 cycles after for a
fault of device 7 (positions 36 to 39) with later lines arriving back to back
behind it. A line whose multiple-error codewords all have a Berlekamp-Massey
register length L over four is poisoned without the search: its `line_rd_valid`
rises 9 cycles after *n* + 8, or 10 when a later line's first DFI cycle is
*n* + 9.

Request ready
~~~~~~~~~~~~~

`line_rd_req_ready` is registered, and it is low when any of these holds:

- the partition's core reset is asserted, or it is in the ``DRAIN_CYCLES`` after reset;
- the partition is not configured, or a BIST run is active;
- ``READ_INFLIGHT_MAX`` requests are outstanding (accepted and not yet decoded);
- the syndrome queue holds a line, an engine is busy, or both result queue entries are full;
- the read-line buffer has no more free slots than requests are outstanding.

The ready for a cycle is decided in the cycle before without looking at
`line_rd_req_valid`. The count of outstanding requests therefore includes one
for the previous cycle whenever `line_rd_req_ready` was high in it, whether or
not a request was accepted. For example, with 15 reads outstanding and the
ready high in cycle *c* but no request presented, the ready is low in cycle
*c* + 1 and high again in cycle *c* + 2. A controller that presents a request
in every cycle in which it has one never sees this extra low cycle.

At the top the clamps hold it low while the partition is clamped.

Write channel
-------------

Fill
~~~~

The controller writes a line into one of the 64 write slots on `line_wr_*`. A
slot holds its line until it is filled again, a core reset or a BIST run empties
it. `line_wr_ready` is registered. One fill is accepted at least every two
cycles when issues run at full rate.

Issue
~~~~~

An accepted issue on `line_wr_issue_*` reads the slot, encodes both codewords,
applies the swizzle and drives them on `dfi_wrdata` with `dfi_wrdata_en` high.
For an issue accepted in cycle *n*, codeword 0 is on DFI in cycle
*n* + ``WRITE_LATENCY`` (*n* + 6) and codeword 1 in cycle *n* + 7. The latency is
fixed, so the controller can schedule the DRAM write command from the issue.
`line_wr_issue_ready` is low in the cycle after an accepted issue, so issues are
at least two cycles apart and DFI write lines can be back to back. A slot may be
issued any number of times.

Issuing an empty slot sends an all-zero line, which is a valid codeword.

Fill and issue of one slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

An issue accepted in a later cycle than a fill of the same slot always sends the
new line, even when the fill is still waiting for a free cycle of the macros. An
issue accepted in the same cycle as a fill of its slot sends the slot's earlier
contents.

Error reports
-------------

Each partition reports on `err_*` one event for every codeword that was
corrected or poisoned, clean codewords giving none. Events come in the order in
which their lines leave on the line side, codeword 0 before codeword 1, at most
one per cycle, and at most four cycles after the line's first `line_rd_valid`
cycle.

Error log
~~~~~~~~~

The top's error log works in `clk` and takes the events of all eight partitions
in the same cycle.

- Every event is counted in its partition's counters: ``CORRECTED`` for an event
  with ``err_poison`` low, ``POISONED`` otherwise. Counters are 16 bits wide and
  saturate.
- Each partition has a pending entry. An event is *distinct* when its class or
  its position differs from the last event that entered that partition's pending
  entry. The class is single (one symbol), device (two to four symbols) or
  poisoned. Only a distinct event enters the pending entry. If the entry is
  still full, its event is replaced by the new one and ``LOG_DROPPED`` counts it.
- Each cycle the log stores at most one pending entry, taking partitions in
  round-robin order from the one after the last partition served.
- The log holds ``LOG_ENTRIES`` (16) entries in a ring. When it is full the
  oldest entry is overwritten and ``LOG_OVERWRITTEN`` counts it.
- `ctl_err_irq` rises with the first poisoned event or lost log event (dropped
  or overwritten, also with its counter saturated) after a freeze or a core
  reset, and falls at the next freeze.

A write of ``LOG_CTRL.FREEZE`` over the ring takes a snapshot of the counters,
the log and its pointers. The copy is made in `clk` after a handshake, at most
seven `ring_clk` cycles after the write's data byte is sampled on `ring_in`. A
snapshot's log can lack the events still in the pending entries at the copy,
though its counters hold them. The ring reads the snapshot, never the live log,
so a read is consistent however busy the partitions are. ``LOG_CTRL.READY`` is set
once the snapshot is taken. Counting and logging go on during a snapshot. A
core reset clears the counters, the log, the snapshot and `ctl_err_irq`. A
ring reset alone clears ``LOG_CTRL.READY`` and nothing else: the counters and
the log keep counting, and the snapshot reads ``0x00`` until the host writes
FREEZE again. A second FREEZE clears ``LOG_CTRL.READY`` until its new snapshot
is taken.

When two partitions report distinct events in the same cycle, both are counted
and both are stored, one cycle apart, in round-robin order.

Register ring
-------------

Bytes and packets
~~~~~~~~~~~~~~~~~

The ring moves one byte per `ring_clk` cycle from `ring_in` through the top's
node, then through the segments of partitions 0 to 7, to `ring_out`. The idle
byte is ``0x00``. A packet is three consecutive bytes: header, register address,
data. The host sends packets with at least one idle byte between them.

=======  =================================================================
header   meaning
=======  =================================================================
bit 7    1, marks a header
bit 6    1 for a write, 0 for a read
bit 5    DONE: a node has taken the packet
bit 4    NACK: the target refused the packet or is bypassed
3 to 0   HOP: node number, 0 for the top's node and 1 to 8 for partitions 0 to 7
=======  =================================================================

The host sends DONE and NACK low. Bytes that enter during a ring reset, or at
the first three rising edges of `ring_clk` after `ring_rst_n` rises, may be lost
(four edges when the synchronizer's first stage misses the release, five when
`ring_rst_n` was low for less than four `ring_clk` cycles). A packet that loses
a byte this way is lost whole. A packet is never split: it arrives whole or not
at all. A node that sees a header with DONE low and HOP zero is the target: it
sets DONE, performs the write or puts the register's value into the data byte of
a read, and sets NACK if it refused. A node that sees DONE low and HOP nonzero
decrements HOP. Packets with DONE set pass unchanged. A
read of an address that no register uses returns ``0x00`` without NACK; a write to
it or to a read-only register is ignored without NACK.

Each node, the top's and each partition's, delays the ring by exactly two
`ring_clk` cycles. While a partition is bypassed, a node of the same delay in the
top stands in for it: it decrements HOP as the partition would, and answers a
packet addressed to the partition with DONE and NACK set and the data byte
unchanged. Node numbers therefore never change. With no segment bypassed or all segments bypassed, a byte takes 18
`ring_clk` cycles from `ring_in` to `ring_out`.

Partition registers
~~~~~~~~~~~~~~~~~~~

The staged registers live in `ring_clk`. A command written to ``CTRL`` starts a
handshake into `clk`, which copies what the command needs. While it is in
progress (``STATUS.BUSY``), every write to the partition is refused with NACK and has no
effect, so the copied values are stable. The decision is taken on the header
byte, before the address is known. Reads are never refused. A handshake takes at
most 8 `ring_clk` cycles. One started during a core reset completes only after
the partition's reset ends, and every write to the partition is refused with
NACK until then. ``STATUS`` and ``BIST`` show the `clk` domain's state at
most 8 `ring_clk` cycles old.

==================  ======  ========  ===================================================================
address             access  reset     content
==================  ======  ========  ===================================================================
``0x00`` ID         R       ``0xC0``  partition identifier
``0x01`` CTRL       W       -         a command, exactly one bit set (else ignored): bit 0 CONFIGURE,
                                      bit 1 COMMIT, bit 2 BIST_START; reads ``0x00``
``0x02`` STATUS     R       ``0x00``  bit 0 CONFIGURED, bit 1 IDLE, bit 2 DRAINING, bit 3 BUSY,
                                      bit 4 UNPAIRED (sticky until core reset)
``0x03`` BIST       R       ``0x00``  bit 0 RUNNING, bit 1 DONE, bit 2 PASS, bit 3 REFUSED,
                                      bits 7 to 4 failing macros (write 0, write 1, read 0, read 1)
``0x10`` + n        R/W     ``0xE4``  SWAP<n>, n = 0 to 9, staged
``0x20`` + 8r + 0   R/W     ``0x00``  REGION<r> BASE bits 7 to 0, staged, r = 0 to 7
``0x20`` + 8r + 1   R/W     ``0x00``  REGION<r> BASE bits 15 to 8
``0x20`` + 8r + 2   R/W     ``0x00``  REGION<r> LIMIT bits 7 to 0
``0x20`` + 8r + 3   R/W     ``0x00``  REGION<r> LIMIT bits 15 to 8
``0x20`` + 8r + 4   R/W     ``0x00``  REGION<r> MODE: bit 0 ENABLE, bit 1 DEVICE
==================  ======  ========  ===================================================================

Staged registers read back what the ring wrote, not what is in force. Bits that
a register does not use (MODE bits 7 to 2) read zero. A CTRL write that is not
exactly one command bit is ignored and starts no handshake. CONFIGURE is
accepted during the drain after a core reset and takes effect at once, but the
readies still wait for the drain to end. The drain counts as not idle for BIST_START.

================  ==========================================================================
command           effect in `clk`
================  ==========================================================================
CONFIGURE         If the partition is unconfigured and no BIST is running: copies the swap
                  and region registers into force and sets CONFIGURED. Otherwise ignored.
COMMIT            Copies the region registers into force, between two lines. Swap
                  registers are not copied.
BIST_START        If the partition is unconfigured and idle: runs the march test over all
                  four macros, then sets DONE, PASS or the failing macros, and leaves every
                  write slot empty. Otherwise sets REFUSED and changes nothing else.
================  ==========================================================================

CONFIGURED is cleared by a core reset. A command taken before a core reset is not
run again after it, and one sent during a core reset is taken once the reset ends.
A command whose packet reaches the partition's node within two `ring_clk` cycles
before `rst_n` falls is taken either before or after the reset.
The readies rise only when CONFIGURED is set, no BIST runs and the drain time has
ended. A ring reset during a CONFIGURE or COMMIT handshake may leave the command
applied or not, so the host reads ``STATUS`` and repeats the command where needed.

Top node registers
~~~~~~~~~~~~~~~~~~

==================  ======  ========  ===================================================================
address             access  reset     content
==================  ======  ========  ===================================================================
``0x00`` ID         R       ``0x7A``  top identifier
``0x01`` POWER      R       ``0x00``  bit 0 PARKED, bit 1 VREG_MC_EN, bit 2 VREG_MC_GOOD, bits 7 to 4
                                      sequencer state (table below)
``0x02`` SEGMENTS   R       ``0x00``  bit k set: partition k's segment is switched in
``0x03`` LOG_CTRL   R/W     ``0x00``  write bit 0 FREEZE; read bit 0 READY, bit 1 IRQ
``0x04`` LOG_HEAD   R       ``0x00``  snapshot: index of the next entry to be written
``0x05`` LOG_COUNT  R       ``0x00``  snapshot: valid entries, 0 to 16
``0x06``, ``0x07``  R       ``0x00``  snapshot: LOG_DROPPED, low byte first
``0x08``, ``0x09``  R       ``0x00``  snapshot: LOG_OVERWRITTEN, low byte first
``0x10`` + 4k       R       ``0x00``  snapshot: partition k CORRECTED low byte; high byte at ``0x11`` + 4k
``0x12`` + 4k       R       ``0x00``  snapshot: partition k POISONED low byte; high byte at ``0x13`` + 4k
``0x40`` + 2e       R       ``0x00``  snapshot: log entry e, byte 0: bits 5 to 0 position, bit 6
                                      codeword, bit 7 poisoned
``0x41`` + 2e       R       ``0x00``  log entry e, byte 1: bits 2 to 0 symbols, bits 6 to 4 partition,
                                      bit 7 valid
==================  ======  ========  ===================================================================

Snapshot registers read ``0x00`` until the first freeze after a core reset, and
while a freeze is in progress (``LOG_CTRL.READY`` low). A snapshot read during a
core reset may return zero or the new, empty snapshot. ``LOG_DROPPED`` and
``LOG_OVERWRITTEN`` saturate at ``0xFFFF`` like the counters. ``POWER`` takes a new
value once it has been stable for two `ring_clk` samples, so a state that lasts
only a few `clk` cycles may never be seen there.

Power
-----

Sequencer states
~~~~~~~~~~~~~~~~

=====  ==============  ===============================================================================
code   state           outputs and exit
=====  ==============  ===============================================================================
0      RUN             clamps open, clocks on. Exit when `ctl_park_req` is high
1      WAIT_IDLE       exit when every partition's `idle` is high and all segments are switched in
2      BYPASS          asks the ring node to bypass all segments; exit on its acknowledge
3      CLAMP           clamps close, then partition resets assert, then clocks stop (4 cycles)
4      POWER_OFF       `vreg_mc_en` low; exit when synchronized `vreg_mc_good` is low
5      PARKED          `ctl_parked` high; exit when `ctl_park_req` is low
6      POWER_ON        `vreg_mc_en` high; exit when synchronized `vreg_mc_good` is high
7      RESET           clocks on, resets and clamps held for ``WAKE_RESET_CYCLES``
8      OPEN            resets released, clamps open
9      SWITCH_IN       asks the ring node to switch all segments in; exit on its acknowledge
=====  ==============  ===============================================================================

The sequencer registers `ctl_park_req` at the pin, so it acts on the request
one cycle after it is sampled. If `ctl_park_req` falls during WAIT_IDLE the
sequencer returns to RUN. From
BYPASS on, park runs to PARKED, and a withdrawn request only shortens PARKED to
one cycle. Wake never starts before `vreg_mc_good` has been seen low, so a quick
wake cannot take the old power-good level for the new one.

A core reset alone puts the sequencer into POWER_ON, with `vreg_mc_en` high,
clamps closed and partition resets held, so that a reset while parked powers the
partitions up and resets them in order. The ring segments are not touched by a
core reset: the bypass state lives in `ring_clk`, and a ring output's clamp
follows its segment's bypass state, not the sequencer.

The ring node switches a segment out or in only while the stand-in node's two
stages hold idle bytes; it acknowledges once all eight segments agree with the
request. Packets keep flowing during park and wake, and none is lost or split. A
ring that is never idle delays park and wake until it is.

In test mode `vreg_mc_en` is high, all clamps pass data and all clock gates are
open, whatever the sequencer's state.

Loss of VDD_MC outside a park
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing in the top watches `vreg_mc_good` outside POWER_OFF and POWER_ON.
Where the rail is lost in RUN, the clamps stay open, the partitions' outputs
are undefined, and every top output and every top register that they reach
is undefined until the host resets the top. The host must then:

1. stop presenting requests and treat every line in flight as lost: reads
   not returned are not returned, and writes are undefined in DRAM as for a
   core reset (see "Resets");
2. assert `rst_n` and `ring_rst_n` together, as at power-up (see "Resets"),
   either while the rail is still down or once it has returned. The
   sequencer then enters POWER_ON and waits for `vreg_mc_good` to be seen low
   and then high before it wakes the partitions, and the ring bypasses every
   segment and switches it in again;
3. configure every partition again over the ring once `vreg_mc_good` is high
   and the segments are switched in, as after power-up.

The four-state power-cycle simulation (``make sim-power``) runs this
sequence in both orders with traffic on all eight subchannels. A core reset
alone (`rst_n` without `ring_rst_n`) after such a loss is not simulated, and
the ring registers of a partition that lost its rail are then undefined, so
it is not a supported recovery.

Resets
------

================  ==================================================================================
reset             effect
================  ==================================================================================
`rst_n` alone     Every `clk` register of the top and the partitions resets. Partitions become
                  unconfigured and drop DFI read data for ``DRAIN_CYCLES``. Every read request not
                  yet returned on the line side is cancelled, and every write slot is emptied. An
                  issued write whose second codeword has not been driven on DFI is undefined in
                  DRAM: the controller must keep such lines and write them again. The error log
                  and its counters clear. The sequencer enters POWER_ON. Ring traffic goes on, and
                  the staged registers of switched-in segments keep their values.
`ring_rst_n`      Every `ring_clk` register resets except the framing of `ring_in` ahead of node 0,
alone             which goes on through the reset. Staged registers return to their reset values,
                  and all segments are bypassed and then switched in again by handshake. The reset
                  clears every stage of the ring at once, but waits up to two `ring_clk` cycles
                  until no packet is half way out of `ring_out`. A packet that has begun to leave
                  `ring_out` leaves whole, and every other packet on the ring is lost whole.
                  Registers in force in `clk` keep their values, so traffic continues.
partition reset   The sequencer holds a partition's core reset during park and wake. Its ring
                  registers are reset only while its segment is bypassed. A core reset while a
                  partition's segment is switched out (from BYPASS of a park to SWITCH_IN of a
                  wake) returns its staged registers to their reset values.
================  ==================================================================================

`rst_n` must stay low for at least four `clk` cycles. At power-up, `rst_n` and
`ring_rst_n` must be held low together, with both clocks running, for at least
64 ns (eight `ring_clk` cycles). Every ready is low while
the logic behind it is in reset, and rises no earlier than the first cycle after
reset in which the conditions above allow it. A ready can still be high at the
first three rising edges of `clk` after `rst_n` falls (four when the synchronizer
resolves late). A transfer accepted then is cancelled or emptied by the reset
like any other.

Where requests meet
-------------------

=============================================  ================================================================
case                                           outcome
=============================================  ================================================================
fill and issue of one slot                     see "Fill and issue of one slot"
region commit during reads                     each line uses one complete region set; see "Regions"
configure while configured                     ignored; swap changes need a core reset
ring write while a handshake is pending        refused with NACK, no effect
BIST start during traffic or while configured  refused, ``BIST.REFUSED`` set, slots and traffic untouched
configure during BIST                          ignored
ring access during park or wake                the top's node answers; a bypassed partition gives NACK
two partitions' events in one cycle            both counted, both stored in round-robin order
freeze while events arrive                     the snapshot holds every event counted before the freeze
core reset with writes issued                  see "Resets"
read data with no request                      dropped, ``STATUS.UNPAIRED`` set
=============================================  ================================================================
