P4: partition placement at SEARCH_WIDTH 5
=========================================

With ``SEARCH_WIDTH`` at 5 (70551ac), synthesis gave 70,585 cells, 485 fewer
than at 10, and 15,603 µm² with the SRAMs. Placed at SS::

  worst setup slack (ps)  -4.0
  total negative slack (ps)  -49.6
  setup violating endpoints  35
       -4.0   24  u_read_back.u_engine0.step[4]_reg/QN  u_read_back.u_engine0.chien[0][21]_reg/D

==================  ========  ========
figure              P3 (10)   P4 (5)
==================  ========  ========
cells synthesized   71,070    70,585
WNS (ps)            -14.7     -4.0
TNS (ps)            -31.5     -49.6
failing endpoints   6         35
utilization         46.3%     46.1%
SLVT share          2.0%      1.5%
==================  ========  ========

The worst paths are now the engines' step and chunk counters into the locator
and Chien registers, 23 to 24 levels. The bench gives 23 cycles of held reads
per device-fault line at this width, against 19 at 10. The run was made in a
build folder of its own, so the clock-tree trials of K1 stay on P3's netlist.
