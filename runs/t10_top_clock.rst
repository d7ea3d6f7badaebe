T10: top clock taps by partition
================================

T10 rebuilds the top's clock tree on T8's placement with one tap for each
partition and clock, in place of T9's single root for all of the top's
registers. It ran the clock tree stage on copies of T8's ``3_place.odb`` and
the K4 partition views, at four threads, in 24 minutes, with the flow of
commit 76fd89d. Like T9 it stopped in
hold repair with RSZ-0060, so there is no ``4_cts.odb`` yet.

Cause
-----

We measured T9's ``4_cts_tree.odb`` in a session set up as the stage sets it
(SS and FF, ``set_wire_rc -clock -layer M5``, placement parasitics, port
budgets from the built tree). Each top register was counted with the
partition nearest to it in x. The lag is the partition's pin arrival plus its
own insertion (285.7 ps at SS, 195.8 ps at FF) less the mean of the top
registers beside it:

=========  ==========  ==============  ===========  ==========
partition  pin, SS     registers, SS   lag, SS      lag, FF
=========  ==========  ==============  ===========  ==========
u_codec0   660.3       922 to 1,280    -109.3       -48.4
u_codec1   561.6       806 to 1,281    -185.3       -103.4
u_codec2   482.2       719 to 867      +22.4        +41.9
u_codec3   587.8       658 to 925      +31.6        +74.2
u_codec4   587.0       731 to 925      +29.9        +70.2
u_codec5   481.1       693 to 832      +27.5        +44.9
u_codec6   556.0       772 to 977      +4.5         +31.6
u_codec7   654.6       902 to 974      +12.1        +39.7
=========  ==========  ==============  ===========  ==========

The single tree reached the top's registers between 658 and 1,281 ps at SS.
The south strip's registers beside partitions 0 and 1 came at 1,280 ps, and
those beside partitions 2 and 3 at 746 ps. A control copy has flops in both
strips on one scan hop, so scan neighbours a few microns apart were clocked
far apart. The worst hold path before repair was one such hop::

  hold -310.4  g_control[1].u_control.north_gate_n[0]_reg/QN (430,207)
            -> g_control[1].u_control.part_reset_reg/SI (427,205)
               launch clock 466.4 ps, capture clock 724.5 ps (FF)

Most failing hold endpoints were not scan inputs, though. Of the 6,623
endpoints that failed hold at FF before repair, 5,228 were partition input
pins fed from ports (``line_wr_data`` 3,052 and ``dfi_rddata`` 1,922, among
others), 1,260 were error log registers, 38 were control copies and clock
gates, 44 were ring node registers and 33 were output ports. The ports are
budgeted against the mean of the top's registers, so a partition whose
registers are clocked later than that mean fails hold at every input pin.

Fix
---

``flow/menard_top/cts.tcl`` now gives each partition and clock a tap beside
the partition's clock gate. The tap is a ``BUFx16f`` buffer that drives every
top register (or top clock gate) on the clock port whose nearest partition in
x is that partition. The top scan stitching joins flops to the hops between
partitions by the same rule, so scan neighbours share a tap and
``scripts/insert_scan_top.tcl`` was left as it was. The tree builder builds
the trunk over the 16 gates and taps of ``clk`` (14 sinks on ``ring_clk``)
and a local tree under each tap. Delay cells then go ahead of each tap until
the partition's registers and the top registers beside it meet at SS::

  cts: clk u_codec0 lag 214.1 ps, -3.5 ps after 6 delay cells
  cts: clk u_codec3 lag 56.7 ps, 5.7 ps after 1 delay cells
  cts: ring_clk u_codec0 lag 371.1 ps, no tap to delay
  cts: ring_clk u_codec7 lag 211.3 ps, no tap to delay

Partitions 0 and 7 have no top ``ring_clk`` registers beside them, so they
have no ring tap and are held to the mean of all ring registers. The first
attempt stopped on that case (a missing key), after 27 minutes in which each
delay cell was followed by a full parasitic estimate, about a minute each.
``insert_buffer`` estimates the wires that it changes, and the lags read
the same after the final estimate, so the stage now estimates once after
all delay cells. The tree, the taps and the balance then took 10 minutes.

Results
-------

Both columns come from the database written after the tree and its balance
(``4_cts_tree.odb``), measured in the same way before any repair. Setup is at
SS and hold at FF, without the repair margins.

===================================  ===============  ===============
figure                               T9 tree          T10 tree
===================================  ===============  ===============
setup WNS (ps)                       -335.9           -218.0
setup failing endpoints              1,835            817
hold WNS (ps)                        -369.3           -223.8
hold failing endpoints               6,623            6,388
 of them partition input pins        5,228            5,129
 of them error log                   1,260            1,239
 of them control copies, gates       38               8
clk arrival at top registers, SS     658 to 1,281     657 to 956
widest span beside one partition     806 to 1,281     689 to 869
ring_clk arrival at top registers    672 to 1,017     580 to 721
clk lag by partition, SS             -185 to +32      -28 to +16
clk lag by partition, FF             -103 to +74      +35 to +54
clk partition pins, SS               481 to 660       408 to 592
===================================  ===============  ===============

With the taps the control copies' scan hops no longer fail, and the spread at
the top's registers is halved. The remaining hold failures have two causes
that the taps do not touch:

- The trunk does not line the taps up with one another. The partitions' clock
  pins still spread from 408 to 592 ps at SS, so partitions 0 and 7 are
  clocked about 180 ps after partitions 2 and 5, and the ports, budgeted
  against one mean, fail hold at partition 0 by 130 ps
  (``dfi0_rddata[232]``). The worst setup paths cross taps for the same
  reason, for example ``u_codec0/idle`` to ``g_control[0].u_control.idle_q_reg``,
  placed at x = 785, at -218.0 ps.
- The balance is made at SS. At FF each partition's registers come 35 to
  54 ps after the top registers beside it, because the partition's insertion
  scales from 285.7 to 195.8 ps while the top's trees scale further.

``ring_clk`` at partitions 0 and 7 is 223 and 210 ps late against the top's
ring registers, which sit beside partitions 1 to 6.

The repair after the tree gains from the smaller spread as well::

  0*    -218.002 ps   997 endpoints  g_control[0].u_control.idle_q_reg/D
  final  -97.412 ps   594 endpoints  err_position[1]_reg/D
  [INFO RSZ-0046] Found 6541 endpoints with hold violations.
  final -198.206 ps hold  u_codec0/scan_in[8]
  [INFO RSZ-0032] Inserted 8747 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

=================================  ===========  ===========
after repair                       T9           T10
=================================  ===========  ===========
setup WNS at SS (ps)               -215.7       -97.4
setup failing endpoints            2,269        594
hold endpoints found at FF         8,173        6,541
hold WNS at FF (ps)                -303.9       -198.2
hold buffers                       8,737        8,747
=================================  ===========  ===========

Hold repair still runs out of buffers, on the partition input pins of the
late partitions. Its worst endpoint, ``u_codec0/scan_in[8]``, is the ring
chain's input to partition 0, whose ``ring_clk`` comes 223 ps after the top's
ring registers.

Not done
--------

The next step is a feed buffer per partition that drives both the partition's
clock gate and its tap, so that delay cells ahead of the feeds can line the
partitions up with one another after each tap is balanced, and partitions 0
and 7 get their ring delay the same way. Routing and sign-off were not
run on T10.
