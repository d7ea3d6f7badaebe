Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and got only the requirements and the plan. They worked concrete cases through
it (area and pin counts against the floorplan, budgets across the boundaries
and corners, the clock and power plans, and the design's own hazards) and
reported only faults that they could show, each with its failing case. The
first round gave findings F1 to F17. A second reading of the revised plan and
the requirements, with nothing run, gave five more cases, R2-1 to R2-5. The plan
and the interface document were fixed as the table says.

The last column names the test or run that covers each case. The reference
model's unit tests pass, and so do the partition bench's ten runs and the top
bench's twelve (``signoff run --only lock,design,bench`` at commit 6827c54 for
the top, run M3 at 8e68705 for the partition). The scan shift
simulations and the four-state power-cycle simulation have run on the final
databases of both levels (O3), and flat timing on sign-off's netlists (F2).
Sign-off's ``drc`` and ``lvs`` have run at both levels (V1, V3, V4) and
``ir`` at the partition only, so a case that names the top's IR is still
open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - F1
     - A dead x4 device in a device-correction region. Both codewords of every
       line hold four bad symbols and about a dozen reads are still in flight
       after the hold. A single engine held one line and kept no raw data for
       the others, so lines were lost, and it needed 24 to 32 cycles per line.
     - serious
     - Every line is written raw into its buffer slot. Syndromes and slot
       numbers queue, sized for the in-flight maximum. Two engines, one per
       codeword, and corrections are XORed in on the buffer read.
     - ``+test=device`` with the line side stalled, printing
       ``device_hold_cycles``; model device-fault tests
   * - F2
     - `line_rd_hold` was active high, but a clamped partition drives zero,
       which meant "issue reads". `line_rd_req_*` had no ready, so a request
       during wake or reset was lost.
     - serious
     - Every partition output is safe at zero. Each request channel has a
       ready, low in reset, while unconfigured, parked or clamped.
     - ``+test=resets`` (a request in the first cycle after each reset),
       ``+test=park`` (a request during wake)
   * - F3
     - `rst_n` pulses with ten reads in flight. The request queue is cleared,
       the PHY still returns ten lines, and every later read pairs with a stale
       line under a clean syndrome.
     - serious
     - After a core reset the readies stay low and DFI read data is dropped
       for ``DRAIN_CYCLES``, longer than the longest round trip. A core reset
       cancels pending reads and unissued write slots.
     - ``+test=resets``
   * - F4
     - Park stopped clocks before clamping, so a frozen `line_rd_valid` was
       taken twice and a frozen `line_wr_ready` accepted a write that was lost.
       On wake the swap and region registers came back at reset values, and
       lines were poisoned or silently miscorrected.
     - serious
     - Park waits for the controller's stop and every partition's idle, clamps
       first, then stops clocks. Wake runs clocks under reset and clamps. A
       partition stays unconfigured, readies low, until the ring rewrites it.
     - ``+test=park``; four-state power-cycle simulation
   * - F5
     - The `clk`-domain sequencer switched the ring bypass in the middle of a
       packet, without a synchronizer. Bytes were lost, clamp zeros were
       inserted on wake, and framing slipped, so data could be taken as a
       command.
     - serious
     - The bypass select is a `ring_clk` register in the ring node, switched by
       handshake only while the segment holds idle bytes. Segments are filled
       with idle bytes before they are switched back in.
     - ``+test=park`` during ring traffic, ``+test=ring``; sign-off crossings
       check
   * - F6
     - The ring starts BIST while write slots hold data. The march overwrites
       slot 12, and a later issue of slot 12 writes the pattern to DRAM with
       valid check symbols.
     - serious
     - BIST runs only while the partition is unconfigured and idle, otherwise
       the start is refused. A run leaves every write slot empty.
     - ``+test=bist``, ``+test=bist_fail``
   * - F7
     - At the peak workload every partition reports a corrected symbol every
       cycle, eight events per cycle at the top. A log with one write port
       filled at once and kept only the oldest events.
     - serious
     - The log runs in `clk`, counts every event, stores only events that
       differ from the partition's last, serves partitions round-robin,
       overwrites the oldest entry and counts overflows. The ring reads a
       frozen snapshot.
     - ``+test=workload`` (counters and log checked at the end),
       ``+test=ring`` (ring reset alone)
   * - F8
     - 27,000 cells at 0.13 µm² each leave 0.077 µm² for every cell that is
       not a flop, below the smallest NAND2. Hold buffers on the macro inputs,
       taps and growth were left out.
     - serious
     - About 0.16 µm² per cell, a partition core near 200 x 125 µm and a top
       near 1,670 µm wide. Macros in the south corners, so the north edge keeps
       its room for pins.
     - first synthesis cell and area count; floorplan check in CI
   * - F9
     - The top's drop, from bumps 71 µm apart per rail to the partition pins,
       comes to about 1.9 to 2.0% at the workload, above a 1.8% share, while
       a partition's own drop is near 0.2%.
     - serious
     - Partition 0.4%, top 2.0%. Checkerboard bumps, wide M8 and M9 straps,
       feed points as wide as a bump. The top's IR is run early.
     - signoff ir at both levels, with both IR maps
   * - F10
     - The clamp plus the port buffer take about 100 to 120 ps at SS, not the
       60 ps planned. Port buffers at every top port add about 14,000 cells to
       the top.
     - minor
     - The partition budgets carry 120 ps for the top. Every partition port is
       registered at its pins.
     - flat timing
   * - F11
     - Partition ring budgets of 3.26 ns each side leave 4.74 ns inside each
       partition, 9.5 ns between two partitions, over the 8 ns period.
     - minor
     - The ring is registered at every partition's pins, and the partition
       ring budgets are 6.0 ns, so two neighbours and the bypass add to well
       under the period.
     - flat timing
   * - F12
     - The SRAM Liberty charges 2.87 mW for a macro clocked every cycle, and
       sign-off adds its own per-macro power on top. The planned workload mixed
       in writes, which is not the stated peak.
     - minor
     - The workload is the stated peak. Each SRAM counts at least 2 mW. Idle
       macros have their clocks gated.
     - signoff ir (and power) on ``+test=workload``
   * - F13
     - Base, limit and mode crossed in separate handshakes, and for a while a
       region covered another region's addresses in the wrong mode.
     - minor
     - Staged region registers and one commit, applied between two lines.
     - ``+test=regions`` (commit in mid-traffic)
   * - F14
     - A ring reset alone during a log read left the reader's pointer at zero,
       and old events were read again.
     - minor
     - None needed: superseded by F7, since the log is in `clk` and read by
       snapshot.
     - ``+test=ring`` (ring reset alone in mid-traffic)
   * - F15
     - With lines held in stages 7 and 8 by a stall and the buffer empty, a
       bypassing line overwrote stage 7.
     - minor
     - No bypass at all: every line is written to the buffer and read back,
       which already gives the latency of 8.
     - ``+test=device`` (eight line-side stall patterns with device faults),
       ``+test=random``
   * - F16
     - `vreg_mc_en` was a scan flop's output, so scan shift toggled the
       regulator, and chains through an unpowered partition broke.
     - minor
     - `test_mode` forces `vreg_mc_en` high and the clamps open.
     - scan shift simulation
   * - F17
     - A fill of slot 5 waits for a macro cycle while an issue of slot 5 reads
       the macro first and sends the old line.
     - minor
     - The issue takes the waiting fill's data, and the interface document
       states the outcome.
     - ``+test=slots`` (fill and issue of one slot at the shortest gap and in
       the same cycle)
   * - R2-1
     - A device-mode line with a pin fault in codeword 0 and a device fault in
       codeword 1. Codeword 0 is fast-corrected, but its raw syndrome is queued,
       so its engine finds the same symbol and flips it back.
     - serious
     - A codeword that is clean or fast-corrected is queued with a zero
       syndrome word, and an engine returns no correction for it.
     - model test of the fast-corrected codeword; ``+test=regions`` (one
       error at position 5, value 0x21, in codeword 0 and three in codeword 1)
   * - R2-2
     - Park clamped and stopped the partitions before switching their ring
       segments out. The stand-in could not see idle bytes in a stopped
       segment, and a clamped segment fed zeros into a packet.
     - serious
     - Park asks for the ring bypass first, with the segments still clocked
       and unclamped, and clamps, stops clocks and resets only after the ring
       node acknowledges.
     - ``+test=park`` during ring traffic; four-state power-cycle simulation
   * - R2-3
     - After `vreg_mc_en` falls, `vreg_mc_good` is still high for a while. A
       wake requested at once took the old power-good as the new one and
       released reset on a rail that was still falling.
     - serious
     - After `vreg_mc_en` falls the sequencer waits for synchronized
       `vreg_mc_good` low before PARKED or a wake, then waits for its new rise.
     - ``+test=park`` (quick wake); four-state power-cycle simulation
   * - R2-4
     - A core reset while parked left the sequencer in RUN with the clamps
       open on unpowered partitions, and a core reset moved the ring bypass
       state, which belongs to `ring_clk`.
     - serious
     - A core reset puts the sequencer in POWER_ON (`vreg_mc_en` high, clamps
       closed, partition resets held). The ring output clamps follow the ring
       bypass state, which `rst_n` leaves unchanged.
     - ``+test=park`` (core reset while parked), ``+test=resets`` (core reset
       in mid-traffic, ring traffic unaffected)
   * - R2-5
     - A core reset falls between an issue and its second DFI codeword. The
       first codeword may be on DFI and the second never is, so DRAM holds a
       half-written line.
     - minor
     - None in hardware, because the DRAM command was already sent at the
       PHY's fixed write latency. The interface document makes such a write
       undefined, and the controller must write the line again.
     - ``+test=resets`` (core reset with writes issued)
