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

The routed partition (run E17, second pass of the final stage, commit b470ad9): read front in orange near the
DFI read pins, read back end in blue under the line-side read pins, engines
in red and pink, write path in green, ring node in yellow, SRAMs in dark grey
with their 8.64 um halo, and the reserved M6 bands as blue stripes. The M5
straps are 0.408 um wide since f6356b8. Cells
that synthesis renamed are light grey.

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
| partition size | 27,000 cells planned; sign-off allows 81,000 synthesized | 71,262 synthesized (V10); 85,257 routed in R7 | V10 (de56a43), R7 (816eaa8) |
| top's own size | 14,000 cells planned; sign-off allows 42,000 synthesized | 19,696 synthesized, 29,282 placed, 41,329 after the final stage (8,714 of them hold buffers) | P16 (f92e2b3), E6 (26c74f1) |
| partition setup at SS, 0.938 ns | 0 ps | -90.6 ps (39 endpoints, the syndrome queue's `read_pointer[2]` to engine 0) in sign-off V13 on E17; -78.1 ps in V11 on E15; +1.4 ps in V10 on E13 (both modes) | V13 (b470ad9), V11 (21b18bb), V10 (de56a43) |
| partition hold at FF | 0 ps | met in V13 on E17 (+1.5 ps in the flow), +3.8 ps in V11 on E15, +5.6 ps in V10 on E13 | V13, V11, V10 |
| top setup at SS, hold at FF | 0 ps | -0.2 ps setup (`line7_wr_data[130]` into u_codec7) and -6.4 ps hold (`line0_wr_issue_valid` into u_codec0), one endpoint each, in the final stage's extraction of E19; -18.1 ps setup and -11.4 ps hold in sign-off V14 on E18; met in V12 on E16, on the RTL before d8d038f | E19 (0c18595), V14 (7f94b1e), V12 (bff8518) |
| flat setup and hold, top with partitions | 0 ps | on sign-off's netlists and parasitics, both modes at SS and FF: -300.8 ps setup (3,344 endpoints), -47.2 ps hold (1,682 endpoints, input ports straight into the partitions) | F2 (ed56d7b) |
| partition routing | M1 to M6 less the reserved tracks, no overflow | no global-route overflow and no router marker, routing check passes in V13 on E17; V11 on E15 had 3 M3 spacing markers to VSS and one open net | V13 (b470ad9), V11 |
| partition utilization | 46% | 49.2% after the final stage E17 (48.0% placed in P22), 49.4% on E15 and E13, where the floorplan check allows 3 points; core fixed at 245.808 x 153.360 um | E17, P22, E15 |
| channels between partitions | at most 10 um | 9.96 um | T5 (4914873) |
| SLVT share | at most 25% of cells per level | 0.71% partition final (E17), 2.98% top final (E19) (`scripts/check_slvt.py`) | E17, E19 (0c18595) |
| one clamp on every VDD_MC net entering VDD logic or a top port | 876 per partition | 7,008 of 7,008 clamped, no cell between a partition output and its clamp (`make check-clamps` script) | E19 (0c18595), E16 (bff8518) |
| static IR, DRC, LVS, antennas, equivalence, gate-level simulation | sign-off | partition: IR 0.328% on VSS and 0.278% on VDD against 0.4%, DRC, equivalence, the rtl check, gate-level simulation and the connectivity trace for LVS pass (V13 on E17, b470ad9); V11 on E15 had one open net; V10 on E13 read 0.455% and 0.407%. Top: LVS, equivalence and gate-level simulation pass, IR 4.96% VDD_MC and 4.53% VSS against 2% (VDD passes), 5,392 M4.W.3 DRC markers in V15 on E18 (V7 on E6 had 6,165 and 4 M5.S.2). The kit has no antenna rules | V13, V11, V10, V7 (26c74f1), V15 (af8c77a) |

## Status

The design is not signed off. The figures here come from commit 0c18595 and
earlier, each with its run and commit, unless a paragraph names another.

**Partition.** The partition is being laid out again on d5d8e68's RTL (P22,
K14, R13, E17, `runs/r13_codec_ring_rtl.rst`), because the RTL of both
levels changed after E15 (d8d038f and d5d8e68). Placement, clock tree and
routing end at -13.5, +20.4 and -38.3 ps of setup, and routing leaves 26
router markers in the band between the second and third reserved M6 bands,
where R12 left 46. The final stage's ECO (E17's first pass) routes to no
marker but ends at -386.7 ps, because one net that it changed came back
from the router at 519 um instead of 158. The final stage therefore runs its
ECO a second time on the extracted result (this commit's Makefile); E17's
second pass, run outside `make` on the first pass's database, ends at
-90.6 ps setup (39 endpoints), +1.5 ps hold and no router marker.
Sign-off V13 on E17 (the whole `signoff run`, b470ad9's configuration)
passes everything but slack (-90.6 ps at 39 endpoints) and slew (25 pins at
SS), both pending: routing, lvs and parasitics (the final stage's open net of
V11 is gone since 1b2e273), static IR (0.278% on VDD, 0.328% on VSS against
0.4%), DRC, clocks, equivalence, the rtl check, gate-level simulation with
M8's new runs, crossings, structure, power, grid, macros and mutants. Its
record reads SIGNOFF FAIL only because three pending rows (routing, lvs,
parasitics) had nothing left under them, and they are removed.

V11 (`runs/r12_codec_wide_straps.rst`), the whole `signoff run` on E15, is
the partition's latest sign-off, on the RTL before d8d038f. Static IR passed
on both rails (0.325% on VSS, 0.318% on VDD against 0.4%), with DRC,
equivalence, the rtl check, gate-level simulation, clocks and mutants. V11
failed on one open net, which the final stage made (mended in 1b2e273), on 3
M3 spacing markers to VSS beside the read SRAMs, on setup at SS (-78.1 ps at
5 endpoints) and on 20 slew pins. V10 on E13 (0.216 um straps) had passed
timing and lvs and failed IR and 2 router markers.

**Top.** The top is laid out on d5d8e68's RTL with E17's views (T25, U9,
E18, `runs/t25_top_routability.rst`; E19a, E19, `runs/e19_top_eco.rst`).
Placement is routability-driven and hold repair after the tree may insert
buffers up to 30% of the instances. The tree ends at -33.4 ps setup and
+2.9 ps hold, routing U9 at no overflow and no router marker. The final
stage runs four passes (0c18595): two of repair on the extracted result
(E18: -18.7 ps setup at partition 5's clamp control to its `line5_rd_data`
outputs, -11.3 ps hold at `line7_wr_issue_valid` into u_codec7), then two
of the top's own ECO scripts. The third (E19a) removes the two delay cells
that the clock balance had put ahead of partition 5's north tap, buffers
the middle of partition 7's two wire-dominated feed spans, buffers the one
slew net and puts delay cells ahead of partition pins with little hold; the
feed split overshot, to -28.8 ps setup at ports into u_codec7 at SS. The
fourth (E19) puts one delay cell ahead of partition 7's clock gate and ends,
extracted, at -0.2 ps setup (one endpoint, `line7_wr_data[130]` into
u_codec7 at SS) and -6.4 ps hold (one endpoint, `line0_wr_issue_valid` into
u_codec0 at FF), with no slew pin and no router marker. 18,353 hold
buffers from repair and 503 delay cells from the ECO scripts sit on the
top, nearly all on ports into the partitions. The
floorplan, clamp, SLVT (2.98%) and clock insertion checks pass on E19;
partition 7's registers now lead the top registers' mean by 11.4 ps at FF,
where they trailed it by 30.9 ps on E18. Sign-off V14 on E18 passed lock, rebuilt, size, equiv,
structure, design, rtl, bench, gatesim and coverage, and, run again on their
own, grid, crossings, macros, power, parasitics, corners and placement; its
timing read -18.1 ps setup and -11.4 ps hold, with one slew pin. DRC alone
on E18 (V15) fails on 5,392 M4.W.3 markers, 4,913 of them over the
partitions' SRAMs, 181 in their halos and 298 in the channels just east of
five partitions. Sign-off V16 on E19 (the layout, timing and logic checks
other than drc, bench, coverage, mutants, gatesim and design) passes lock,
rebuilt, size, equiv, structure, rtl, crossings, placement, power,
parasitics, corners, grid and macros. Electrical finds no pin over a limit and
fails only because its pending row had nothing left under it; the row is
removed. Its slack misses setup at SS by 0.3 ps
(`line7_wr_data[130]`) and hold at FF by 7.0 ps (`line0_wr_issue_valid`),
one endpoint each, both pending. Its IR solves read 1.73% on VDD_MC and
0.38% on VDD against 2%; its ir (VSS not yet solved), lvs, routing and
clocks had not reported when the session ended. The
top's scan shift simulation was stopped on E19 when V16 took the machine's
memory; it and the power-cycle simulation, flat timing, `make views-top`
and `make ir-maps` have not run on E18 or E19.
The top's last complete sign-off is V7 on E6 (`runs/u4_top_full_pass.rst`);
V12 on E16, on the RTL before d8d038f, passed setup, hold, slew, LVS,
equivalence, gate-level simulation and the grid, and its IR, DRC, clocks
and routing were lost with the build folder before they were read. The
hand-off includes the top's LEF abstract and its Liberty models at SS and
FF (`make views-top`, d768865) and the IR maps of both levels (`make
ir-maps`).

**RTL.** RTL freeze is declared at commit b54a06e. Seven changes have been made
since, each with a report as its reason: the partition's assertions wait for
the first reset (5d1f3a5, run V2, both netlists unchanged byte for byte), the
partition's status mirror skips its first copy after a ring reset (1772a49,
X1), the top keeps the sequencer's registers apart from partition 7's copies
and each ring segment's settle counter under its own name (5fd8d05, X1), the
engines load their phase and step decodes from flops (bb9e64e, V5's and V6's
setup miss in the BM step, proved equivalent at the engine's ports in X2,
`runs/x2_engine_retime.rst`), and each engine keeps one register for
`chunk_select[0]` and `omega_upper_step` and one for `chunk_select[1]` and
`omega_lower_step` (9d55a40, V9's rtl check). The sixth keeps the ring node's
command acknowledge through a core reset, so that a command taken before the
reset is not run again after it (d8d038f). It was found by simulation, and the
partition bench's `bist` run now fails on the previous RTL. Three faults
were then mended together in d5d8e68: a packet whose header fell in the
ring's loss window after a ring reset was split, and its data byte could
become a false header; a ring reset that started while a packet was leaving
`ring_out` cut it; and read data with no request across the end of the drain
shifted the pairing of every later line. The ring reset now starts at a
packet boundary of `ring_out`, a framing of `ring_in` that runs through the
reset drops the rest of a packet that node 0 missed, and the read front
numbers codewords from `dfi_rddata_valid` alone. E15 and E16 were laid out
from the RTL before d8d038f and d5d8e68.

Closed:

- RTL of both levels, with the specification (`doc/specification.rst`),
  interface (`doc/interface.rst`), integration notes and the design review table.
- Python reference model with its unit tests (`model/`).
- Self-checking benches at both levels: the partition bench at its own pins
  (ten runs) and the top-level bench (twelve runs), all passing, with mutants
  and coverage above their bars and in CI.
- Constraints for `func` and `scan_shift` at both levels. In func mode the
  core scan chains are cut for setup at the partition boundary and keep their
  hold checks (A1, `runs/a1_scan_func.rst`).
- Partition timing, clocks and logic in sign-off V10 on E13: setup and hold
  in both modes at every corner, clock slew and skew, the rtl check against
  the RTL, equivalence with the synthesized netlist, gate-level simulation,
  structure, crossings, electrical rules, power, grid, macros, DRC on its
  windows, and the connectivity trace that stands in for LVS. Scan shift
  through the nine chains (`make sim-scan`) passes on E17 (and on E13).
- Top sign-off V3 and V4 apart from the pending items: bench, coverage,
  mutants, gate-level simulation on both netlists, structure, crossings (with
  the top's own entries), placement, routing, power, macros, LVS, and on E4
  grid and equivalence. The top's scan shift through all nine chains, the
  four-state park and wake, the clamp check and the floorplan check pass on
  the final database (O3).
- Top flow from RTL to GDS with the partitions from their abstracts, in one
  row with 9.96 um channels and the mirrored copies on track: placement P12
  meets setup, clock tree T13, routing U3 and the final stage E3 to no router
  marker.
- Partition flow from RTL to GDS (`make gds-codec`): synthesis, floorplan
  with scan, placement, clock tree, routing with no global-route overflow,
  the final stage's ECO with fill and extraction, GDS, and the views for the
  top, one session a corner. The core is fixed at 245.808 x 153.360 um.
- The project's own checks, each seen to fail on its bad inputs in
  `make check-selftest` (O1, `runs/o1_own_checks.rst`): the partition and top
  floorplan checks (utilization, channels, the reserved M6 share, scan enable
  and scan fan-out), SLVT share, one clamp on each of the 876 outputs of every
  partition, clock insertion and skew against the partition's views, scan
  shift through all nine chains of the partition and through the top's
  chains, the four-state park and wake, and flat timing. CI runs the floorplan
  and IR-map groups (`make ci-selftest`).

Open:

- Both levels on d5d8e68's RTL: the partition E17 misses setup by 90.6 ps
  (39 endpoints) and has 25 slew pins in V13. The setup misses run through
  nets that its ECO rerouted in the congested band between the second and
  third reserved M6 bands; the slew pins were not read one by one. The top
  E19 misses setup by 0.2 ps and hold by 6.4 ps, one endpoint each, in its
  own extraction. Its final stage's setup repair after each ECO script
  removes buffers (93 and 113), some of them hold buffers on the same ports,
  which is where the hold miss into u_codec0 comes from.
- Hold at the ports into the partitions: the top's ports allow 0 ps of hold
  after its registers' mean clock and the partition asks for 20 ps after
  its own, against a partition lead of about 7 ps at FF, so the top buffers
  every such port, and each stage's wires move the answer again (8,989
  buffers after the tree, 3,733 at global route, 4,835 and 1,002 in the
  final stage's passes). Partition 7's ports keep a window of only a few
  ps between setup at SS and hold at FF (E19). A partition input budget
  that matches the top's would put that delay inside the partition once; it
  needs the partition laid out again and has not been tried.
- Partition sign-off V11 on E15, on the RTL before d8d038f, the previous
  layout: one open net (`net10553`), made by the
  final stage's ECO before 1b2e273 (lvs, parasitics, routing); setup at SS
  -78.1 ps at 5 endpoints, `rst_n` to `bist_fail_mask[2]_reg/D`; 20 slew
  pins at SS and 4 at TT; 3 M3 spacing markers to VSS, two of them beside
  the first read SRAM's data pins (`rdata_read1`) at x 61.9 um, y 69.1 to
  70.2 um, where R9, E9, R11 and E13 had theirs. E15's first marker
  clean-up round cleared two of its three markers, and its second left
  three. The IR maps (`runs/menard_codec_ir_vdd.png` and
  `runs/menard_codec_ir_vss.png`, now drawn from V13 on E17 by `scripts/ir_map.py`)
  show the drop under 0.33% on both rails.
- Partition utilization: 49.2% on E17 (49.4% on E15 and E13) against 46% and the
  floorplan check's 3 points; placement is at 48.0% and the tree, repair and ECO add the rest.
- Top routing across the partition row. The routing stage runs on CUGR in
  two sessions (029e585), since CUGR keeps its graph between calls and its
  incremental mode reroutes through the channels; U4 has 16,430 um on M7 and
  -51.5 ps setup. E6's final stage routed the whole top again with FastRoute
  (-295.3 ps). The final stage now reroutes only the nets that its ECO
  touched, with the SDC read again once the SPEF is in; on the top it first
  ran as E12, on E11's views (`runs/t20_top_e11_views.rst`).
- Top IR drop: V16 on E19 solves VDD_MC at 1.73% against 2% (worst at
  u_codec0), near I1's 1.77% on the floorplan, and VDD at 0.38%; its VSS
  solve had not run when the session ended. The last complete solve, V7 on E6, read
  4.96% on VDD_MC and 4.53% on VSS. The partition's own drop comes on top.
  V16's VDD_MC solve gives one voltage a partition, too few points for a
  map; its VDD map is `runs/menard_top_ir_vdd.png` (drawn by
  `scripts/ir_map.py` from V16's ir folder), and `make ir-maps` has not run
  on E19.
- Top DRC: since 2d636dd the grid's M2 to M7 stacks have a 0.078 um cut
  pitch, and V7 finds none of V3's 136,607 V6 spacing markers. V15 (drc
  alone on E18) finds 5,392 M4.W.3 width markers on the 1,050 windows that
  the deck ran on, and no M5.S.2 marker (V7 on E6 had 6,165 and 4). 4,913
  lie over the partitions' SRAMs and 181 in the SRAMs' halos; the
  partition's own DRC has no M4.W.3 marker. A probe of E9's GDS (D1,
  `runs/d1_m4_width_probe.rst`) finds 3,172 M4 pads that the rule's
  selection flags, all of them over the SRAMs: the macro grid's M4-M5 via
  pads on the SRAMs' M4 supply pins, whose M4 lies in an SRAM layout that
  the kit does not ship. The other 298 lie in the channels, within 2.3 um
  east of the east edges of u_codec2 to u_codec6, and have not been read
  one by one.
- Top clocks: V7's port skew (155 ps at SS) and clock slew at TT (106.5 ps)
  are what the clock balance after routing and the 25 um leaves are for; the
  balance has run only in E12, on E11's views, and the top's clocks have not
  been signed off since V7.
- Clock insertion passes on E16 with little room: u_codec0's registers lead
  the top's by 46.6 ps at SS against the 46.9 ps that `make check-insertion`
  allows (48.9 ps on u_codec6 in E12, 61 to 132 ps on E6). The tree keeps a
  20 ps lead on the mean of SS and FF, and the final stage's clock balance
  brings early taps and partitions back (`runs/t22_top_e15_views.rst`).
- In func mode the partition's port budgets leave the top no room for on-chip
  variation over its clock insertion of about 1 ns. Flat timing (F2) misses
  hold by up to 47.2 ps at 1,682 input ports straight into the partitions,
  which neither level sees alone.
- The interface document's "Loss of VDD_MC outside a park" gives the host's
  recovery that the four-state simulation runs (both resets, then
  configuration); a core reset alone after such a loss is not simulated and
  not supported.
- The partition is 2.6 times the planned cell count and 250 um wide rather than
  200 um, so the top is 2,100 um wide rather than 1,670 um. `SEARCH_WIDTH` is
  5, the nearest setting to the planned size, for more cycles per
  device-fault line.
- One top mutant survives M8 (`runs/m8_ring_drain_tests.rst`) that no
  legal input at the top's ports shows: an issue valid during the one cycle
  of clamp step 0 (M6, `runs/m6_top_survivors.rst`). Two are equivalent by
  our analysis: a BIST finish without its march term, proved by induction on
  a miter of the BIST block, and a write of engine 0's `window[3]` in cycles
  that never read it, equal in 2.95 million decodes of a scratch engine
  bench, where the proof did not finish. The fourth, a lost ring reset of a
  partition's status-mirror primed flag, shows a status from before a park
  only to a read that reaches the partition within a few `ring_clk` cycles
  of its switch-in on wake, which a host cannot aim at. M6's fifth, a
  partition's codeword toggle, is caught since d5d8e68's tests.
- An unrequested codeword 0 that arrives after the drain is paired with a
  request accepted up to three cycles after its first DFI cycle, which a
  controller that keeps the interface's rules never does (M8).
- Two partition mutants survive that no input at the partition's ports shows
  (`runs/m5_engine_survivors.rst`): an engine result entry applied for a count
  of one, which no multiple-error codeword gives, and a refill of engine 0's
  `window[3]` in cycles that never read it, proved equal by induction.

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command,
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout, the
ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and Python 3 with pytest.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`:

    make -j 4 --output-sync=target ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through global placement with its constraint, macro and supply checks and the
floorplan and scan check, and `signoff run --early` on both levels.

Flow targets (each stage runs again only when the content of its inputs
changes; placement runs at six threads and the later stages at eight, so that
a rerun gives the same database):

    make place-codec     partition: synthesis, floorplan, scan, placement
    make check-codec     partition floorplan and scan check
    make cts-codec       partition clock tree, setup and hold repair
    make route-codec     partition global and detailed routing, fill, extraction
    make final-codec     ECO round of timing repair on the routed partition, routing only the nets that it touched
    make gds-codec       partition GDS
    make check-top       top: partition views, synthesis, floorplan, power grid, placement, check
    make gds-top         top clock tree, routing, the final stage's four passes (two of repair, then the top's own ECO scripts) and GDS
    make signoff         both levels to GDS, the whole sign-off run on each, and the own checks
    make                 the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, UPF, IR maps) in build/handoff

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
