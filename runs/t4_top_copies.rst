T4 and T5: clamp controls in short stretches
============================================

T4 added a fanout limit of 24 ahead of repair_design at the top (b7f055a plus
that flow change). The worst path moved to the south strip but kept its shape::

    -279.5   24  g_control[1].u_control.south_rst_n_reg/QN  dfi1_wrdata[319]

repair_design still built a chain: 17 BUF6f in series along the strip, each
driving 18 clamps, 31 ps a stage. The clamps stand in a line along the
partition's edge, so every clamp control now drives one stretch of about 70
clamps: eight copies per partition in the north strip and four in the south,
each a kept always_ff block of its own (a four-bit register in one block had
been merged back into one flop). T5 placed that RTL (4914873)::

  worst setup slack (ps)  -259.2
  total negative slack (ps)  -89575.4
  setup violating endpoints  1055
    -259.2   22  u_error_log.candidate[0]_reg/QN  u_error_log.entry_data[87]_reg/D

=================  ==========  ==========
figure             T4          T5
=================  ==========  ==========
WNS (ps)           -279.5      -259.2
TNS (ns)           -789.7      -89.6
failing endpoints  5,625       1,055
=================  ==========  ==========

The clamp paths now pass. The worst paths are inside the error log: the
round-robin grant over eight partitions, the 8:1 selection of the pending entry
and the 16 entry clock-gate enables in one cycle, with the pending registers
spread along the 2.1 mm strip. The next step is a register between the grant
and the log ring. The top's own flops are still not scan flops.
