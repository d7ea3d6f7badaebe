P21, K13, R12 and E15: the partition with 0.408 um M5 straps
==============================================================

The partition is laid out again from 9d55a40's RTL with f6356b8's floorplan
and clock tree (I2, ``runs/i2_codec_band_drop.rst``): every M5 strap is
0.408 um wide (0.216 before), and the clock tree stage moves every BUFx24
whose centre lies in a reserved M6 band to just outside it. The final stage
E15 began under 98e93b1's, which clears the router markers that its route
leaves by routing the nets around them again, in up to two rounds. All stages ran with ``make
gds-codec`` on an empty build folder, at the Makefile's pinned thread counts.

=================  ====================  =================  =========================================
stage              setup at SS (ps)      hold at FF (ps)    notes
=================  ====================  =================  =========================================
synthesis          -                     -                  71,266 cells, as for P20
placement P21      -9.0 (9 endpoints)    not run            48.2% utilization, 8 slew pins, 18 minutes
clock tree K13     +17.7                 +8.9               752 hold buffers, 29 tree buffers moved
                                                            off the middle of the bands
global route       -13.1                 +5.1               no overflow
detailed route     -33.2 (41)            +3.8               80 slew pins, 46 router markers
=================  ====================  =================  =========================================

Against P20, K12 and R11 (``runs/r11_codec_one_register.rst``), placement
took 18 minutes (11), and detailed routing 95 minutes at eight threads and
35.9 GB (85). Its violations fell 43,338, 12,980, 11,758, 2,710, 1,253,
783, 635, then more slowly to 46 over fifteen iterations (R11: 39,619 to 4
over sixteen). 36 of the 46 markers are M3 spacing between signal wires and
the M3 pads of the power via stacks, which stand at every rail under each
M5 strap; the rest are 5 M5 markers and a V5 marker at one strap
(x 55 um, y 70 um), 4 end-of-line keep-outs, 2 end-of-line spacings, 3
shorts and a cut spacing. All lie between the second and the third
reserved M6 band (y 64 to 85 um), from x 51 to 148 um, over the read back
end and the engines.

The cause is read from the straps: a 0.408 um strap covers nine M5 tracks
(48 nm pitch) where a 0.216 um strap covered five, so each strap pair
every 5.4 um takes eight more of the 112 vertical M5 tracks, about 7% of
M5. Vertical wires that no longer fit on M5 go down to M3, where every
strap pair's via stacks already block the tracks beside them; R9, R11 and
E13 had their few markers at the first strap pair east of the read SRAMs,
in the same region, for the same reason.

E15: the final stage
--------------------

The ECO resized or added 40 cells for the 80 slew pins and the 41 setup
misses and rerouted their 85 nets. The router stopped on a pin without an
access point (DRT-1231 on ``net2001``, an untouched net), and the route in
a fresh session fell from 3,380 violations to 72 in eight iterations, then
through the router's slow last iterations (one took 35 minutes) to 3 at
the twentieth::

  final: ECO moved or changed 40 cells, 85 nets rerouted
  final: net2001 loses its wire after DRT-1231
  final: 3 router markers, 456 nets lose their wires (round 1)

The three are M3 spacing to the power via stacks at (94.31, 76.66),
(61.91, 69.64) and (56.99, 68.29) um. The clean-up round took the 456
signal nets whose global-route guides pass within 1 um of them, and routed
them again in a fresh session: 5,282 violations after the first pass and
1,357 after the second, when the router stopped again on a pin without an
access point (``u_read_front.st2_partial[492]_reg/D``), and the stage
routed once more in a fresh session.

That route passed the place of the second stop and fell from 5,280 through
1,360, 977, 300, 55 and 5 to one marker at its twentieth iteration, so the
round cleared two of the three markers, in about 85 minutes. E15 had begun
under 98e93b1's final stage, which allowed two rounds, so it wrote a second
round around the last marker (188 nets) and routed again in a fresh
session. That route was stopped with the session, and E15 was finished
from its database later (below).

What E15 showed about the clean-up, and what c15b341 changed for its next
run:

- Choosing the nets by their global-route guides on any layer within 1 um
  took 456 nets for 3 markers, and routing them again cost a whole ECO
  route (5,282 violations after the first pass). The round now takes the
  guides on the marker's own layer within 0.5 um: 134 nets on R12's guides
  around the same three markers.
- The round had no way back. It now writes the database from before it and
  returns to it where it leaves more markers than it found.
- One round only (3f10b00).

E15 resumed, and V11
--------------------

The second round's database (``6_final_retry.odb``, with the wires of the
188 nets removed) was still in the build folder, and E15 was finished from
it in a fresh session under c15b341's final stage, from a one-off script
outside ``make``, with ``markers_before`` set to 50 in the retry summary: 98e93b1 had kept no
database from before the round, so the round's result had to stand whatever
it was. A first attempt was stopped by the kernel's out-of-memory killer
after 25 minutes, beside a bench run. The second took 57 minutes, and its
route fell from 2,582 violations to 3 in twenty iterations::

  routed: setup -33.2 ps (total -430.6, 41 endpoints), hold 3.8 ps (total 0.0, 0 endpoints)
  ECO: 40 cells changed or moved, 85 nets rerouted
  final: setup -78.6 ps (total -262.1, 5 endpoints), hold 3.8 ps (total 0.0, 0 endpoints)
  slew and capacitance violations  20 0
  router violations  3

So the second round left three markers where the first had left one, and
the stage's own extraction misses setup by 78.6 ps, where the ECO had
reached +5.4 ps on its estimates before any route. The GDS and the views
for the top were written from this database, and its 6_final stamp was
written outside ``make``.

V11 is ``make signoff-codec`` on E15, at commit 21b18bb's configuration:

======================  ==================================  ==================================
check                   V10 on E13                          V11 on E15
======================  ==================================  ==================================
ir, VDD                 0.407% (fail)                       0.318% at (64.48, 59.13) um (pass)
ir, VSS                 0.455% (fail)                       0.325% at place9970 (pass)
routing                 2 M3 markers                        3 M3 markers to VSS, 1 open net
lvs, parasitics         pass                                fail, net10553 open
slack                   +1.4 ps setup, +5.6 ps hold         -78.1 ps setup at 5 endpoints, +3.8 ps hold
electrical              pass                                20 slew pins at SS, 4 at TT
drc, rtl, equiv,        pass                                pass
gatesim, clocks
======================  ==================================  ==================================

The wider straps and the trunk buffers moved out of the bands bring both
rails under the 0.4% limit, close to I2's estimate of 0.336%, with the worst
node now a placement buffer at (64.5, 58.9) um, 6.4 um below the second
band. So the straps stay at 0.408 um, and their cost is the markers.

The open net is a fault of the final stage, not of the router. The ECO's
repair removed buffer ``place10552`` and gave its 11 loads to its input
net ``net10553`` (23 pins in R12, 33 in E15). None of those cells moved
or changed, so the stage, which rerouted the nets of moved and changed
cells, kept net10553's old wire, and ``place10551/A`` was left unconnected
with no router marker. 1b2e273 also routes every net whose pins the ECO
changed (a test script that removes one buffer from P21's database finds its
input net changed, in 2.5 s for 82,530 nets). The setup misses and slew pins were not compared net by
net with the ECO's estimates, so whether the clean-up rounds' detours
caused them has not been read.

Not run on E15: a stage-by-stage rerun with c15b341's and 1b2e273's final
stage, which is what ``make`` now does from R12.
