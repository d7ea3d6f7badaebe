X1: cause of the top's rtl check failure
========================================

The top's sign-off run on E3 fails its comparison of the final netlist with
the RTL on eleven registers, all in the ring node and the sequencer::

  FAIL  rtl          4 of 6 items passed, 141 s
        fail registers: 11 of 1938 registers' next states differ from the RTL: ring_clamp_open[1], u_ring_node.settle[0], u_ring_node.settle[1], g_clock[7].u_core_gate.enable, ring_clamp_open[2] and 6 more
        note: 22 registers of the RTL have no partner: u_ring_node.settle[3][0], ... and 17 more

The other 62 points are the partitions' ``scan_in`` pins and are not covered
here. Since equiv passes between the synthesized and the final netlist, we
looked at synthesis alone. We ran the steps of ``flow/synth.tcl`` on the top
at ed56d7b as ``make synth-top`` does, with a snapshot after each stage of
``synth`` and after ``dfflibmap``, ``opt`` and ``abc``, and once more with
Yosys debug messages. The netlist came out byte for byte the same as
``build/menard_top/1_synth.v``. Every register that goes missing is gone
before ``dfflibmap``, and ``abc`` moves none.

What synthesis does
-------------------

=========================================  ====================================  ===========================================
RTL register                               what happens                          netlist register
=========================================  ====================================  ===========================================
``u_sequencer.clocks_on``                  merged by ``opt_merge`` (first        ``clocks_on_reg``, which also stands for
                                           ``opt`` of ``synth``) into            ``partition_clocks_on[7]``
                                           ``partition_clocks_on[7]``
``u_sequencer.part_reset``                 merged the same way into              ``g_control[7].u_control.part_reset_reg``
                                           ``partition_reset[7]``
``u_ring_node.settle[0]`` to ``[7]``       inferred as an 8 x 2 memory by        ``u_ring_node.settle[0][7:0]`` holds
(2 bits each)                              ``read_slang``, widened by 4 in       segments 0 to 3, ``settle[1][7:0]``
                                           ``memory_share``, mapped to two       segments 4 to 7, two bits each
                                           8-bit rows by ``memory_map``
``g_segment[k].u_stand_in.taken``          constant 0 (``opt_dff``)              removed
``g_segment[k].u_stand_in.taken_write``    unread once ``taken`` is constant     removed
                                           (``opt_clean``)
=========================================  ====================================  ===========================================

The log lines are, for example::

  Cell `$driver$u_sequencer.clocks_on' is identical to cell `$driver$u_sequencer.partition_clocks_on[7:7]'.
  Memory inferred for variable u_ring_node.settle (size: 8, width: 2)
  Widening base width of memory u_ring_node.settle in module menard_top by factor 4.
  Setting constant 0-bit at position 0 on $auto$ff.cc:337:slice$2881 ($sdffe) from module menard_top.

Every failing point reads one of these. ``ring_clamp_open[k]`` is
``switched_in[k]`` under the name of its output net, and it reads
``settle[k]``. The netlist row named ``settle[1]`` holds the RTL's
``settle[4]`` and ``settle[5]``, so ``ring_clamp_open[1]`` and both rows
differ, and ``ring_clamp_open[2]`` to ``[7]`` read RTL registers that have
no namesake. ``ring_clamp_open[0]`` passes because bits 1 and 0 of the row
``settle[0]`` are the RTL's ``settle[0]``. ``g_clock[7].u_core_gate.enable``
(the last partition's ``part_clocks_on``) reads ``partition_clocks_on[7]``,
and ``u_ring_node.u_part_reset_sync.stage1`` reads ``part_reset``. The
stand-in's ``taken_write`` makes eight of the 22 notes but no failure.

Are the merges sound?
---------------------

All of them are. ``clocks_on`` and ``partition_clocks_on[7]`` load the same
``next_clocks_on`` on every edge of ``clk``, in reset too, so they are equal
from the first edge on, and so are ``part_reset`` and ``partition_reset[7]``.
The ``settle`` rows hold the same counters under other names. A stand-in
refuses every access, so its ``taken`` only ever loads 0. From reset it stays
0, and only a start state with ``taken`` high in the data cycle would replace
one data byte by ``0x00``.

We checked this by simulation. A Verilator bench held the top RTL and the
synthesized top netlist side by side, with the kit's cell models and the
sequential models of ``tests/cases``, as ``scripts/sim_scan_top.sh`` builds
them. Each RTL-side partition is the partition RTL, and the netlist's
partitions repeat its outputs, so both tops see the same partitions. The
bench compares all 152 partition inputs every half cycle to make sure that
this holds. Random packets (reads and writes to the top, to every partition
and past the last hop, with gaps of 0 to 3 bytes) ran throughout eight park
requests held for 20 ns to 4 µs (some released before the park was
complete), a ring reset alone, a core reset alone and a ring reset while
parked. The bench
compares the 77 top outputs and 76 internal signals every half cycle of both
clocks once the first reset has ended. These include ``ring_clamp_open``,
``settle`` (by the netlist's packing), every segment's ring bytes in and out,
the partition resets, the clock gate enables and the merged registers. Each
run takes about 4 s::

  packets sent 756, returned 748, of which 671 served by a node
  segment switch events: 21 21 21 21 21 21 21 21
  before the first reset ended: 23 of 223 samples differed
  compared 77 outputs and 76 internal signals at 32769 half-cycle samples
  output mismatches 0 (0 while the partitions' own outputs agree), internal mismatches 0
  partition inputs compared: 152, mismatches 0 (counted in internal)
  lockstep: EQUAL

Eight seeds, each with its own random start of every register on both sides,
give EQUAL. The two tops differ in 13 to 23 samples before the first reset
ends and never after it. Closing the netlist's ``ring_clamp_open[3]`` for one
cycle gives 275 internal mismatches, so the bench does see a difference. The
netlist does not differ from the RTL after reset.

Proposed fix
------------

Both causes can be removed in the top's RTL, which needs this record as its
reason because the RTL is frozen:

- ``(* keep *)`` on the sequencer's ``always_ff`` that holds ``part_reset``,
  ``clocks_on``, ``vreg_mc_en``, ``segments_in_req`` and ``ctl_parked``, as on
  the partition copies beside it
- ``settle`` declared inside ``g_segment`` as ``logic [1:0] settle``, so that
  no memory is inferred and each counter keeps its name

We synthesized this version in a copy of the RTL. The netlist has
``part_reset_reg``, ``g_control[7].u_control.clocks_on_reg`` and
``u_ring_node.g_segment[k].settle[b]_reg``, which are the RTL's names. The
same bench, run against that RTL, gives EQUAL on four seeds. Only
``top_sequencer.sv`` and ``top_ring_node.sv`` change, and neither is in the
partition's file list, so only the top is synthesized again. Its layout then
has to be rebuilt from the floorplan on. The stand-in registers can stay
removed, because keeping them would add 16 flip-flops that do nothing.

The alternative in the flow, ``read_slang --no-implicit-memories``, leaves
both merges in place and names the counters ``settle[0]`` to ``settle[15]``.
It also changes the partition's netlist (71,452 cells against 71,221), even
though no partition array is inferred as a memory. We do not propose it.

=====================================  ==================  =============================  ==================
synthesized top                        E3 (ed56d7b)        RTL fix                        flow option only
=====================================  ==================  =============================  ==================
cells                                  19,754              19,696                         19,676
area (µm²)                             2,028.3             2,025.5                        2,023.3
flip-flops                             1,950               1,952                          1,950
RTL registers without a namesake       22                  8 expected (``taken_write``)   not looked at
WNS / TNS, ideal clocks, SS (ps)       -168.3 / -12,890    -227.5 / -50,011               not run
worst clk to ring_clk slack (ps)       +545.4              +552.6                         not run
=====================================  ==================  =============================  ==================

The timing figures are from OpenSTA on the synthesized netlists before any
buffering. In both, the worst path starts at ``core_rst_n_reg``, whose
unbuffered fanout alone takes 729 and 763 ps. The difference comes from ABC
mapping the whole top again, not from the changed registers. The two kept
flip-flops drive only the ring node's synchronizers, and the counters are on
``ring_clk``, so we expect no change in closure. Placement has to confirm
that.

Not done
--------

We did not run the rtl check on a fixed netlist. That needs the fix in the
RTL and a top rebuilt through the final stage. The bench and the synthesis
variants are kept out of the repository. No partition data traffic ran, so
the partitions' line and DFI outputs were compared only as idle. In a run in
which each top drove its own copy of the partition RTL, the copies answered a
``BIST`` read just after the first switch-in differently (``0x77`` against
``0xE3``). The partition's ring node copies ``status_hold`` into its mirror at
the first handshake after its ring reset, before the ``clk`` side has ever
captured it, so the first ``STATUS`` and ``BIST`` reads after a power-up can
return a power-up value. ``doc/interface.rst`` gives both registers a reset
value of ``0x00``. The partition is signed off and unchanged, and this is
listed as a weakness of its RTL.
