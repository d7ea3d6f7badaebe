I1: the top's grid against VDD_MC drop
======================================

V7 read 4.96% of static drop on VDD_MC and 4.53% on VSS against 2%, with the
worst points inside the partitions at mid height. The partitions draw their
current through the top's M7 straps and the thin M8 and M9 above them
(0.4 ohm a square in sign-off), and each bump fed its net's M9 strap at five
points on one strap.

We tried the grid on the top's floorplan alone, with the sign-off's VDD_MC
solver script from V7 (its resistances, the partitions' power and the bump
sources), one change at a time, starting from V7's grid (1.6 um M9 straps of
each net every 50 um, 1.6 um M8 straps at 10.8 um, 0.544 um M7 straps at
10.8 um). VSS was not solved in these trials.

=====  ===============================================================  ============
trial  grid                                                             VDD_MC drop
=====  ===============================================================  ============
V7     as routed in E6                                                  4.96%
new    V7's grid rebuilt on the floorplan                               3.30%
A      M8 pairs of 2.0 um at 6.0 um                                     3.27%
B      A with M7 at 5.4 um                                              2.29%
C      B with M9 triples every 10 um                                    2.28%
D      C with M7 at 3.6 um                                              2.09%
E      B with each bump fed on every strap of its net under the pad     1.99%
F      D and E together                                                 1.77%
=====  ===============================================================  ============

F went into ``flow/menard_top/pdn.tcl`` at 727cacd. Its worst point reads
0.6876 V on VDD_MC. M7 at 3.6 um leaves 45% of the layer to the signals
across the partition row, and 2.0 um is the deck's widest M8 and M9. The
trial counts only the top's own grid. The partition's drop comes on top,
and neither DRC nor routing has been run on F.
