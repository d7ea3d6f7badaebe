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
through 323 ps of wire, and a leaf at partition 2 delivered its clock with
359 ps of slew, where the tree stage's estimate (clock wires on M5 along
Steiner routes) had seen neither. The clock wire across the partition row
has to pass between or over the partitions. The fix is a tap of its own for
each partition's south registers, placed in the south strip and balanced as a
branch behind the partition's top feed, so that the crossing is common to all
of them. It has not been made.

The final stage's ECO also has the fault that run C2 found at the partition:
on the routed database its global route routes no net, so repair sees the
nets that it makes without parasitics (EST-0027 three times in E3's log).
