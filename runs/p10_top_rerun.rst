P10 to P12, T13: the top again from its floorplan
==================================================

The top was laid out again from its floorplan with the fixes that O2 and V2
called for (commits ced9a3d and 399b9cc): the VDD_MC connection pattern
anchored, the tree's nets named apart from its cells, the partition output
nets kept from repair up to their clamps, and the GDS writer placing mirrored
partitions where the DEF puts them. The partition views are still those of
E1's final partition, written one session a corner.

Placement
---------

The first placement stopped in setup repair::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net g_clamp\[7\].g_core\[11\].u_clamp.data_in

Cloning a clamp, or swapping its input pins, reconnects a pin to the kept
net. Setup repair at the top now runs with ``-skip_pin_swap
-skip_gate_cloning`` (commit 399b9cc), which the repair of the clamp control
trees does not need.

P10 then placed with a single miss group, the sequencer's registers of the
partition controls, which global placement pulls toward their partitions::

  -116.0  19  u_sequencer.step[4]_reg/QN  g_control[7].u_control.clamp_open_reg/D

The path has 360 ps of next-state logic and then 640 ps of buffered wire to
partition 7, while the register's own path onward to the control copies
beside the partition has a whole cycle of wire alone. P11 moved the 24
registers to the sequencer, which moved the miss to the far side::

  -159.0  17  g_control[7].u_control.clamp_open_reg/QN  g_control[7].u_control.open_south_q[0]_reg/D

P12 (commit 7bd782b) puts each partition's three registers half the way to
its partition's centre, less 100 um, so that the logic ahead and the 200 um
down to the south strip are shared evenly between the two cycles. The far
registers stand 370 um from the sequencer, and placement meets setup::

  worst setup slack (ps)  0.6
  setup violating endpoints  0
  0.6  7  g_control[0].u_control.north_gate_n[2]_reg/QN  line0_rd_data[111]

======  =============  ==========  ==========================================
run     WNS (ps)       endpoints   worst path
======  =============  ==========  ==========================================
T12     -113.5         -           step[4] to partition 7's clamp register
P10     -116.0         31          step[4] to partition 7's clamp register
P11     -159.0         20          partition 7's clamp register to its south copy
P12     +0.6           0           north clamp gate of partition 0 to a line port
======  =============  ==========  ==========================================

Clock tree
----------

T13 built the tree on P12 with the flow of commit 7bd782b, in four minutes::

  worst setup slack (ps)  -27.8
  setup violating endpoints  41
  worst hold slack (ps)  4.9
  hold buffers  4065
  clock delay cells  360

  -27.8  line0_wr_valid  u_codec0/line_wr_valid
  -22.5  line0_rd_req_addr[18]  u_codec0/line_rd_req_addr[18]

Setup now misses only on ports straight into the partitions, whose budget the
partition's clock lead takes (below), where T12 missed by 193.5 ps inside the
control copies. The partitions' registers lead the top registers beside them
by 88 to 107 ps at SS and 17 to 24 ps at FF, as ``partition_lead_ps`` asks
(60 ps on the mean of the two corners). The project's insertion check allows
5% of the period (46.9 ps) at each corner, so at SS it fails by design until
the lead is taken out of the tree and the port budgets at the partitions'
inputs are met another way.

Routing and the final stage
---------------------------

U3 routed T13 at four threads with no global-route overflow. Detailed routing
took 32 minutes at 11.9 GB and left one marker. On the extracted parasitics::

  worst setup slack (ps)  -265.6
  setup violating endpoints  653
  worst hold slack (ps)  -149.8
  hold violating endpoints  2071

  -265.6  g_control[2].u_control.south_gate_n[1]_reg/QN  dfi2_wrdata[150]
  -149.8  g_control[0].u_control.south_rst_n_reg/QN  g_control[0].u_control.south_gate_n[0]_reg/D

E3, the final stage, repaired setup and inserted 7,600 hold buffers, changed
or moved 9,256 cells, rerouted 15,575 nets to no marker and extracted::

  final: setup -301.6 ps (total -36846.0, 361 endpoints), hold -33.0 ps (total -97.8, 4 endpoints)
  slew and capacitance violations  65 0

  -301.6  g_control[2].u_control.open_north_q[0]_reg/QN  g_control[2].u_control.open_south_q[1]_reg/SI
  -208.8  g_control[4].u_control.clamp_open_reg/QN  g_control[4].u_control.open_south_q[0]_reg/D
  -187.3  g_control[2].u_control.south_gate_n[1]_reg/QN  dfi2_wrdata[149]
  -33.0   g_control[2].u_control.clamp_open_reg/QN  g_control[2].u_control.open_south_q[1]_reg/D

Every miss above has an end in the south strip, and the cause is the clock
there. Each partition's tap stands in the north strip beside the partition's
clock gate, and the tree builder's leaf clusters take registers from both
strips. In U3 a leaf buffer at partition 0 reached its south registers
through 323 ps of wire, and a leaf at partition 2 delivered its clock
359 ps late with 1,080 ps of slew, where the tree stage's estimate (clock wires on M5 along
Steiner routes) had seen neither. The clock wire across the partition row
has to pass between or over the partitions. The fix is a tap of its own for
each partition's south registers, placed in the south strip and balanced as a
branch behind the partition's top feed, so that the crossing is common to all
of them. It has not been made.

The final stage's ECO also has the fault that run C2 found at the partition:
on the routed database its global route routes no net, so repair sees the
nets that it makes without parasitics (EST-0027 three times in E3's log).

South taps (trial)
------------------

We tried that fix on the branch ``south-tap``. Each partition's ten
south-strip registers get a tap of their own at their centre
(``clk_tap_south_u_codec0`` and so on), driven from the partition's top feed
beside the north tap and balanced as one more branch behind it. ring_clk has
no register in the south strip. T14 built the tree with this change (commit
d7430d7) and T15 with one more (commit 5f34836, below), each on a copy of
P12's database at four threads. Both then ran only the routing stage's
commands up to the end of global routing: global route, slew repair and
timing on global-route parasitics. Neither was routed in detail, extracted
or taken through the final stage. The same commands on T13's database give
U3's first line exactly, and the U3 column's other figures come from that
run.

======================  ==========  ==========  ==========
tree stage              T13         T14         T15
======================  ==========  ==========  ==========
worst setup (ps)        -27.8       -26.3       -34.0
total setup (ps)        -268.5      -600.1      -1,287.1
setup endpoints         41          70          94
worst hold (ps)         +4.9        +8.5        +7.3
hold buffers            4,065       2,892       3,593
clock delay cells       360         338         367
======================  ==========  ==========  ==========

======================  ==========  ==========  ==========
global route            U3          T14         T15
======================  ==========  ==========  ==========
overflow                0           0           0
worst setup (ps)        -398.8      -316.3      -155.9
total setup (ps)        -281,127.4  -327,852.4  -21,570.6
setup endpoints         1,923       5,040       712
worst hold (ps)         -201.7      -334.7      -2.9
total hold (ps)         -3,586.2    -297,805.7  -216.1
hold endpoints          83          6,714       157
======================  ==========  ==========  ==========

The taps do what they were meant to. At global route every south register
gets its clock at 13 to 15 ps of slew, where U3's leaves delivered up to
1,391 ps. T14 is still worse than U3 in all but the worst setup, for two
reasons. The tree builder built a tree on each top feed, which now has a
sink on either side of the partition row, and put its branch buffers half
way. At u_codec1 they were legalised into the south strip, so the north
tap's clock crossed the row twice, and u_codec1's north registers carry the
worst paths::

  -316.3  g_control[1].u_control.open_north_q[0]_reg/QN  g_control[1].u_control.err_valid_q_reg/D
  -334.7  u_codec1/scan_out[5]  g_control[1].u_control.open_north_q[5]_reg/SI

Secondly, the port budgets are referenced to the register whose clock
arrival is nearest the mean when the constraints are read, and the routing
stage reads them before it has any wire parasitics. In T14 that register is
``g_control[3].u_control.open_south_q[2]_reg``, which the global route puts
at 1,200.3 ps at SS against a mean of 1,005.8 ps. Every port budget moves by
about 190 ps, and 4,416 setup misses at partition inputs and 6,430 hold
misses at partition outputs follow from it. U3 and T15 take
``u_error_log.g_pending[4].codeword_reg`` (1,056.8 ps in T15).

T15 keeps the tree builder off the eight top feeds that drive a south tap
(``set_cts_config -skip_nets``). Its global route is better than U3's in
every figure. DFI outputs launched from south registers still fail at 205
endpoints, by 48.6 ps at most, where U3 had 1,595 failing by up to 398.8 ps.
The worst setup paths end at south registers, from their partition's clamp
register in the north strip, and the worst hold paths are line-side inputs::

  -155.9  g_control[0].u_control.clamp_open_reg/QN  g_control[0].u_control.open_south_q[0]_reg/D
  -2.9    line7_wr_data[362]  u_codec7/line_wr_data[362]

Clocks of two south registers at global route (ps):

==============================================  =================  =================  =================
clock pin                                       U3                 T14                T15
==============================================  =================  =================  =================
``g_control[2].u_control.south_gate_n[1]_reg``  SS 1,510.1, slew   SS 1,213.3, slew   SS 1,259.9, slew
                                                1,341.4, FF 962.7  12.6, FF 708.4     12.6, FF 756.2
``g_control[0].u_control.south_gate_n[0]_reg``  SS 1,329.6, slew   SS 1,093.1, slew   SS 1,116.3, slew
                                                54.0, FF 849.2     12.8, FF 664.4     12.9, FF 699.2
==============================================  =================  =================  =================

The first of these is the pin that the section above describes, with
1,080.5 ps of slew and 359.2 ps of wire delay on U3's extracted parasitics.

The crossing is still longer than the tree stage thinks. The global route
takes the feed to the south tap along M4 to the next channel, down it on M5
and back on M4 (333 um at u_codec2, where the straight line is 160 um). The
top's routes use almost no M7 (664 um in all of U3). At SS that wire costs 294 ps
at u_codec2, so in T15 the south registers arrive 111 to 255 ps after the
mean, where the tree stage had balanced them to within 10 ps of the north
taps. Balancing the south branch on a global route of the clock nets, or
placing the crossing's buffers at the channel's ends so that the estimate
follows the route, should close most of that. We have not found out why the
router takes no M7 over the partitions. T15's tree stage also misses setup
by 6 ps more than T13's, on line outputs from ``open_north_q[0]`` of
partition 2. The branch is not merged.
