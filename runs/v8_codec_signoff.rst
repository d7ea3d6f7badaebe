V8: the partition's sign-off on E9
==================================

V8 is ``make signoff-codec`` (``signoff run signoff/menard_codec.toml -j 8
--record``) on E9's database and GDS (``runs/r9_codec_route.rst``), the
partition laid out from bb9e64e's RTL, with the final stage of b40ef38. It
took 18 minutes, and wrote the figures in ``runs/signoff.csv``::

  SIGNOFF FAIL menard_codec (not signed off): 22 passed; failed: rtl; open: routing, ir, lvs, slack, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ===========================  ===========================
check                  V5 (E5, 816eaa8)             V8 (E9, b40ef38)
=====================  ===========================  ===========================
setup at SS            -74.8 ps, 190 endpoints      -36.3 ps, 15 endpoints
hold                   +5.2 ps                      +3.0 ps
slew over 320 ps       11 pins (worst 352.8 ps)     4 pins (worst 330.6 ps)
capacitance            0                            0
static IR, VDD / VSS   0.444% / 0.449%              under 0.4% / 0.406%
routing                29 router markers            3 router markers
LVS (trace)            2 shorts                     2 shorts
DRC                    pass                         pass
RTL registers          pass                         84 of 11,122 differ
=====================  ===========================  ===========================

Setup misses only on paths from ``rst_n`` (``rst_n`` to
``u_read_back.u_engine0.search_over_reg/D`` is the worst), which the
retimed engines' BM step no longer leads. The slew pins are scan inputs. The
router's three markers are two M3 shorts and one M3 spacing marker to VDD
beside the first read SRAM's data pins, and the two shorts are the
connectivity trace's. DRC passes on 84 of the die's 416 windows, and has no
M4.W.3 marker there. VSS drop is 0.406% against 0.4% at a clock buffer, and
VDD passes.

The rtl check fails, a failure that V5 did not have::

  fail registers: 84 of 11122 registers' next states differ from the RTL: u_read_back.u_engine0.lower_marked[1], ...
  note: 16 registers of the RTL have no partner: u_read_back.u_engine0.divide_denominator[6], ...
  note: 16 registers of the final netlist have no partner: _127357_, _127358_, ...

Since bb9e64e each engine registers the denominator of its error value
(``divide_denominator``) and looks it up in the constant ``INVERSE`` table.
Yosys's ``synth`` turns the table into a ROM and merges the register into
the ROM's read port, and the flops that it makes for the port have no RTL
name. A synthesis of ``codec_engine`` alone keeps the 8 register bits under
their name with ``synth -nordff`` and has none of them without it. The
partition's synthesis now passes ``-nordff`` (``synth_args`` in
``flow/menard_codec/setup.tcl``); the partition has not yet been laid out
with it, and the row stays in ``signoff/pending``.

Own checks on E9: the final floorplan check passes everything but
utilization (49.1% against 46% and its 3 points). The scan shift
simulation was not run on E9, since the chain list in ``build/`` had
already been rewritten by the next placement.
