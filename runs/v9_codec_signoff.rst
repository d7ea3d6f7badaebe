V9: the partition's sign-off on E11, and X3, the rtl check on one register each
===============================================================================

V9 is ``make signoff-codec`` (``signoff run signoff/menard_codec.toml -j 8
--record``) on E11's database and GDS (``runs/r10_codec_nordff.rst``), the
partition laid out from ffc36e0's RTL and synthesis and finished by the
touched-nets ECO of a8ec103. It took 19 minutes and wrote its figures in
``runs/signoff.csv``::

  SIGNOFF FAIL menard_codec (not signed off): 23 passed; failed: routing, ir, clocks; open: rtl, slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing and IR failed only because their pending rows had nothing left to
hold: both checks pass on E11, and the rows are removed.

=====================  ===========================  ===========================
check                  V8 (E9, b40ef38)             V9 (E11, a8ec103)
=====================  ===========================  ===========================
setup at SS            -36.3 ps, 15 endpoints       -5.8 ps, 19 endpoints
hold at FF             +3.0 ps                      -0.06 ps, 1 endpoint
slew over 320 ps       4 pins (worst 330.6 ps)      0
clock-pin slew at TT   pass                         124.1 ps at 2 pins (60 ps)
static IR, VDD / VSS   under 0.4% / 0.406%          pass / pass
routing                3 router markers             pass
LVS (trace)            2 shorts                     pass
DRC, 84 windows        pass                         pass
RTL registers          84 of 11,122 differ          20 of 11,119 differ
mutants                pass                         pass, survivors 7 and 24
power                  57.4 mW                      57.7 mW
=====================  ===========================  ===========================

Setup misses at 19 endpoints by 29.3 ps in all, the worst
``bist_active_reg/QN`` to ``u_read_back.u_buffer.u_sram1.u_macro/wd_in[24]``;
hold misses by 0.06 ps at one scan input,
``u_read_back.slot_meta[32][5]_reg/QN`` to
``u_read_back.u_syndrome_queue.entries[1][118]_reg/SI``, in func and in
scan_shift at FF.

Clock-pin slew
--------------

The clocks check fails at TT on two ring_clk registers::

  fail slew/func/TT: 124.09 ps (at most 60), u_ring_node.limit_staged[118]_reg/CLK; 2 of 11120 pins over

A timing run at TT and at SS on E11's database and SPEF, and at TT on R10's,
reads the same two pins, ``u_ring_node.limit_staged[118]`` (122.4 ps at TT
in R10, 124.1 in E11, 127.0 at SS) and ``[123]`` (79.7, 82.6, 91.0), with
no other register over 47 ps. Their slew hardly changes with the corner, so
it is the wire's. The tree builder left both registers on
``clknet_1_1__leaf_ring_clk``, the net of ``clkbuf_1_1__f_ring_clk`` that
drives fourteen leaf buffers over 76 by 32 um, and not on a leaf. The clock
tree stage (``flow/common/cts.tcl``) now moves every register that it finds
on an upper tree net to the leaf net whose driver is nearest, and reports the
count.

RTL check
---------

The rtl check's 20 registers are ``root_map[0]`` to ``[9]`` of both engines
(``root_map[0]`` carries the name of ``lower_marked[1]``, the wire that
equals it)::

  fail registers: 20 of 11119 registers' next states differ from the RTL: u_read_back.u_engine0.lower_marked[1], u_read_back.u_engine0.root_map[1], ...

Bits 0 to 9 of ``root_map`` are the search chunks 0 and 1, which
``chunk_select[0]`` and ``[1]`` enable. Since bb9e64e the engine also held
``omega_upper_step`` and ``omega_lower_step``, registers with the same next
state and reset as ``chunk_select[0]`` and ``[1]``, and synthesis merges each
pair (the final netlist has no ``chunk_select[0]_reg`` or ``[1]_reg``). From
a start state in which a pair differs, the RTL's chunk 0 or 1 then differs
from the netlist's, and the check's runs find it; V5, on the RTL before
bb9e64e, had passed the check. The RTL now keeps one register for each pair
(``omega_upper_step`` and ``omega_lower_step`` read ``chunk_select[0]`` and
``[1]``).

X3 is the rtl check alone (``--only rtl``) on a trial floorplan of that RTL,
synthesised with the flow of ffc36e0 in a build folder of its own::

  FAIL  rtl          7 of 8 items passed, 242 s
          fail pending/*: nothing fails under the pending row menard_codec:rtl: remove the row
          note: not a full proof: 1 of 35306 compare points rest on 20000 random cycles (st4_single)

The one failed item is the pending row's, which fails because nothing fails
under it. The same RTL passes ``signoff run --only
design,bench,coverage,mutants`` (survivors 7 and 24, as in V9 and M5). The
partition is being laid out again from it; until then the rows of E11 stand
in ``signoff/pending``.
