# Menard-ECC

Menard-ECC is the chipkill ECC data path of a four-channel DDR5 CXL memory
expander, in ASAP7 at 1.066 GHz. Eight identical codec partitions
(`menard_codec`), one per x4 DDR5-8533 subchannel, sit in one row under an
always-on top (`menard_top`). Each partition undoes the board's DQ swizzle,
decodes every half-burst as an RS(40,32) codeword over GF(2^8), corrects one
symbol per codeword in a fast path and up to a whole x4 device in two iterative
engines, and encodes writes on the way back. The top holds the clamps that
isolate the switched VDD_MC rail, the power sequencer, the error log and the
register ring.

![menard_codec routed, coloured by unit](runs/menard_codec_final.png)

The routed partition (run E23, second pass of the final stage, commit 07472be):
read front in orange near the DFI read pins, read back end in blue under the
line-side read pins, engines in red and pink, write path in green, ring node
in yellow, SRAMs in dark grey with their 8.64 um halo, and the reserved M6
bands as blue stripes. Cells that synthesis renamed are light grey.

## Targets and results

Each figure names its run (records in `runs/`) and commit. Bench figures come
from `signoff run --only lock,design,bench,coverage,mutants` on each level.
Layout figures are at SS (setup) and FF (hold) with 5% OCV. Every path through
an SRAM rests on the macro's typical-only view, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| read throughput per partition | at most 2.0 cycles per line | 2.0 | M3 (8e68705), M4 (9700f07) |
| write throughput per partition | at most 2.0 cycles per line | 2.0 | M3, M4 |
| read latency, uncontended | at most 9 cycles | 8 | M3, M4 |
| write latency, issue to first DFI codeword | at most 8 cycles | 6 | M3, M4 |
| reads held per device-fault line | about 16 cycles at `SEARCH_WIDTH` 10 (plan) | 23 at `SEARCH_WIDTH` 5 | bench `device`, 23afa5f |
| partition mutants | at least 85% caught | 28 of 30 (93%), control 20 of 20 | M5 (4270fb5), M8 (d5d8e68) |
| top mutants | at least 85% caught | 29 of 30 (97%), control 17 of 20 | M8 (d5d8e68) |
| coverage, partition and top | every line and branch, or an excluded one with its reason | 100% and 100%; 99.8% and 99.8% (the sequencer's default state unreached), no exclusions | M3, M4 |
| partition size | 27,000 cells planned; sign-off allows 81,000 synthesized | 70,918 synthesized, 83,224 after the final stage E23 (E22: 83,229) | E23 (07472be), V18 (c759af0) |
| top's own size | 14,000 cells planned; sign-off allows 42,000 synthesized | 19,696 synthesized, 52,483 after the final stage E21 (22,031 of them hold buffers) | P16 (f92e2b3), E21 (0a8caf0) |
| partition setup at SS, 0.938 ns | 0 ps | +15.0 ps in sign-off V21 on E23 (V20 on E22: +11.9 ps) | V21 (774b708) |
| partition hold at FF | 0 ps | +5.6 ps in sign-off V21 on E23 | V21 |
| top setup at SS, hold at FF | 0 ps | +61.4 ps setup at SS and +4.5 ps hold at FF in sign-off V19b on E21 (every slack item passes); +9.3 ps and +4.5 ps in the final stage's own extraction | V19b, E21 (0a8caf0) |
| flat setup and hold, top with partitions | 0 ps | on sign-off's netlists and parasitics, both modes at SS and FF: -300.8 ps setup (3,344 endpoints), -47.2 ps hold (1,682 endpoints, input ports straight into the partitions) | F2 (ed56d7b) |
| partition routing | M1 to M6 less the reserved tracks, no overflow | no global-route overflow and no router marker, routing check passes in V21 on E23 | V21 |
| partition utilization | 46% | 45.5% after the final stage E23 (44.5% placed in P25), core 258.336 x 157.680 um | E23, P25 (07472be) |
| channels between partitions | at most 10 um | 9.96 um (floorplan of T27, the partition row of T30 and E21) | T27 (c759af0) |
| SLVT share | at most 25% of cells per level | 0.46% partition final (E23), 1.83% top final (E21) (`scripts/check_slvt.py`) | E23 (07472be), E21 (0a8caf0) |
| one clamp on every VDD_MC net entering VDD logic or a top port | 876 per partition | 7,008 of 7,008 clamped, no cell between a partition output and its clamp (`make check-clamps` script) | E21 (0a8caf0) |
| static IR, DRC, LVS, antennas, equivalence, gate-level simulation | sign-off | partition: IR 0.290% on VDD and 0.289% on VSS against 0.4%, DRC, LVS, equivalence, the rtl check and gate-level simulation pass (V21 on E23). Top, on the previous partition: LVS, equivalence and gate-level simulation pass in V7; VDD_MC 1.73% and VDD 0.38% against 2% in V16 on E19, VSS last solved in V7 at 4.53%; 5,392 M4.W.3 DRC markers in V15 on E18. The kit has no antenna rules | V21 (774b708), V16 (0c18595), V15 (af8c77a), V7 (26c74f1) |

## Status

The design is not signed off: the partition passes sign-off (V21 on E23),
and the top is laid out on the partition's earlier layout E20 and not signed
off. The partition's figures come from commit 07472be (E23, built from an
empty folder, `runs/r16_rebuild_early_views.rst`) and 774b708 (its sign-off
V21), the top's from 0a8caf0 (E21), unless a line names another run and
commit. In the same build the top is routed on the partition's clock-tree
views (U16); its final stage, which reads E23's views, has not run.

**Partition: signed off (V21 on E23).** Built from an empty build folder
at 07472be (P25, K17, R16, E23), the partition's placement and clock tree
gave the figures of the two builds before it (P24 and K16), but routing
gave another database again (R16: -9.2 ps setup, 37 router markers; R15:
-26.3 ps, 46), so the Makefile's repeatable stages repeat only up to the
clock tree. E23 ends at +15.0 ps setup and +5.6 ps hold at 45.5%
utilization, with no slew pin and no router marker, and passes the
floorplan and scan check and the SLVT share (0.46%). Sign-off V21, the
whole `make signoff-codec` at 774b708, gives SIGNOFF PASS: +15.0 ps setup,
+5.6 ps hold, static IR 0.290% on VDD and 0.289% on VSS against 0.4% (maps
in `runs/menard_codec_ir_vdd.png` and `runs/menard_codec_ir_vss.png`, drawn
from V21's voltage files by `scripts/ir_map.py`). Scan shift passes
through all nine chains (`make sim-scan`). The core is 258.336 x
157.680 um for the 46% utilization target. E22, signed off in V20 at
dafd90b, is not kept.

**Top: laid out on E20, not signed off.** The partition's abstract is
larger, so the top's floorplan gives a die of 2,200 x 250 um with 44 x 5
bumps. Global routing first overflowed where the partitions' edge pins lie
in gcell rows that are mostly inside the partitions' obstructions (U10 to
U13, `runs/p23_codec_larger_core.rst`); with the partition row 0.384 um
higher (46a6b04) and M4 derated as the other layers (0672fb3), it routes
with no overflow (U14, `runs/u14_top_e20_route.rst`): -65.1 ps setup and
-23.9 ps hold extracted, 5 router markers. The final stage's first pass
(E21a) repairs hold to +4.5 ps and leaves -59.2 ps of setup at 45 line-side
outputs of partition 5, all behind one clamp enable OR that stood 134 um from
both its driver and its loads. Its second pass moves such cells first
(`flow/menard_top/eco_relocate.tcl`, 0a8caf0) and ends E21 at +9.3 ps setup
and +4.5 ps hold, with no slew pin and one router marker (M3 spacing to VSS
in the north strip). The own checks on E21 (O4, `runs/u14_top_e20_route.rst`)
pass for the floorplan and clamps (`make check-final-top`, `make
check-clamps`), the SLVT share (1.83%), clock insertion against the
partition's views and scan shift through all nine chains of the top (`make
sim-scan-top`). The four-state power-cycle simulation (`make sim-power`)
failed with four-cycle power-up resets, shorter than the interface now
allows, and passed with eight. Sign-off V19 of E21 passed
fourteen groups and was then stopped by the out-of-memory killer at 45.8 GB
in its routing check. V19b, the other groups without routing and drc, passes
lock, lvs, parasitics, electrical and corners, and every timing item (slack
failed only on its stale pending row, now removed): +61.4 ps setup at SS and
+4.5 ps hold at FF. The top's other rows in `signoff/pending` hold what is
still open. E19's own ECO scripts (`flow/menard_top/eco.tcl` and
`eco_balance.tcl`) name E18's cells and run only at commit f46cda2.

**RTL.** RTL freeze is declared at commit b54a06e. Eight changes have been
made since, each with a report as its reason: the partition's assertions
wait for the first reset (5d1f3a5, V2), the partition's status mirror skips
its first copy after a ring reset (1772a49, X1), the top keeps the
sequencer's registers apart from partition 7's copies and each ring
segment's settle counter under its own name (5fd8d05, X1), the engines load
their phase and step decodes from flops (bb9e64e, proved equivalent in X2,
`runs/x2_engine_retime.rst`), each engine keeps one register for
`chunk_select[0]` and `omega_upper_step` and one for `chunk_select[1]` and
`omega_lower_step` (9d55a40, V9), the ring node keeps its command
acknowledge through a core reset (d8d038f), three ring and read-front faults
are mended (d5d8e68: a packet split around a ring reset, a packet cut by a
ring reset on `ring_out`, and unrequested read data across the end of the
drain), and the syndrome queue keeps the engines' nonzero bit (c759af0, E17's
setup miss, the engine proved equal to the reference with the bit tied to
the compare).

Closed:

- RTL of both levels, with the specification (`doc/specification.rst`),
  interface (`doc/interface.rst`), integration notes and the design review
  table; the Python reference model with its unit tests (`model/`).
- Self-checking benches at both levels (the partition bench at its own pins,
  ten runs, and the top-level bench, twelve runs), all passing, with mutants
  and coverage above their bars and in CI.
- Constraints for `func` and `scan_shift` at both levels. In func mode the
  core scan chains are cut for setup at the partition boundary and keep
  their hold checks (A1, `runs/a1_scan_func.rst`).
- The partition, from RTL to GDS by `make gds-codec` (E23), signed off
  (V21), with its floorplan, scan and SLVT checks on E23.
- The project's own checks, each seen to fail on its bad inputs in `make
  check-selftest` (O1, `runs/o1_own_checks.rst`): the partition and top
  floorplan checks (utilization, channels, the reserved M6 share, scan enable
  and scan fan-out), SLVT share, one clamp on each of the 876 outputs of every
  partition, clock insertion and skew against the partition's views, scan
  shift through all nine chains of the partition and through the top's
  chains, the four-state park and wake, and flat timing. CI runs the
  floorplan, placement and IR-map groups (`make ci-selftest`).

Open:

- The top laid out on the current partition: E21 stands on E20, which the
  flow no longer rebuilds. At 07472be the top is routed on the partition's
  views from its clock tree (U16, `runs/r16_rebuild_early_views.rst`: no
  overflow, 4 router markers, -18.7 ps setup and -29.2 ps hold before the
  final stage); its final stage, which reads the final partition's views,
  has not run, so the hand-off holds no LEF abstract, Liberty model or IR
  map of a top on the current partition. The top's views were last written
  from E21 (0a8caf0, record O4 in `runs/u14_top_e20_route.rst`); its IR maps
  in `runs/` are VDD from V16 on E19 only.
- The final stage's timing repair judges placement estimates, not
  extraction: `repair_design`, which runs first, replaces every net's
  extracted parasitics, so the second pass of E22 and of E23 reported no
  setup violation where extraction read -46.8 and -23.2 ps (R16). Reading
  the SPEF again after `repair_design` lets `repair_timing` repair on
  extraction; the stage has not been changed yet.
- The top's sign-off on E21: the routing check (stopped by the out-of-memory
  killer at 45.8 GB in V19), drc, and V19b's groups that had not ended (grid,
  ir, clocks, sdc, constrained, exceptions, macros, levels, goals, faults);
  flat timing across the
  hierarchy and `make ir-maps` on E21. The last figures of each are from E19
  or earlier on the previous partition, in `runs/`. The top's pending rows
  in `signoff/pending` hold them.
- The four-state power-cycle simulation (`make sim-power`) with the
  power-up resets that the interface now asks for (both low together for
  eight `ring_clk` cycles, "Resets") has not run on final netlists. On E21
  with four-cycle resets it failed (O4, `runs/u14_top_e20_route.rst`); with
  eight it passed all nine checks.
- One router marker on E21 (M3 spacing between VSS and a signal net at
  1128.3, 228.9 um), left after the final stage's marker round.
- Top DRC: V15's 5,392 M4.W.3 markers on E18. 4,913 lie over the partitions'
  SRAMs and 181 in the SRAMs' halos, where a probe of E9's GDS (D1,
  `runs/d1_m4_width_probe.rst`) found the macro grid's M4-M5 via pads on the
  SRAMs' M4 supply pins, whose M4 lies in an SRAM layout that the kit does
  not ship. The other 298 lie in the channels east of five partitions and
  have not been read one by one.
- Top IR drop: the last complete solve (V7 on E6) read 4.96% on VDD_MC and
  4.53% on VSS against 2%. V16 on E19 read 1.73% on VDD_MC and 0.38% on
  VDD, and did not solve VSS.
- Top clocks: V7's port skew (155 ps at SS) and clock slew at TT (106.5 ps)
  against 46.9 ps and 60 ps. The top's clocks have not been signed off
  since V7.
- Hold at the ports into the partitions. The top's ports allow 0 ps of hold
  after its registers' mean clock and the partition asks for 20 ps after its
  own, so the top buffers every such port, and each stage's wires move the
  answer again (18,353 hold buffers on E19, 22,031 on E21). A partition input budget that
  matches the top's would put that delay inside the partition once; it has
  not been tried.
- In func mode the partition's port budgets leave the top no room for
  on-chip variation over its clock insertion of about 1 ns. Flat timing (F2,
  ed56d7b) misses hold by up to 47.2 ps at 1,682 input ports straight into
  the partitions, which neither level sees alone.
- The interface document's "Loss of VDD_MC outside a park" gives the host's
  recovery that the four-state simulation runs (both resets, then
  configuration); a core reset alone after such a loss is not simulated and
  not supported.
- The partition is 2.6 times the planned cell count and 263 um wide rather
  than 200 um, so the top is 2,200 um wide rather than 1,670 um.
  `SEARCH_WIDTH` is 5, the nearest setting to the planned size, for more
  cycles per device-fault line.
- One top mutant survives M8 (`runs/m8_ring_drain_tests.rst`) that no legal
  input at the top's ports shows: an issue valid during the one cycle of
  clamp step 0 (M6, `runs/m6_top_survivors.rst`). Two are equivalent by our
  analysis: a BIST finish without its march term, proved by induction on a
  miter of the BIST block, and a write of engine 0's `window[3]` in cycles
  that never read it, equal in 2.95 million decodes of a scratch engine
  bench, where the proof did not finish. The fourth, a lost ring reset of a
  partition's status-mirror primed flag, shows a status from before a park
  only to a read that reaches the partition within a few `ring_clk` cycles
  of its switch-in on wake, which a host cannot aim at.
- An unrequested codeword 0 that arrives after the drain is paired with a
  request accepted up to three cycles after its first DFI cycle, which a
  controller that keeps the interface's rules never does (M8).
- Two partition mutants survive that no input at the partition's ports
  shows (`runs/m5_engine_survivors.rst`): an engine result entry applied for
  a count of one, which no multiple-error codeword gives, and a refill of
  engine 0's `window[3]` in cycles that never read it, proved equal by
  induction.

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command,
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout, the
ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and Python 3 with pytest.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`:

    make -j 4 --output-sync=target ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through placement with its constraint, macro and supply checks and the
floorplan and scan check, and `signoff run --early` on both levels.

Flow targets (each stage runs again only when the content of its inputs
changes, at a fixed thread count: the partition's placement at six threads
and its later stages at ten; the top's placement, clock tree and routing at
five, beside the partition's routing, on the partition's views written from
its clock tree; the top's final stage at twelve, on the final partition's
views, whose abstract must equal the earlier one. A rebuild gave the same
placement and clock tree, but not the same routing, R15 in
`runs/r15_codec_rebuild.rst`):

    make place-codec     partition: synthesis, floorplan, scan, placement
    make check-codec     partition floorplan, scan, constraint, macro and supply check
    make cts-codec       partition clock tree, setup and hold repair
    make route-codec     partition global and detailed routing, fill, extraction
    make final-codec     ECO round of timing repair on the routed partition, routing only the nets that it touched
    make gds-codec       partition GDS
    make check-top       top: partition views from its clock tree, synthesis, floorplan, power grid, placement, check
    make gds-top         top clock tree, routing, the final stage's two passes of repair, and GDS
    make signoff         both levels to GDS, the whole sign-off run on each, and the own checks
    make                 the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, IR maps) in build/handoff;
                         the top's have not yet been built from a final top on the current partition
                         (last LEF and Liberty from E21 at 0a8caf0, on E20; no IR map of its VDD_MC or VSS)

`build/` holds every result; it may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | partition and top-level benches, the SRAM model |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `designs/` | design descriptions for sign-off |
| `flow/` | Tcl flow library: `common/` stages, one folder of settings per block |
| `scripts/` | scan stitching, floorplan checks, generators |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written by the project: generated codeword vectors, flop and clock-gate models for Icarus, bad inputs for the own checks |
