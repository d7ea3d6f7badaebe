V2: first whole sign-off run of the top, stopped
================================================

V2 is ``signoff run signoff/menard_top.toml -j 8`` on E2's database and GDS,
with the final partition's views and GDS (E1). It was stopped after 46
minutes, before grid, power, IR, DRC, routing and the timing checks had
reported, so it has no verdict. These checks reported first::

  PASS  lock, rebuilt, size, design, bench (16 of 16), coverage, mutants, macros, placement
  ERROR rtl, structure, crossings, equiv
  FAIL  gatesim      0 of 13 items passed
  FAIL  lvs          1 of 3 items passed

The four logic errors and the final-netlist half of gatesim have one cause:
the tree stage gives each delay cell and its output net the same name, and
Yosys refuses such a netlist::

  ERROR: Cannot add cell `\clk_delay_feed_u_codec1_24116819' because a signal with the same name was already created

Commit ced9a3d names the nets apart. The gate-level runs on the top's
synthesized netlist fail too, at time zero, in every test::

  [0] %Error: codec_read_back.sv:518: Assertion failed in menard_tb.dut.u_u_codec0.u_read_back.write_never_blocked

The assertion is disabled only by the partition's own reset, which at time
zero of the gate-level run is not yet low, while the registers start from
random values. Its guard has to wait for the first reset. That is an RTL
change after freeze, and this report is its reason.

LVS could not trace the connections because the four mirrored partitions
(u_codec1, 3, 5 and 7) are not at their places in the GDS::

  fail gds/cells: 8 cells differ between the GDS and the database: u_codec1 (menard_codec) is not at its place in the GDS, ...

The GDS writer copies each partition's layout without its mirroring, so
``flow/common/gds.py`` has to apply the instance's orientation.

Checks before the first reset
-----------------------------

Commit 5d1f3a5 makes every partition module with assertions wait for the
first reset. A simulation-only flag, set on the first clock edge with
``rst_n`` low, also disables the checks, and synthesis sees neither the flag
nor the checks. We synthesized both levels with ``flow/synth.tcl`` as
``make synth-codec`` and ``make synth-top`` do, and both ``1_synth.v`` files
are byte for byte the same as before. A first version that also left the
write path's assertion process out of synthesis changed the partition
netlist (71,492 cells against 71,221), because it renumbered the names that
Yosys gives and ABC then mapped the logic differently, so that process stays.

The function checks on the new RTL, first the partition and then the top::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 24 s
  PASS  bench        14 of 14 items passed, 85 s
  PASS  coverage     3 of 3 items passed, 94 s
  PASS  mutants      2 of 2 items passed, 334 s

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 102 s
  PASS  coverage     3 of 3 items passed, 904 s
  PASS  bench        16 of 16 items passed, 907 s
  PASS  mutants      2 of 2 items passed, 2085 s

``signoff run signoff/menard_top.toml --only gatesim`` on the same RTL::

  ERROR gatesim      12 of 13 items passed, 347 s
          error final/build: yosys exited with 1: ...: ERROR: Cannot add cell `\clk_delay_feed_u_codec1_24116819' because a signal with the same name was already created ...

=============================  ====================  ==================
gatesim                        V2                    after 5d1f3a5
=============================  ====================  ==================
Synthesized netlist, 12 runs   0 pass (time zero)    12 pass
Final netlist                  not read              not read
=============================  ====================  ==================

Both function runs end in SIGNOFF PARTIAL and the gatesim run in SIGNOFF
FAIL. Every run on the synthesized netlist passes from all four starts (three
random and all ones). The final netlist is still E2's, from before ced9a3d,
so its half of gatesim fails as in V2 until the top is rebuilt through layout.
