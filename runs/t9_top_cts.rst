T9: top clock tree on the partition's clock-tree views
======================================================

T9 builds the top's clock tree on T8's placement, with the partition views
written from K4. The tree builder ran without insertion-delay balancing, and
the stage's own balancing then matched the top's registers to the
partitions' flops::

  cts: clk partition pins 571.3, insertion 285.7, top registers 709.5, lag 147.5 ps
  cts: clk lag 9.9 ps after 4 delay cells
  cts: ring_clk partition pins 547.8, insertion 210.5, top registers 528.6, lag 229.7 ps
  cts: ring_clk lag -8.4 ps after 7 delay cells

The first attempt stopped in setup repair with ODB-0445 (no undo support for
dbTechNonDefaultRule), so the tree is now built with ``-apply_ndr none``
(commit 6827c54). The second attempt got through setup repair and failed in
hold repair::

  0*    -335.921 ps  2063 endpoints  u_codec2/scan_in[0]
  final -215.680 ps  2269 endpoints  err_position[0]_reg/D
  [INFO RSZ-0046] Found 8173 endpoints with hold violations.
  final -303.927 ps hold  g_control[1].u_control.part_reset_reg/SI
  [INFO RSZ-0032] Inserted 8737 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The mean arrivals balance, but the spread does not. The top's 29,000 cells
lie in two strips 2,100 um long, and one tree from a single root reaches the
partitions' clock pins after 571 ps. A register near one end of a strip is
then clocked hundreds of picoseconds away from its scan neighbour and from
the partition it talks to. The worst setup endpoints are the partitions'
`scan_in` pins in func mode, timed against the partition's 590 ps scan port
budget, and the worst hold endpoints are scan inputs of the control copies.

The top needs its own clock structure before routing: a trunk along each
strip with one balanced tap per partition, the registers of each partition's
control copy, clamps and scan segment on that tap, and scan chains ordered so
that neighbours share a tap. The partition's `scan_in` budget in func mode
must also be agreed with what the top can deliver across a channel. Neither
has been done, so the top has no clock tree database yet.

==========================  ==========  ==========
figure                      T8 placed   T9 tree
==========================  ==========  ==========
setup WNS at SS (ps)        -31.4       -215.7
setup failing endpoints     37          2,269
hold WNS at FF (ps)         not run     -303.9
hold failing endpoints      not run     8,173 (after 8,737 buffers)
==========================  ==========  ==========
