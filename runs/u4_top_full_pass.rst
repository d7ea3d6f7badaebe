P16 to V7: the top on E5's views, routed with CUGR
==================================================

The top was laid out again from synthesis on the views of E5, the routed
partition of 816eaa8, with the kept sequencer registers of 5fd8d05, the
south taps and channel-end buffers of the tree stage, and the grid's
0.078 um cut pitch (``runs/t16_top_south_tap.rst``). Each stage ran from
``make`` at the Makefile's thread counts, and the routing stage on CUGR in
two sessions (commit 029e585).

Placement and tree
------------------

Placement P16 meets setup but for one endpoint, and the tree stage T18 ends
at -51.0 ps on the line-side write inputs into the partitions::

  worst setup slack (ps)  -0.4      (P16, 29,282 cells, utilization 62.0%)
  worst setup slack (ps)  -51.0     (T18, 110 endpoints, line0_wr_valid to u_codec0/line_wr_valid)
  worst hold slack (ps)   7.6       (T18, 2,471 hold buffers, 352 clock delay cells)

As designed (``partition_lead_ps``), the partitions' registers lead the top's
on the mean of SS and FF, by 83 to 108 ps at SS and 24 to 33 ps at FF. At
SS those 83 to 108 ps come off the budget of every input into a partition.

Routing on CUGR
---------------

T17 had shown that FastRoute takes the nets that cross the partition row
through the channels on M3, where CUGR takes them over the partitions on M7
(-627.9 ps against -82.9 ps at the first estimate). A trial on T17's tree
then showed two faults of CUGR within one session:

- a second ``global_route -use_cugr`` after repair read 267 overflow and
  stopped with GRT-0076, because CUGR keeps its routing graph from the first
  call
- ``global_route -start_incremental -use_cugr`` around ``repair_design``
  sent the repaired design's nets back through the channels, from -82.9 ps
  to -621.9 ps, although repair had resized one cell

The routing stage therefore runs twice for the top: ``ROUTE_PHASE=global``
routes with CUGR, repairs slew and capacitance and writes ``5_repair.odb``,
and ``ROUTE_PHASE=detail`` routes that database afresh with CUGR in a new
session and then in detail. The partition keeps its single session.

U4's global route has no overflow and reads -83.2 ps setup and -11.5 ps
hold. Detailed routing reached no violation by its iteration 17, counting
from 0 (4,945 after the first), and the top's M7 carries 16,430 um of signal wire,
against 664 um in U3::

  global route: overflow 0, worst setup -83.2 ps, total -5803.0 ps, worst hold -11.5 ps
  worst setup slack (ps)  -51.5     (108 endpoints, core_rst_n_reg to u_error_log.corrected[57]_reg)
  worst hold slack (ps)  -47.9      (2,692 endpoints, line0_wr_data[136] to u_codec0/line_wr_data[136])
  router violations  0

Extraction moves the partitions' clock pins later at FF than the tree
stage's estimate (u_codec0 from 396 to 451 ps), so the lead at FF is gone
and the inputs into the partitions miss hold by up to 48 ps. At SS the same
shift gives those inputs setup back, and the worst setup path is now the
error log's reset.

The final stage
---------------

E6 took four attempts, each of which ended on a fault of the tools rather
than of the design:

===========================================  =============================================
attempt                                      end
===========================================  =============================================
ECO on the wired database, as E3             ``EST-0104 inconsistent parasitics state``: the
                                             SDC's placement estimate was stale once the
                                             fillers were removed
the same with a fresh estimate first         ``RSZ-0074``: setup repair found the CUGR
                                             guides of ``net14976`` reaching 1 of 3 pins
no global route before repair                segmentation fault in ``repair_timing``
                                             (``UnbufferMove``), which forces global-route
                                             estimates on a routed design
every wire removed, then repair              repair completes; CUGR on the repaired
                                             netlist in a new session stops with
                                             ``GRT-0076 Net _00804_ does not have route
                                             guides``, also with the guides cleared
===========================================  =============================================

``_00804_`` is a three-pin net that hold repair had given a buffer; CUGR
returned no route for it. A hold-only ECO on the wired top, with FastRoute's
incremental route, spent more than an hour in hold repair, routing globally
again after every buffer, and was stopped.

The committed stage (26c74f1) therefore runs in two sessions.
``FINAL_PHASE=eco`` removes every signal wire, estimates from placement,
reads the routing stage's SPEF over it and repairs, so that repair keeps the
extracted values of the nets that it does not touch. ``FINAL_PHASE=route``
routes the whole top again with FastRoute and in detail. Repair met hold but
for 3.7 ps with 8,714 hold buffers at 3,830 endpoints, nearly all inputs into
the partitions, and left setup at -51.3 ps on six endpoints. FastRoute then
took the nets across the partition row through the channels again::

  final: after the ECO and a global route, setup -632.4 ps (1606 endpoints), hold -0.9 ps, 152 slew violations
  final: setup -295.3 ps (total -36308.5, 1563 endpoints), hold -19.1 ps (total -599.0, 63 endpoints)
  slew and capacitance violations  79 0
  router violations  1

Detailed routing fell from 7,625 violations to one by its seventh iteration
and kept that one, an M3 spacing marker between VSS and ``net16169`` at
(188.71, 41.60) um. M7 carries 793 um, against U4's 16,430.

===============================  ===============  ===============
figure                           U4 (routed)      E6 (final)
===============================  ===============  ===============
setup WNS at SS (ps)             -51.5            -295.3
setup endpoints                  108              1,563
hold WNS at FF (ps)              -47.9            -19.1
hold endpoints                   2,692            63
slew violations                  0                79
router markers                   0                1
signal wire on M7 (um)           16,430           793
===============================  ===============  ===============

The worst setup paths of E6 are the clamp state crossing to the south strip
(``clamp_open_reg`` to ``open_south_q``, -286 ps) and the south reset
synchronizers' scan inputs, the same class as in E3. The routed database of
U4 was better on setup than any final database so far, and the stage that
keeps its wires is still missing.

Why so many hold buffers
------------------------

The inputs into the partitions are budgeted against the register that
``at_mean_arrival`` picks when the SDC is read. The routing and final stages
read it straight after their database, on placement estimates (f39204d), and
the pick there is an error-log snapshot register behind the log's clock gate
and 13 delay cells. On U4's extraction that register is clocked at 532 ps at
FF, where ``make check-insertion`` on E6 puts the mean of the top's registers
at 610.9 ps, so every input into a partition was checked for hold against a
clock about 79 ps early, and the ECO answered with 8,714 buffers. Sign-off
reads the SDC with its own parasitics and picks again. Reading the SDC once
more after the SPEF, before the ECO, is the fix to try first.

V7: sign-off on E6
------------------

V7 is ``make signoff-top`` (``signoff run signoff/menard_top.toml -j 8
--record``) on E6 and its GDS, with E5's partition views and GDS, at commit
26c74f1. The checks that had ended when this record was written::

  PASS  lock, rebuilt, size, equiv (6 of 6), structure, design, bench (16 of 16), gatesim (24 of 24),
        coverage, placement, lvs (7 of 7), power, crossings (9 of 9), grid (9 of 9), macros
  N/A   frozen, antenna
  FAIL  rtl          fail pending/*: nothing fails under the pending row menard_top:rtl: remove the row
  ERROR mutants      c++: fatal error: Terminated signal terminated program cc1plus

The rtl check itself passes: its one failure is the stale pending row, since
the synthesized top keeps the RTL's register names (5fd8d05). The mutants
check ended in an error because its compiler was stopped by hand while memory
ran out beside the top's scan shift simulation; the top's mutants were not
judged in V7. The sign-off read of E6's DEF, with about six million filler
cells, took 35 GB. Slack, electrical, clocks, IR, DRC and routing had not
ended, and the own checks of E6 that ran are the top floorplan, SLVT and
clamp checks (all pass) and the clock insertion check, which fails with the
partitions 61 to 132 ps ahead of the top's registers at SS and 60 to 94 ps
at FF against 46.9 ps. The scan shift and four-state simulations and flat
timing were not run on E6.

DRC ended later in the run. The V6 spacing markers of V3 are gone, since the
grid's stacks have a 0.078 um cut pitch, and two other rules fail::

  fail rule/M4.W.3: 6165 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (1577.47, 45.41) ...
  fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (2041.02, 111.15) ...

The first M4 markers lie just inside the south-west corner of u_codec6
(placed at 1575.12, 43.20 um), and the M5 ones on the east edges of
u_codec5 and u_codec7 at y = 111 um. Their cause has not been looked into.

Timing and electrical rules, later in the run, read E6's figures::

  fail setup/func/SS: -0.29534 ns, g_control[1].u_control.open_north_q[0]_reg/QN to
       g_control[1].u_control.u_south_reset_sync.stage1_reg/SI; 1204 of 11018 endpoints miss
  fail hold/func/FF: -0.019065 ns, core_rst_n_reg/QN to u_error_log.report_valid[3]_reg/D; 63 of 11049 endpoints miss
  fail setup/scan_shift/SS: -0.17927 ns, rst_n to g_control[0].u_control.u_south_reset_sync.stage1_reg/D; 4 endpoints
  fail slew/func/SS: 79 pins over; worst wire15926/A 1.508 ns (at most 0.32)

V3 on E3 had -300.8 ps setup at 211 endpoints and -33.0 ps hold.

The top's static IR drop was computed for the first time, with the supplies
fed at the bumps. VDD passes, and the two rails that feed the partitions
fail::

  fail drop/VDD_MC: 4.9649 % (at most 2), 34.8 mV at u_codec0 (139.656, 122.224)
  fail drop/VSS: 4.5316 % (at most 2), 31.7 mV at u_codec1 (399.744, 121.84)

Both worst points lie inside a partition, in the middle of its height, so the
drop is the partitions' current through the top's M7 straps and the
partition grid under them. It has not been split into the two levels' shares.

The clocks check passed 11 of its 16 items. The port registers of the south
strip, ``g_control*.open_south_q`` among them, arrive at 0.79 to 0.84 ns at SS
against a mean of 0.942 ns, so the port skew reads 155 ps at SS, 98 ps at TT
and 73 ps at FF against 46.9 ps. The clock slew at TT reaches 106.5 ps
against 60 ps at 26 pins on one leaf, ``clknet_1_1__leaf_clk_tap_net_u_codec2``,
whose wire is 151 um long. The south taps' early arrival comes from the
tree stage's wire estimate. It takes the platform's M5 values, 0.17 fF/um,
and the extracted nets across the partition row have 0.07 to 0.16 fF/um, so
the tree stage had them 40 ps early and the routed top has them 100 to
150 ps early.

The mutants check ran again on its own (``--only mutants``, commit 26c74f1)
and passed 2 of 2 items, with seven mutants alive (4, 8, 26, 94, 96, 97 and
109). Each of them needs a better test.

Fixes for the next top pass, not yet laid out:

- a clock balance on the routed and extracted top ahead of the final stage's
  repair (``flow/menard_top/clock_eco.tcl``), which puts delay cells ahead of
  each early tap and each partition clock gate that leads by too much;
- a partition lead of 20 ps in place of 60 ps, inside the 46.9 ps that the
  clocks check and the insertion check allow;
- leaves of 25 um in place of 40 um for the clock slew at TT;
- the grid of I1 (``runs/i1_top_grid.rst``) for the VDD_MC and VSS drop.
