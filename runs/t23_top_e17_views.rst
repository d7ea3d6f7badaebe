T23: the top on E17's views
===========================

The top is laid out again on d5d8e68's RTL, whose ring node starts a ring
reset only at a packet boundary of ``ring_out`` and frames ``ring_in``
through the reset, with E17's views (``runs/r13_codec_ring_rtl.rst``),
written one corner a session by ``make views-codec``. ``make check-top``
and ``make gds-top`` ran on an empty top build folder.

=================  =====================  =====================  ==========================================
stage              setup at SS (ps)       hold at FF (ps)        notes
=================  =====================  =====================  ==========================================
synthesis          -                      -                      19,852 cells, 32 s
placement T23      -9.2 (2 endpoints)     not run                29,292 cells, 62.0% of the core, 4 slew
                                                                 pins, 9 minutes
clock tree T23     -63.4 (69)             -48.2 (820)            8,826 hold buffers, then RSZ-0060, 362
                                                                 clock delay cells, 14 minutes
=================  =====================  =====================  ==========================================

The floorplan check passes on T23's placement, as on T22's. Sign-off's early
checks on the synthesized netlist (sdc, constrained, exceptions) pass.

Against T22 (-14.5 ps and +7.5 ps, 12,568 hold buffers), hold repair after
the tree found 6,351 failing endpoints and stopped at its buffer limit
(``-max_buffer_percent 20``, RSZ-0060) after 8,826 buffers, leaving 820
endpoints, the worst on scan paths between the error log's registers and
the partition controls' registers (-48.2 ps,
``u_error_log.report_position[35]_reg`` to
``g_control[4].u_control.err_valid_q_reg/SI``). Before the hold repair
the stage's setup repair had left -71.2 ps (77 endpoints, from -110.1 ps at
491), on the partitions' ``idle`` outputs into their controls' ``idle_q``
registers, and hold read -89.1 ps with -65.8 ns in total, the worst at
``u_sequencer.park_request_reg/D``. The worst setup path after the tree is
``u_codec7/idle`` into its control's ``idle_q`` register (-63.4 ps). Why
the tree now needs more hold buffers than T22's has not been read: the
top's own RTL changed only in the ring node, so the partition views' clock
arrival and the taps' spread are the first things to compare.

Routing U8 stopped after its global route, which ended with one wire of
overflow (the stage stops on any)::

  Nets with overflow: 95.
  Total wire overflow:   1
  Bottleneck:            (3, 1816, 359)

On the database's 0.57 um gcell grid that bottleneck lies at x 1035 um,
y 205 um, on M4: in the north strip just above the east edge of u_codec3,
at the mouth of the channel between u_codec3 and u_codec4, where the two
mirrored partitions' pins face each other. T22's global route at the same
floorplan had none. The strip there is packed: the 40 x 14 um of the north
strip from x 1020 to 1060 um above the partitions (y 200.9 to 215 um) hold
about 1,850 standard cells, among them some 80 of T23's hold buffers and 25
clock buffers. Not read yet: the congestion map around that point, and
whether placement density or padding in the strips above the channel mouths
would leave the router its tracks.

Not run: detailed routing, the final stage, the own checks, the top's views
(``make views-top``), the IR maps and the top's sign-off on the new RTL.

