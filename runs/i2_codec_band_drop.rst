I2: the partition's drop in the reserved M6 bands
=================================================

V10 on E13 (``runs/r11_codec_one_register.rst``) read 0.455% of static drop
on VSS and 0.407% on VDD against 0.4%, worst at ``clkbuf_6_6__f_clk``
(76.4, 54.5) um, 2 um inside the second reserved M6 band. I2 reruns V10's
VSS solver script (``ir/VSS.tcl`` of the sign-off folder: its layer
resistances, instance powers and M6 sources) on edited copies of V10's
layout database, one change at a time. The copies are for the solver only:
they were neither routed nor checked against the deck.

=====  ==================================================================  =================
trial  change to V10's database                                            VSS drop, worst
=====  ==================================================================  =================
base   none                                                                0.455% (3.187 mV)
z      the BUFx24 and four BUFx8 leaf buffers of the worst spot at 0 W      0.369%
o2     each M5 strap widened away from its partner to 0.432 um in the       0.395%
       four bands (VDD 0.328%)
o4     the same to 0.648 um                                                0.372%
o2m    o2, and the 31 BUFx24 of the tree that lie in a band moved by        0.336%
       whole row pairs to just outside it
=====  ==================================================================  =================

The five tree buffers at the worst spot draw 68 uW of the 158 uW within
12 by 6 um of it. The strap widening lowers the drop over the bands, and the
rest of the worst spot is the current of the tree's buffers there; with
both, the worst node (0.336%) moves to a leaf buffer at the die's south
edge.

A first trial that widened both straps of a pair about their centres would
have shorted them, and was discarded. Two rules shape the change that went
into the flow: M5.W.3 forbids M5 widths that are even multiples of 24 nm, so
a strap cannot widen in the bands alone (the step's edge would be one), and
pdngen offers 0.216, 0.312 and 0.408 um among M5's widths. The floorplan
therefore draws every M5 strap 0.408 um wide over its whole length, and the
clock tree stage moves every BUFx24 whose centre lies in a band to just
outside it (``clock_band_keepout`` 1.0). A trial floorplan and global
placement with the wider straps passes the floorplan check (``make
check-global-codec``); the clock tree stage's change has not run, nothing
has been routed or signed off with either, and I2's figures are the
solver's on databases that the flow has not made.
