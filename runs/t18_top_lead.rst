T18: the partition lead in the top's tree
=========================================

V7 failed the clocks check on port skew, and make check-insertion failed
with the partitions 61 to 132 ps ahead of the top's registers, against
46.9 ps. T18 builds the top's tree twice on the partition's tree-stage views
(4_cts of bb9e64e), with 25 um leaves, to choose the lead that the tree
gives the partitions over the top's registers.

The lead is set on the mean of SS and FF, and the two corners do not move
together. The top's branch behind a feed (two tap buffers, a leaf tree and
delay cells) slows more from FF to SS than the partition's own tree, so the
partitions lead by about 30 ps more at SS and 30 ps less at FF than the mean::

  T18a, lead 20 ps: clk u_codec0 lag SS -51.3 FF 9.2 ... u_codec6 lag SS -55.9 FF 1.2
  T18b, lead 0 ps:  clk u_codec0 lag SS -25.2 FF 21.0 ... u_codec4 lag SS -36.4 FF 21.1

A lead buys hold at the partitions' inputs at FF, where 5% OCV on the
unshared parts of the two clock paths costs about 27 ps::

  T18a: [INFO RSZ-0046] Found 6799 endpoints with hold violations.
        [INFO RSZ-0032] Inserted 7138 hold buffers.
  T18b: [INFO RSZ-0046] Found 7327 endpoints with hold violations.
        [INFO RSZ-0032] Inserted 8821 hold buffers.    (stopped at the limit, RSZ-0060)

=====  =====  ==========  =============  ============  ==============  ==================
run    lead   setup (ps)  hold (ps)      hold buffers  partition lag   partition lag
                                                        at SS (ps)      at FF (ps)
=====  =====  ==========  =============  ============  ==============  ==================
T18a   20     +2.1        -38.3 (20)     7,138         -44 to -59      +1 to +13
T18b   0      -18.4 (46)  -52.5 (6,414)  8,821         -18 to -36      +14 to +23
=====  =====  ==========  =============  ============  ==============  ==================

The tree keeps a 20 ps lead. At that lead the partitions stand up to 12 ps
outside check-insertion's 46.9 ps at SS on these views, which stays a listed
miss. T18a's global route (CUGR, in a session of its own) ended with no
overflow, and its hold repair took 140 buffers::

  route: global route overflow 0
  route: repaired on global-route parasitics, setup -34.2 ps, hold -6.4 ps
 Closing both needs a top branch whose delay scales with the corner as
the partition's tree does, which has not been tried. T18 was not routed in detail.
The post-route clock balance (``flow/menard_top/clock_eco.tcl``) ran on
T18a's database with a 40 ps lead in place of 20, to drive it. It put 24
delay cells ahead of 23 taps and left every tap within 8.1 ps of its
target; a second pass after a full estimate added none.
