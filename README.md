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

The routed partition (run E11, commit a8ec103): read front in orange near the
DFI read pins, read back end in blue under the line-side read pins, engines
in red and pink, write path in green, ring node in yellow, SRAMs in dark grey
with their 8.64 um halo, and the reserved M6 bands as blue stripes. Cells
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
| partition mutants | at least 85% caught | 28 of 30 (93%), control 20 of 20 | M5 (4270fb5) |
| top mutants | at least 85% caught | 28 of 30 (93%), control 17 of 20 | M6 (7175a64) |
| coverage, partition and top | every line and branch, or an excluded one with its reason | 100% and 100%; 99.8% and 99.8% (the sequencer's default state unreached), no exclusions | M3, M4 |
| partition size | 27,000 cells planned; sign-off allows 81,000 synthesized | 71,476 synthesized (V8); 85,257 routed in R7 | V8 (b40ef38), R7 (816eaa8) |
| top's own size | 14,000 cells planned; sign-off allows 42,000 synthesized | 19,696 synthesized, 29,282 placed, 41,329 after the final stage (8,714 of them hold buffers) | P16 (f92e2b3), E6 (26c74f1) |
| partition setup at SS, 0.938 ns | 0 ps | -36.3 ps (15 endpoints, all from `rst_n`) in sign-off V8 on E9, the ECO on R9 followed by a full reroute; -7.7 ps (11 endpoints) routed in R10, the rebuild with `-nordff` | V8, E9 (b40ef38), R10 (ffc36e0) |
| partition hold at FF | 0 ps | +3.0 ps in V8 on E9; +5.0 ps routed in R10 | V8, E9, R10 |
| top setup at SS, hold at FF | 0 ps | -295.3 ps setup (1,204 endpoints, south-strip registers clocked across the partition row), -19.1 ps hold (63 endpoints, error log) in sign-off; -51.5 ps and -47.9 ps routed before the final stage | V7 on E6, U4 (26c74f1) |
| flat setup and hold, top with partitions | 0 ps | on sign-off's netlists and parasitics, both modes at SS and FF: -300.8 ps setup (3,344 endpoints), -47.2 ps hold (1,682 endpoints, input ports straight into the partitions) | F2 (ed56d7b) |
| partition routing | M1 to M6 less the reserved tracks, no overflow | no global-route overflow; no router marker after E11's final ECO route or R10's thirteen iterations (rebuilt with `-nordff`); 3 after E9's full reroute, 32 after R9's fifteen iterations; E7's ECO route around the kept wires left 1,187 | E11, R10 (ffc36e0), E9, R9, E7 |
| partition utilization | 46% | 49.1% after the final stage, where the floorplan check allows 3 points (fails on E7 and E9); core fixed at 245.808 x 153.360 um | E7, E9 |
| channels between partitions | at most 10 um | 9.96 um | T5 (4914873) |
| SLVT share | at most 25% of cells per level | 5.37% partition final, 1.40% top final (`make check-slvt` script) | E5, E6 |
| one clamp on every VDD_MC net entering VDD logic or a top port | 876 per partition | 7,008 of 7,008 clamped, no cell between a partition output and its clamp (`make check-clamps` script) | E6 (26c74f1) |
| static IR, DRC, LVS, antennas, equivalence, gate-level simulation | sign-off | partition: IR 0.406% on VSS against 0.4% (VDD passes); DRC, equivalence and gate-level simulation pass, the connectivity trace finds 2 shorts, and the rtl check finds 84 registers behind 16 that synthesis renamed (V8 on E9, b40ef38). Top: LVS, equivalence and gate-level simulation pass, IR 4.96% VDD_MC and 4.53% VSS against 2% (VDD passes), 6,165 M4.W.3 and 4 M5.S.2 DRC markers (V7 on E6). The kit has no antenna rules | V1 (13e78e9), V8, V7 (26c74f1) |

## Status

The design is not signed off. The figures here come from commit ffc36e0 and
earlier, each with its run. The partition's last sign-off is V8 on E9
(`runs/v8_codec_signoff.rst`), laid out from bb9e64e's RTL (P18 to R9 and
the final stage E9, `runs/r9_codec_route.rst`), and the top's is V7 on the
pass over E5's views (P16 to E6, `runs/u4_top_full_pass.rst`). RTL freeze is
declared at commit b54a06e. Four changes have been made since, each with a
report as its reason: the partition's assertions wait for the first reset
(5d1f3a5, run V2, both netlists unchanged byte for byte), the partition's
status mirror skips its first copy after a ring reset (1772a49, X1), the top
keeps the sequencer's registers apart from partition 7's copies and each
ring segment's settle counter under its own name (5fd8d05, X1), and the
engines load their phase and step decodes from flops (bb9e64e, V5's and V6's
setup miss in the BM step, proved equivalent at the engine's ports in X2,
`runs/x2_engine_retime.rst`). A fifth since, in this commit's RTL: each
engine keeps one register for `chunk_select[0]` and `omega_upper_step`, and
one for `chunk_select[1]` and `omega_lower_step`, which synthesis merged
(V9's rtl check, 20 registers; X3 passes it on a trial floorplan,
`runs/v9_codec_signoff.rst`).

Both levels have a routed database, a GDS and a whole `signoff run`. The
partition's V8 (E9) fails the rtl check, since synthesis merged the engines'
16 `divide_denominator` flops into a constant table's read port under new
names; the partition's synthesis now keeps them (`-nordff`). Rebuilt with
it, the partition routes with no router marker at -7.7 ps setup and +5.0 ps
hold (R10, `runs/r10_codec_nordff.rst`). The ECO and full reroute on it
(E10) end with one router marker at -18.3 ps setup and -7.9 ps hold, worse
than R10 itself, so R10 is the better start for the ECO that routes only its
touched nets. That ECO on E10 (E11) routes its 58 changed cells with no
router marker and ends at -5.8 ps setup (19 endpoints) and -0.1 ps hold
(one scan input), with no slew violation. Its sign-off V9 had not ended
at this commit: LVS and electrical pass, and the rtl check still finds 20
registers that differ from the RTL (84 in V8), whose cause has not been
looked into. V8's open items are setup
(-36.3 ps at 15 endpoints, all from `rst_n`), 4 scan-input slew pins, VSS
drop 0.406% against 0.4%, and 3 router markers beside the first read SRAM's
data pins, two of them shorts that the connectivity trace finds. E9 is the
final stage's ECO on R9 followed by a full reroute, since an ECO route
around the kept wires left 1,187 markers (E7, E8). The partition's final
stage is now two stages: that one, then an ECO that routes only the nets
that it touches, for the few paths that the full reroute leaves; the second
has not yet run. The top was routed on CUGR (U4),
which takes the nets across the partition row over the partitions on M7, and
reached -51.5 ps setup and -47.9 ps hold with no router marker. Its final
stage E6 repaired on the extracted values and then routed the whole top with
FastRoute, which takes the crossing nets through the channels again, and
ended at -295.3 ps setup and -19.1 ps hold. Sign-off V7 on E6 fails on
setup (-295.3 ps at 1,204 endpoints, south-strip registers clocked across the
partition row), hold (-19.1 ps at 63 endpoints in the error log), 79 slew
pins, port skew (155 ps at SS against 46.9 ps, the south taps' registers
arriving 100 to 150 ps early), clock slew at TT (106.5 ps against 60 ps on
one 151 um leaf), static IR (VDD_MC 4.96% and VSS 4.53% against 2%) and DRC
(6,165 M4.W.3 width markers along the partitions' lower core edge and 4
M5.S.2 markers), and passes every other check. Every one of these misses is
in `signoff/pending` with its figure (`runs/u4_top_full_pass.rst`).

The fixes for the top's next pass are in the flow but not yet laid out. A
clock balance on the routed and extracted top puts delay cells ahead of each
early tap before the final stage's repair, and that stage now routes only the
nets that its ECO touched (`flow/menard_top/clock_eco.tcl`, tried on T18's
tree). The tree keeps a 20 ps partition lead with 25 um leaves (T18,
`runs/t18_top_lead.rst`): T18a reached -34.2 ps setup and -6.4 ps hold at
global route on the partition's tree-stage views, and T19 -30.8 ps and
+8.6 ps on E9's routed views, with no overflow (`runs/t19_top_e9_views.rst`;
not routed in detail, since the partition's views change again). The grid has M7 straps at
3.6 um, 2.0 um M8 and M9 straps and each bump fed on every strap of its net
under the pad, which takes VDD_MC's drop on the floorplan from 4.96% to 1.77%
(I1, `runs/i1_top_grid.rst`).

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
- Partition sign-off V1 apart from the three pending items: bench, coverage,
  mutants, gate-level simulation, equivalence, structure, crossings (995, all
  listed with their schemes), hold at every corner, DRC, the connectivity
  trace that stands in for LVS, routing, grid and power. The partition's
  floorplan check (`make check-final-codec`) and scan shift through its nine
  chains (`make sim-scan`) pass on the final database.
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
- Partition flow from RTL to GDS: placement P9 (-35.4 ps), clock tree K6
  (-2.0 ps setup, +9.0 ps hold), routing R5 with no global-route overflow and
  one detailed-routing marker, and the final stage E1 with an ECO round,
  a full detailed route to no marker, fill and extraction
  (`runs/r5_codec_route.rst`). The core is fixed at 245.808 x 153.360 um.
  The rebuild at 816eaa8 has run through the final stage (E5) and GDS.
- The project's own checks, each seen to fail on its bad inputs in
  `make check-selftest` (O1, `runs/o1_own_checks.rst`): the partition and top
  floorplan checks (utilization, channels, the reserved M6 share, scan enable
  and scan fan-out), SLVT share, one clamp on each of the 876 outputs of every
  partition, clock insertion and skew against the partition's views, scan
  shift through all nine chains of the partition and through the top's
  chains, the four-state park and wake, and flat timing. CI runs the floorplan
  and IR-map groups (`make ci-selftest`).

Open:

- Partition IR drop: 0.444% on VDD and 0.449% on VSS against the 0.4% share
  in V5 (maps `runs/menard_codec_ir_vdd.png` and `runs/menard_codec_ir_vss.png`,
  drawn from V5 by `make ir-maps`), where V1 had 0.92% and 0.96%. Since
  816eaa8 the M6 straps sit at an eighth of the reserved bands' period beside
  every band and the M5 straps are 0.216 um wide, as C2 estimated
  (`runs/c1_codec_closure_study.rst`). M5
  straps at 2.7 um (estimated 0.23% and 0.28%) doubled the M2 to M5 stacks,
  and detailed routing R6 stalled on their M3 pads (`runs/r7_codec_rebuild.rst`).
- Partition setup: -74.8 ps at 190 endpoints in V6, in the locator engines'
  BM step. With the engines' decodes from flops (bb9e64e) the rebuilt
  partition reads -24.2 ps routed (R9) and -3.8 ps after the final stage
  (E7), whose ECO route left 1,187 markers; it has not been signed off.
- Top routing across the partition row. The routing stage runs on CUGR in
  two sessions (029e585), since CUGR keeps its graph between calls and its
  incremental mode reroutes through the channels; U4 has 16,430 um on M7 and
  -51.5 ps setup. E6's final stage routed the whole top again with FastRoute
  (-295.3 ps). The final stage now reroutes only the nets that its ECO
  touched, with the SDC read again once the SPEF is in, and has not yet run
  on the top.
- Top IR drop: VDD passes in V7, and VDD_MC reads 4.96% and VSS 4.53%
  against 2%, worst inside u_codec0 and u_codec1 at mid height. The grid of
  I1 reads 1.77% on VDD_MC on the floorplan with sign-off's solver, VSS was
  not solved there, and the partition's own drop comes on top.
- Top DRC: since 2d636dd the grid's M2 to M7 stacks have a 0.078 um cut
  pitch, and V7 finds none of V3's 136,607 V6 spacing markers. It finds
  6,165 M4.W.3 width markers, the first inside the south-west corner of
  u_codec6, and 4 M5.S.2 spacing markers on partition edges. The partition's
  own DRC has no M4.W.3 marker. A probe of E9's GDS (D1,
  `runs/d1_m4_width_probe.rst`) finds 3,172 M4 pads that the rule's
  selection flags, all of them over the SRAMs: the macro grid's M4-M5 via
  pads on the SRAMs' M4 supply pins, whose M4 lies in an SRAM layout that
  the kit does not ship. V7's first marker is one of them. The partition's
  sign-off reads the SRAMs as their LEF pins; whether the top's sign-off
  does not, for SRAMs inside a partition, waits for the next top DRC's
  marker list.
- Top clocks: V7's port skew (155 ps at SS) and clock slew at TT (106.5 ps)
  are taken up by the clock balance after routing and the 25 um leaves, not
  yet laid out.
- Partition routing: E9 ends with 3 markers after twenty iterations, two
  M3 shorts and one M3 spacing marker beside the first read SRAM's data pins
  (`rdata_read1`), where R9's nine shorts and E5's two were too; the M3
  tracks between the grid's VDD and VSS via stacks there are the ones that
  the router fills last. On E9 the final floorplan check fails on
  utilization, 49.1% against 46% and its 3 points; the scan shift was last
  run on E7, where all nine chains pass.
- The partitions' registers lead the top's by 61 to 132 ps at SS on E6,
  where the project's insertion check allows 46.9 ps. The tree now keeps a
  20 ps lead on the mean of SS and FF, which T18a reads as 44 to 59 ps at SS
  and 1 to 13 ps the other way at FF. A lead of 0 ps passes the check at both
  corners but left 6,414 hold misses when hold repair stopped at its limit
  (T18b), so `make check-insertion` is expected to fail at SS by up to about
  12 ps (`runs/t18_top_lead.rst`).
- In func mode the partition's port budgets leave the top no room for on-chip
  variation over its clock insertion of about 1 ns. Flat timing (F2) misses
  hold by up to 47.2 ps at 1,682 input ports straight into the partitions,
  which neither level sees alone.
- A weakness of the partition's ring node, found by simulation and not yet
  fixed: a core reset while a CTRL request is pending runs the command again
  after the reset. The partition bench's `bist` run sends BIST_START during a
  core reset and expects it to be taken in the drain, so a fix has to tell a
  request taken before the reset from one that arrived during it. The first
  STATUS or BIST read after power-up could return power-up values rather
  than the documented 0x00 (X1); the RTL is fixed in 1772a49, and the bench
  and coverage pass on it. The interface document's "Loss of VDD_MC outside
  a park" gives the host's recovery that the four-state simulation runs (both
  resets, then configuration); a core reset alone after such a loss is not
  simulated and not supported.
- The partition is 2.6 times the planned cell count and 250 um wide rather than
  200 um, so the top is 2,100 um wide rather than 1,670 um. `SEARCH_WIDTH` is
  5, the nearest setting to the planned size, for more cycles per
  device-fault line.
- Five top mutants survive M6 (`runs/m6_top_survivors.rst`). No legal input
  at the top's ports shows two of them: a partition's codeword toggle, which
  differs only when the drain ends inside a line of unrequested read data
  (on which the RTL itself fails, see the next item), and an issue valid
  during the one cycle of clamp step 0. Two are equivalent by our analysis: a
  BIST finish without its march term, proved by induction on a miter of the
  BIST block, and a write of engine 0's `window[3]` in cycles that never read
  it, equal in 2.95 million decodes of a scratch engine bench, where the
  proof did not finish. The fifth, a lost ring reset of a partition's
  status-mirror primed flag, shows a status from before a park only to a read
  that reaches the partition within a few `ring_clk` cycles of its switch-in
  on wake, which a host cannot aim at.
- A weakness of the partition's read front, found by a scratch simulation in
  M6 and not fixed: when read data that the controller sent with no request
  straddles the end of the drain after a reset, the codeword toggle stays
  high, and every later line is paired from the halves of two lines until the
  next core reset (96 errors over all subchannels). A controller that keeps
  the interface's rules never sends such data, and the interface does not say
  whether the partition must recover from it.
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
    make gds-top         top clock tree, routing, ECO round and GDS
    make signoff         both levels to GDS, the whole sign-off run on each, and the own checks
    make                 the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/handoff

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
