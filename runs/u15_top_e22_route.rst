T31 and U15: the top on E22's views
===================================

``make gds-top`` at commit 86194ea, after the partition's rebuild E22
(``runs/r15_codec_rebuild.rst``), wrote the partition's views from E22 at
SS, TT and FF, each in a session of its own, and laid the top out again on
them, with the settings of U14 (``runs/u14_top_e20_route.rst``): placement at
six threads, the later stages at twelve.

=================  =====================  =================  ==========================================
stage              setup at SS (ps)       hold at FF (ps)    notes
=================  =====================  =================  ==========================================
placement T31      -35.9 (41 endpoints)   not run            T30's figures; worst from
                                                             ``g_control[5].u_control.open_north_q[0]``
                                                             to ``line5_rd_data``
clock tree T31     -66.7 (63)             -38.0              13,318 hold buffers, 411 s (T30's figures)
global route       -79.1                  -0.4               no overflow
detailed route     -37.7 (61, -1,268.5)   -11.9 (488)        4 router markers, no slew or capacitance
U15                                                          pin, 3,543 s (U14: -65.1 ps, -23.9 ps,
                                                             5 markers)
=================  =====================  =================  ==========================================

The setup misses are again the line-side read outputs of partition 5 behind
its clamp enable, as in U14, and the hold misses are DFI read inputs into
the partitions (``dfi2_rddata[201]`` into ``u_codec2``, -11.9 ps). Signal
wire lies 51% on M3, 20% on M4 and 23% on M5.

The final stage's two passes had started when this was written; their
figures and the GDS follow in this record once they end.
