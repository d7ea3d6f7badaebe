Menard-ECC integration notes
============================

`menard_top` is one hard block for the chip: the ECC data path of all eight
DDR5 subchannels, with the DFI ports toward the PHY on its south edge and the
line side toward the memory controller on its north edge. It contains eight
copies of the codec partition `menard_codec` on the switched rail VDD_MC, and
its own logic on the always-on rail VDD. Ports, registers and every outcome are
specified in the interface document (``doc/interface.rst``), and the design
behind them in the specification (``doc/specification.rst``).

Instantiation
-------------

The top has no parameters. Its ports are flat, with the subchannel number in
the name, so an instance lists the 16 per-subchannel groups once for each
subchannel. The shared ports and the group of subchannel 0 look like this.

.. code-block:: systemverilog

   menard_top u_menard (
     .clk                   (dfi_clk),
     .ring_clk              (config_ring_clk),
     .rst_n                 (core_rst_n),
     .ring_rst_n            (config_ring_rst_n),
     .scan_en               (scan_en),
     .test_mode             (test_mode),
     .scan_in               (menard_scan_in),
     .scan_out              (menard_scan_out),
     .ctl_park_req          (mc_park_req),
     .ctl_parked            (mc_parked),
     .ctl_err_irq           (mc_ecc_irq),
     .vreg_mc_en            (vreg_mc_en),
     .vreg_mc_good          (vreg_mc_good),
     .ring_in               (config_ring_to_menard),
     .ring_out              (config_ring_from_menard),
     .dfi0_rddata           (phy0_rddata),
     .dfi0_rddata_valid     (phy0_rddata_valid),
     .dfi0_wrdata           (phy0_wrdata),
     .dfi0_wrdata_en        (phy0_wrdata_en),
     .line0_rd_req_valid    (mc0_rd_req_valid),
     .line0_rd_req_ready    (mc0_rd_req_ready),
     .line0_rd_req_addr     (mc0_rd_req_addr),
     .line0_rd_req_tag      (mc0_rd_req_tag),
     .line0_rd_valid        (mc0_rd_valid),
     .line0_rd_ready        (mc0_rd_ready),
     .line0_rd_data         (mc0_rd_data),
     .line0_rd_tag          (mc0_rd_tag),
     .line0_rd_poison       (mc0_rd_poison),
     .line0_wr_valid        (mc0_wr_valid),
     .line0_wr_ready        (mc0_wr_ready),
     .line0_wr_slot         (mc0_wr_slot),
     .line0_wr_data         (mc0_wr_data),
     .line0_wr_issue_valid  (mc0_wr_issue_valid),
     .line0_wr_issue_ready  (mc0_wr_issue_ready),
     .line0_wr_issue_slot   (mc0_wr_issue_slot)
     // subchannels 1 to 7 follow the same pattern
   );

Every partition output passes a clamp that drives zero while the partition is
off, and zero is safe on each of them. The readies are active high, and
`dfi<k>_wrdata_en` and `line<k>_rd_valid` low mean that nothing is sent, so the
chip sees no transfer from a partition that is off.

The controller must observe these rules, which the interface document states
in full:

* read requests are given in the order in which DFI returns the lines, and each
  is accepted before the first DFI cycle of its line;
* a line's last DFI cycle comes at most ``ROUND_TRIP_MAX`` (48) cycles after its
  request was accepted;
* a DRAM read command is issued only after its request has been accepted, so
  that no read data arrives for a request that a reset refused;
* writes are issued at most every two cycles, and the DRAM write command is
  scheduled ``WRITE_LATENCY`` (6) cycles after the accepted issue.

The full read rate of one line every two cycles per subchannel holds for round
trips of up to 27 cycles. Longer round trips, up to 48, work at a rate of 16
lines per round trip plus 5 cycles.

Clocks and resets
-----------------

=============  ==========  ===================================================================
port           frequency   source and notes
=============  ==========  ===================================================================
`clk`          1.066 GHz   the DFI clock of the PHY at 1:4 gear; enters at the middle of the
                           north edge
`ring_clk`     125 MHz     the configuration ring's clock, asynchronous to `clk`
both           200 MHz     from the tester in scan shift, with `test_mode` and `scan_en` high
`rst_n`        -           core reset, asynchronous assertion, synchronized inside
`ring_rst_n`   -           ring reset, asynchronous assertion, synchronized inside
=============  ==========  ===================================================================

The clock insertion delay to the block's registers is in its Liberty view, and
the chip's tree should be balanced to it. At power-up both resets are held
low together for at least 64 ns (interface, "Resets"); after that they are
independent. A core reset alone keeps the ring running and its staged registers, and a ring
reset alone keeps data traffic running. After a core reset every partition is
unconfigured, so the host must configure it over the ring before traffic
starts. A core reset also makes undefined any write whose second DFI codeword
had not been driven, so the controller must keep such lines and write them
again.

Port budgets
------------

The block is closed against these external delays at SS (0.63 V, 100 °C) with
28 ps of setup and 8 ps of hold uncertainty. The chip's paths to and from the
block must fit in them.

=========================================  ============  ============  ==================
ports                                      input delay   output delay  driver and load
=========================================  ============  ============  ==================
`dfi<k>_*`                                 330 ps        330 ps        BUFx4, 10 fF
`line<k>_*`, `ctl_*`                       470 ps        470 ps        BUFx4, 10 fF
`ring_in`, `ring_out`                      3.2 ns        3.2 ns        BUFx4, 10 fF
`scan_in[8]`, `scan_out[8]`                3.2 ns        3.2 ns        BUFx4, 10 fF
=========================================  ============  ============  ==================

In scan shift every port has 1.5 ns at 200 MHz. The core chains'
`scan_in[0]` to `scan_in[7]` and `scan_out[0]` to `scan_out[7]` are timed for
setup only in scan shift, because no scan flop takes its scan input while
`scan_en` is low, and the block's functional constraints cut their setup. The
chip must therefore read `scan_out` only while `scan_en` is high. Their hold is
checked in both modes, with a minimum delay of 0 ps.

`vreg_mc_good` is asynchronous and synchronized inside. `vreg_mc_en` is a
registered output that changes only a few times per park and wake.

Configuration ring
------------------

The ring is an 8-bit byte stream on `ring_clk` through nine nodes: the top's
node (node 0) and one per partition (nodes 1 to 8 for partitions 0 to 7). A
packet is three bytes (header, register address, data), and packets are
separated by at least one idle byte (``0x00``). The header has bit 7 set, bit 6
for a write, DONE in bit 5, NACK in bit 4 and the node number (HOP) in bits 3 to
0. Each node that is not the target decrements HOP, the target sets DONE, and
the packet comes back on `ring_out` 18 `ring_clk` cycles after it went in, with
HOP at zero. A read returns the register's value in the data byte. A NACK means
that the target refused the write, or that the partition is switched out.

As an example, the host configures partition 2 (node 3) after a reset, for
identity swizzle and one device-mode region over the first 256 MiB, as below.
Each row is one packet, sent with an idle byte after it.

===================  =========  ===========================================================
sent                 returned   meaning
===================  =========  ===========================================================
C3 1n E4             E0 1n E4   SWAPn = ``0xE4`` for n = 0 to 9 (ten packets)
C3 20 00             E0 20 00   REGION0 BASE bits 7 to 0
C3 21 00             E0 21 00   REGION0 BASE bits 15 to 8
C3 22 FF             E0 22 FF   REGION0 LIMIT bits 7 to 0 (256 units of 1 MiB)
C3 23 00             E0 23 00   REGION0 LIMIT bits 15 to 8
C3 24 03             E0 24 03   REGION0 MODE: ENABLE and DEVICE
C3 01 01             E0 01 01   CTRL: CONFIGURE
83 02 00             A0 02 03   read STATUS, sent eight idle bytes after the CTRL packet: CONFIGURED and IDLE
===================  =========  ===========================================================

A write that comes back with NACK set (``F0``) was refused, for example because
the previous CTRL handshake was still in progress, and must be sent again.
Once CONFIGURED is set and the drain time has ended, the partition's readies
rise. The same sequence, with HOP from 1 to 8, configures every partition. A
region change during traffic is written to the staged registers and takes
effect with a CTRL write of COMMIT (``C3 01 02``).

Park and wake
-------------

The controller parks the block as follows.

1. Stop issuing reads and writes, wait until every read has returned on the
   line side, and raise `ctl_park_req`.
2. The block waits until every partition is idle, switches the partitions' ring
   segments out, clamps the partitions, stops their clocks, and drops
   `vreg_mc_en`.
3. The board regulator switches VDD_MC off and drops `vreg_mc_good`.
4. Once `vreg_mc_good` has been seen low, `ctl_parked` rises.

To wake, the controller lowers `ctl_park_req`. `ctl_parked` falls, `vreg_mc_en`
rises, and once `vreg_mc_good` rises the block resets the partitions, opens the
clamps and switches the ring segments back in. The top node's POWER register
shows the sequencer state (RUN is 0) and SEGMENTS reads ``0xFF`` once every
segment is back. The host then configures every partition again, because the
partitions keep nothing while VDD_MC is off.

The board regulator must drop `vreg_mc_good` after `vreg_mc_en` falls and raise
it only when VDD_MC is within regulation after `vreg_mc_en` rises. A regulator
that never drops `vreg_mc_good` holds the block in POWER_OFF, and `ctl_parked`
never rises. In test mode `vreg_mc_en` is held high.

Power intent
------------

=========  ================================================================
supply     use
=========  ================================================================
VDD        0.7 V, always on: the top's clamps, port buffers, sequencer,
           error log, ring node and clock gates
VDD_MC     0.7 V, switched off the chip: the eight partitions
VSS        shared ground
=========  ================================================================

The UPF in ``upf/`` declares the two power domains, their supply ports and the
power states, and the isolation of every partition output to zero, which the
clamp cells in the netlist implement. There are no level shifters and no
retention.

Hand-off views
--------------

``make`` builds the hand-off views of both levels from their final databases
and gathers them in ``build/handoff/menard_codec/`` and
``build/handoff/menard_top/``. No final layout of the top on the current
partition exists yet (README, Status), so the top's GDS, netlist, SPEF, LEF
abstract, Liberty models and IR maps of the current design are missing. The
top's abstract and models were last written from its layout E21 on the
earlier partition E20 (commit 0a8caf0). Its IR was last solved for all
three rails on E6 (V7), for VDD on E19 (V16) and for VDD_MC on E21 (V19);
the only IR map of the top is of VDD, from V16.

===========  =================================================================
view         content
===========  =================================================================
GDS          `menard_top` with the partitions merged, and `menard_codec` alone
LEF          abstracts of both levels: the pins, and every layer that the
             level uses blocked over its whole area, apart from the
             partition's reserved M6 bands
Liberty      timing models of `menard_codec` at SS, TT and FF, and of
             `menard_top` at SS and FF
netlist      the final Verilog netlists of both levels, with the partitions as
             instances in the top's
SPEF         the final stage's extraction of each level, one file for all
             corners
SDC          the constraints of each mode (functional and scan shift)
UPF          the power intent above
IR maps      static drop of the partition's VDD and VSS, and of the top's VDD,
             VDD_MC and VSS (PNG)
===========  =================================================================

The partition's abstract and models are written by ``make views-codec`` into
``build/menard_codec/handoff/``, and the top's by ``make views-top`` into
``build/menard_top/handoff/``. Each model is written in an OpenROAD session
of its own, because with several corners loaded the fast model would get the
slow corner's clock-to-output delays.

The top's model comes from the top's final database and its SPEF, with every
partition timed by its own model at the same corner. The inputs have setup
and hold checks against `clk` or `ring_clk`, and the outputs a
clock-to-output delay over their load. Both are measured from the clock
ports, so they contain the clock insertion of the top's tree and, through the
partitions' models, that of the partitions' own trees. The clock ports also
carry the earliest and the latest arrival of the top's tree at its registers
and at the partitions' clock pins (``min_clock_tree_path`` and
``max_clock_tree_path``). The asynchronous `rst_n`, `ring_rst_n` and
`vreg_mc_good` have a setup check only, and bits 13 to 0 of every
`line<k>_rd_req_addr`, which the partition does not read, have no arcs.

The model is written in functional mode, with `scan_en` and `test_mode` at 0,
so those two ports have no arcs. It is written from the functional
constraints without ``set_driving_cell``, because the model writer would add
the driver's delay to every arc. The setup cuts on the core scan chains are
left out too, so that `scan_in[0]` to `scan_in[7]` keep their setup checks
for the chip's scan shift. The chip's own functional constraints must cut
them again, as in Port budgets. Port delays and the 5% on-chip variation
derate are not in the model, and the chip applies its own.

The IR maps are drawn by ``scripts/ir_map.py`` from the voltage files of
sign-off's static IR check, which ``make ir-maps`` runs alone on each level's
final layout, with the colour scale's full range at each level's drop limit.
The maps are drawn whether or not the drop meets its limit. The whole
sign-off run judges that.

Bumps
-----

The bumps lie on a 50 µm grid over the block: five rows of 44, 220
bumps. ``make floorplan-top`` writes their coordinates to
``build/menard_top/bumps.tsv``. The row
over the south strip and the row over the north strip carry VDD and VSS,
alternating. The three rows over the partitions carry VDD_MC and VSS in a
checkerboard, so that every partition has its own VDD_MC bumps. The chip's
package routing should give VDD_MC its own plane, since the board switches it.
