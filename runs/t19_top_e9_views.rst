T19: the top on E9's views, to global route
===========================================

T19 is ``make gds-top`` on the views of E9, the partition routed in full
from bb9e64e's RTL (``runs/r9_codec_route.rst``), at commit ffc36e0's top
flow. It ran through placement, the clock tree and the global route, and was
stopped in the first iteration of detailed routing (8,888 markers after the
first iteration, 30 minutes at four threads and 13.8 GB) to give the memory
to the partition's rebuild with ``-nordff``, after which the views change
and the top runs again. T19's figures are therefore the top's on views that
will not be its last.

=================  ==================  =============  ===========================
stage              setup at SS (ps)    hold at FF     notes
=================  ==================  =============  ===========================
placement          -0.5 (1 endpoint)   not run        3 slew pins
clock tree         -15.0 (46)          +7.5           12,607 hold buffers, 340 clock delay cells
global route       -30.8               +8.6           no overflow (CUGR), 9 more hold buffers
=================  ==================  =============  ===========================

The tree keeps T18's 20 ps partition lead. On the routed partition's views
the partitions' registers lag the top's on ``clk`` by -28.5 to -49.5 ps at
SS and -11.5 to +2.8 ps at FF (``cts: clk u_codecN registers ... lag``),
against T18a's -44 to -59 and +1 to +13 on the tree-stage views, so the
routed partition's latency takes up about 15 ps of the SS lead. On
``ring_clk``, u_codec0 and u_codec7 have no tap of their own in the top's
tree and lag by -86.8 and -75.3 ps at SS, the other six by -34.1 to -49.8 ps.
Setup after the tree misses at 46 endpoints, the worst at
``line5_rd_data[33]`` (-17.6 ps in the repair's last pass), and the hold
repair took 3,941 buffers for 6,336 endpoints.

The detailed route, the final stage with the post-route clock balance, and
sign-off have not run on these views.
