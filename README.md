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

![menard_codec placed, coloured by unit](runs/menard_codec_place.png)

The partition after placement (run P4): read front in orange near the DFI read
pins, read back end in blue under the line-side read pins, engines in red and
pink, write path in green, ring node in yellow, SRAMs in dark grey and the
reserved M6 bands as blue stripes. Cells that synthesis renamed are light grey.

## Targets and results

Each figure names its run (records in `runs/`) and commit. The bench figures
are from `signoff run --only lock,design,bench` on `menard_top` at commit
70551ac, in a CI rehearsal on a fresh clone.

| target | specification | measured | run |
|---|---|---|---|
| read throughput, all eight subchannels | at most 2.0 cycles per line | 2.0 | bench `workload` |
| write throughput | at most 2.0 cycles per line | 2.0 | bench `writes` |
| read latency, uncontended | at most 9 cycles | 8 | bench `latency` |
| write latency, issue to first DFI codeword | at most 8 cycles | 6 | bench `latency` |
| reads held per device-fault line | about 16 cycles at `SEARCH_WIDTH` 10 (plan) | 23 at `SEARCH_WIDTH` 5 | bench `device` |
| partition size | 27,000 cells planned; sign-off allows 81,000 | 70,585 cells synthesized, 66,190 without buffers | P4 (70551ac) |
| top's own size | 14,000 cells planned; sign-off allows 42,000 | 19,442 synthesized; 28,121 placed with 13,907 port buffers | T5 (4914873) |
| partition setup at SS, 0.938 ns, after placement | 0 ps at sign-off; -47 ps at placement | -4.0 ps, TNS -49.6 ps | P4 (70551ac) |
| partition after the clock tree (SS setup, FF hold) | 0 ps | -19.7 ps setup, +8.5 ps hold, at `SEARCH_WIDTH` 10 | K1 (f3b00cc) |
| top setup at SS after placement | 0 ps at sign-off | -259.2 ps, TNS -89.6 ns, worst paths inside the error log | T5 (4914873) |
| SLVT share | at most 25% of cells per level | 1.5% partition, 1.5% top (`check_slvt.py` on the top, and on P3's partition: 2.0%) | P4, T5 |
| one clamp on every VDD_MC net entering VDD logic or a top port | 876 per partition | 7,008 of 7,008 (`check_clamps.py`) | T5 |
| partition utilization | 46% | 46.1% | P4 |
| channels between partitions | at most 10 µm | 9.96 µm | T5 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power | set in the flow; nothing routed yet | - |
| hold at FF, routing, DRC, LVS, static IR | sign-off | not run | - |

## Status

Closed:

- RTL of both levels, with the specification (`doc/specification.rst`),
  interface (`doc/interface.rst`), integration notes and the design review table.
- Python reference model with 48 unit tests (`model/`).
- Self-checking top-level bench: all twelve runs pass on the RTL, with each
  review finding's case in one of them.
- Constraints for `func` and `scan_shift` at both levels; `signoff run --early`
  passes on the placed partition and on the top's netlist.
- Partition flow through scan stitching and placement on a designed floorplan,
  with the floorplan and scan check (`scripts/check_floorplan.py`).
- Top flow through floorplan, power grid, bump plan and placement, with its
  floorplan check (`scripts/check_top_floorplan.py`).
- The project's own checks on the placed databases, each seen to fail once on
  a broken copy: SLVT share (2.0% partition, 1.5% top; `make check-slvt`), one
  clamp on each of the 876 outputs of every partition (`make check-clamps`),
  scan shift through all nine chains of the partition (`make sim-scan`), and a
  four-state park and wake with the partitions' outputs forced unknown
  (`make sim-power`).

Open:

- Not signed off. No routed database, GDS or whole sign-off run exists yet at
  either level, so `signoff/pending` does not exist yet. The partition's clock
  tree stage reached -19.7 ps of setup at SS and +8.5 ps of hold at FF, and its
  global route had no overflow, on a copy of P3's database (run K1); detailed
  routing has not run.
- The partition is 2.6 times the planned cell count and 250 µm wide rather than
  200 µm, so the top is 2,100 µm wide rather than 1,670 µm. No `SEARCH_WIDTH`
  brings the count near 27,000; it is set to 5, the nearest, 485 cells under
  the planned 10, for four more cycles per device-fault line.
- The top misses setup by 259 ps after placement, in the error log's
  round-robin store (run T5), and its own flops are not scan flops yet.
- Mutants: the partition's check catches 25 of 30 (the bar is 26) and 16 of 20
  in control logic. The five survivors and their causes are in `tb/pending`,
  each waiting for a better test. Coverage is not in CI yet.
- Not written yet: flat timing, skew and insertion-delay scripts, IR maps,
  hand-off views beyond the partition's abstract and timing models.
- The four-state power-cycle simulation has run only on the placed netlists,
  with no traffic while VDD_MC drops; the requirement is the final netlists in
  mid-traffic.

RTL freeze has not been declared.

## Building and testing

The project needs these tools on the PATH: the `signoff` sign-off command,
OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and KLayout, the
ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7`, and Python 3 with pytest.
Only SIGNOFF PASS from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`:

    make -j 4 --output-sync=target ci

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants`
on the partition and `--only lock,design,bench` on the top, the partition's
flow through global placement with its constraint, macro and supply checks and
the floorplan and scan check, and `signoff run --early` on both levels.

Flow targets (each stage runs again only when the content of its inputs
changes; `THREADS` defaults to 4 and pins the result):

    make place-codec     partition: synthesis, floorplan, scan, placement
    make check-codec     partition floorplan and scan check
    make cts-codec       partition clock tree, setup and hold repair
    make route-codec     partition global and detailed routing, fill, extraction (not yet run to the end)
    make check-top       top: partition views, synthesis, floorplan, power grid, placement, check
    make check-slvt check-clamps sim-scan sim-power
                         the project's own checks on the placed databases

`build/` holds every result; it may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench and the SRAM model |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `designs/` | design descriptions for sign-off |
| `flow/` | Tcl flow library: `common/` stages, one folder of settings per block |
| `scripts/` | scan stitching, floorplan checks, generators |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `upf/` | power intent |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | test inputs written by the project: generated codeword vectors, flop and clock-gate models for Icarus |
