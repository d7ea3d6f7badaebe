K1: partition clock tree and global route
=========================================

The clock-tree and routing stages (`flow/common/cts.tcl`, `route.tcl`, with the
block's settings in `flow/menard_codec/clock.tcl`) ran on a copy of P3's
database, so at ``SEARCH_WIDTH`` 10, outside `make` and with four threads.
Setup is at SS and hold at FF.

=====  ===========================================  ========  ========  =========  ==========  ============
run    change                                       WNS (ps)  TNS (ps)  hold (ps)  hold bufs   area (µm²)
=====  ===========================================  ========  ========  =========  ==========  ============
A      SRAM clock gates left at ICGx1               -52.6     -99.4     +8.2       2,981       11,506
B      gates upsized to ICGx5                       -52.6     -99.5     +8.6       789         11,347
C      gates hung on tree nets up to 80 µm away,    -0.3      -0.5      +8.5       810         11,354
       useful skew on 12 buffers
D      no useful skew on port-path registers        -19.7     -190.5    +8.5       808         11,353
=====  ===========================================  ========  ========  =========  ==========  ============

In run A the SRAM clock pins arrived 91 to 133 ps after the registers, with
386 ps of slew: an ICGx1 cannot drive the macro's 25 fF clock pin::

  ICGx1_ASAP7_75t_R ... GCLK 25.49 fF 385.95 slew 191.57 delay

Upsizing the gates cut the hold buffers from 2,981 to 789. Each SRAM clock gate
is now hung on the tree net that puts its macro's clock pin about 50 ps ahead
of the registers' mean (38 to 47 ps in run D). Run C's useful skew delayed two
port registers, which would break the port-skew rule of sign-off, so run D
keeps port-path registers out of it. Every path still failing in run D starts
at `rst_n`, which enters with a 590 ps budget and fans out unregistered.

Clock figures of run D: clk has 10,717 sinks, 648 buffers and an insertion of
276 to 313 ps at SS (mean 313 ps, 50 ps spread without the useful-skew flops);
ring_clk has 408 sinks and 177 to 211 ps.

Global route: the demand is vertical, on M3 and M5, while M2, M4 and M6 stay
under 40%. Adjustments of 0.25, 0, 0.15, 0 and 0.10 on M2 to M6 routed run D's
database with no overflow in 3 min 42 s (M3 55.7%, M5 40.5%, M6 9.5% used).
Setup on global-route parasitics was -73.9 ps with 533 failing endpoints, and
repair was stopped after 25 minutes, so detailed routing has not run. The
cells sit packed in the west and middle of the core while the east half is
nearly empty, which points at the placement density of 0.62 as the next thing
to change, with a register on `rst_n` at the partition's pin.
