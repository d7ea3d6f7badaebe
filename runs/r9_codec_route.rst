R9: the partition with the engines' decodes from flops, routed
==============================================================

The partition was rebuilt at 6964d9b from the RTL of bb9e64e, whose engines
load their step decodes from flops (X2), with the flow changes since R8: the
SDC is read again once the SPEF is in, hold is repaired at global route, and
the tree's trunk buffers stay off the middle two thirds of the reserved M6
bands. Placement (P18) repeats P17 exactly, and the tree (K10) gains 1.9 ps
of setup over K9::

  P18: worst setup slack (ps)  -2.6   total negative slack (ps)  -7.1
  K10: worst setup slack (ps)  22.2   worst hold slack (ps)  5.6   hold buffers  700
  R9:  global route: overflow 0, worst setup 0.4 ps, total 0.0 ps, worst hold -8.2 ps

Detailed routing took 6,088 s at eight threads and 35 GB, and ended after
fifteen iterations with 32 markers. Extracted, the engines' BM step no
longer shows. What is left is the reset inputs, which fan out across the
partition::

  worst setup paths: slack (ps), startpoint, endpoint
     -24.2  rst_n  u_write_path.slot_valid[20]_reg/D
     -23.7  rst_n  u_write_path.slot_valid[16]_reg/D
  worst hold paths: slack (ps), startpoint, endpoint
      -2.9  ring_rst_n  u_ring_node.access_data[0]_reg/D

=====  ==========  ==========  =================  ========  ==============
run    setup (ps)  TNS (ps)    hold (ps)          slew      router markers
=====  ==========  ==========  =================  ========  ==============
R7     -72.5       -           -18.1 (22)         -         27
R9     -24.2 (45)  -557.4      -2.9 (6)           24 pins   32
=====  ==========  ==========  =================  ========  ==============

Nine of the 32 markers are shorts, all at the first read SRAM's data pins
(``rdata_read1``, around x = 46 um, y = 66 to 69 um), where E5's two shorts
were too. The rest are 19 metal spacing and 4 end-of-line markers.

Twice the run was killed by the kernel's out-of-memory handler while other
work shared the machine, so it was started three times; the database is the
third start's.

E7: the final stage on R9
-------------------------

The final stage now repairs the routed partition in place. Its first two
starts stopped in repair: on a global route of the wired partition, which
left ``net2375`` with a route to 1 of its 31 pins (RSZ-0074), and with the
global router in incremental mode on the first changed pin (GRT-0703). The
third repairs with placement estimates for the nets that it changes, keeps
the extracted values of the rest, and routes the changed nets once repair
is done::

  final: routed setup -24.2 ps (-557.4, 45 endpoints), hold -2.9 ps (-10.7, 6 endpoints)
  final: ECO moved or changed 230 cells, 439 nets rerouted
  [ERROR DRT-1231] Pin u_read_back.line_data\[503\]_reg/SE does not have access point
  final: net2030 loses its wire after DRT-1231
  final: setup -3.8 ps (total -7.6, 3 endpoints), hold 8.9 ps (total 0.0, 0 endpoints)
  router violations  1187

Two scan-enable nets lost their pin access beside new cells and were routed
again. Timing is within 3.8 ps of closure, with no slew or capacitance
violation, but the ECO route's eight iterations left 1,187 markers (651
shorts, 297 end-of-line keep-outs, 154 metal spacing), falling from 1,210 to
1,187 over the last three. The new cells sit on the wires of their
neighbours, and the global route gave every net a guide, so the router
reworks far more than the 439 changed nets. E7's database is not used.

The project's own checks ran on E7's database. The scan shift simulation
passes through all nine chains (1,341 or 1,342 flops each on ``clk``, 404 on
``ring_clk``), and the final floorplan check passes everything but
utilization::

  FAIL  utilization 49.1% against 46% +-3

The final stage's ECO route now gets fifteen iterations, as the routing
stage does, where R9's iterations nine to fifteen took it from 245 to 32
markers. That run, E7b, gave the same timing and still ended with 1,179
markers, falling from 1,187 to 1,179 over iterations nine to fifteen::

  final: setup -3.8 ps (total -7.6, 3 endpoints), hold 8.9 ps (total 0.0, 0 endpoints)
  router violations  1179

More iterations do not take these markers out, so their cause lies in how
the ECO route starts (the new cells over old wires, and a guide for every
net), which has not been looked into.

E8: the ECO route again in a fresh session
------------------------------------------

E7's route ran three times in one session, and each new start began with
the markers of the last (1,177 at the first progress line of the third), so
the final stage now writes ``6_retry.odb`` where the router stops on a pin
without an access point (DRT-1231), and ``scripts/run_final.sh`` routes again
in a fresh session. E8 ran so from R9. Its ECO was E7's to the cell, and the
router stopped on the same two scan-enable nets, each in its first
iteration::

  final: ECO moved or changed 230 cells, 439 nets rerouted
  [ERROR DRT-1231] Pin u_read_back.line_data\[503\]_reg/SE does not have access point
  run_final: routing again in a fresh session, attempt 1
  [ERROR DRT-1231] Pin u_read_back.u_syndrome_queue.entries\[4\]\[125\]_reg/SE does not have access point
  run_final: routing again in a fresh session, attempt 2
      Completing 30% with 1177 violations.
      Completing 60% with 2064 violations.

The third session found E7's 1,177 markers again at the same point, with
nothing carried over, so they are the route's own and not the session's.
E8 was stopped there, in its first iteration. A comparison of E7b's DEF with
R9's names the 230 cells: 206 new (118 BUFx2 hold buffers, 81 BUFx6f and 7
others from slew repair) and 24 resized. Half of E7b's markers lie within
4.4 um of one of them and nine in ten within 11 um. The new nets take long
detours through the crowded middle of the partition: ``net22629``, from a
slew repair buffer to one scan input, spans 17 by 37 um on M2 to M6, and
runs on M3 between the power grid's via stacks at x = 105.1 and 105.4 um
for 10 of its markers, the pattern of R9's own M3 spacing markers at
x = 51.1 and 51.4 um.

The final stage now routes the whole partition again after its ECO
(``eco_reroute_wires`` in ``flow/menard_codec/setup.tcl``): every signal
wire goes, the global route starts from scratch as in the routing stage, and
detailed routing gets twenty iterations, five more than R9, whose markers
were still falling at its fifteenth.

E9: the ECO on R9, then the whole partition routed again
--------------------------------------------------------

E9 is the final stage with ``eco_reroute_wires`` set (commit b40ef38). Its
ECO is E7's (230 cells, 206 of them new); then every signal wire goes, the
global route starts from scratch with no overflow, and detailed routing runs
twenty iterations, which took 1 hour 44 minutes at a peak of 36.5 GB::

  final: routed setup -24.2 ps (-557.4, 45 endpoints), hold -2.9 ps (-10.7, 6 endpoints)
  final: ECO moved or changed 230 cells, 439 nets rerouted
  final: after the ECO and a global route of every net, setup -22.0 ps (8 endpoints), hold 4.3 ps, 0 slew violations
  final: setup -36.5 ps (total -130.8, 16 endpoints), hold 2.7 ps (total 0.0, 0 endpoints)
  slew and capacitance violations  4 0
  router violations  3

The markers went from 39,661 after the first iteration to 15 after the
thirteenth and 3 after the nineteenth: two shorts and one M3 spacing marker
to VDD, all beside the first read SRAM's data pins (x = 49 to 52 um,
y = 67.6 to 68.5 um), where R9's nine shorts were. Every failing setup path
starts at ``rst_n``; the worst crosses a 135 ps wire (``wire2480``, a BUFx16f
into 15.8 fF) and a BUFx5 with 21 loads (122 ps) to
``u_read_back.u_engine0.search_over_reg``. The full route lost 14.5 ps on
the global route's estimate, where the ECO had repaired to -3.8 ps on the
extracted values (E7). The four slew pins are scan inputs (worst 330.6 ps
against 320 ps).

The partition's final stage is now two stages (``make reroute-codec``, then
``make final-codec``): E9's, writing ``6_reroute``, and an ECO on its
extracted values that routes only the nets that it touches, repairing only
what fails (no slew, capacitance or hold margin), so that the few rst_n
paths cost a few cells. That second stage has not yet run.

The second stage's ECO was tried on E9's database and SPEF in a scratch
folder, and stopped before its route to leave the memory to the partition's
rebuild. Repairing only what fails, it inserts 7 buffers (4 for slew, 3 for setup),
resizes 8 cells and swaps one cell's pins, 11 cells new or changed in all,
touching 21 nets, and ends at +6.1 ps on its estimates::

  final: routed setup -36.5 ps (-130.8, 16 endpoints), hold 2.7 ps (0.0, 0 endpoints)
  [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
  [INFO RSZ-0033] No hold violations found.
  final: ECO moved or changed 11 cells, 21 nets rerouted

Whether the router routes those 21 nets without markers has not been seen.
