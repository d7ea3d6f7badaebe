D1: the M4 shapes that M4.W.3 flags in the partition's GDS
==========================================================

V7 found 6,165 M4.W.3 markers in the top's GDS, the first at
(1577.47, 45.41) um, inside u_codec6 (placed at 1575.12, 43.20 um), and the
partition's own sign-off DRC (V5, V8) finds none. ``scripts/probe_m4_width.py``
applies M4.W.3's selection (merged M4 of a vertical width of 48 to 480 nm in
steps of 48 nm, ``asap7.lydrc``) to E9's GDS and compares each edge with the
SRAMs' boxes::

  $PYTHON_EXE scripts/probe_m4_width.py 6_final.gds 3_place.def
  M4.W.3 edges: 6344, over an SRAM: 6344, elsewhere: 0
  heights (um): {0.096: 6344}

E9's GDS holds 3,172 M4 shapes of 0.216 by 0.096 um, each the M4 pad of a
power grid via between M4 and M5 on an SRAM, where the macro grid meets the
SRAM's M4 supply pins. Every one lies over one of the four SRAMs, and none
elsewhere. The SRAM's M4 pins would merge with the pads, but the kit ships
no layout for ``fakeram7_64x256``, so in the GDS each pad stands alone at
four times M4's minimum width. The partition's sign-off DRC takes the SRAM
as its LEF pins ("black boxes with no layout, taken as their LEF pins" in
V8), so the pads meet the pin shapes there. V7's first top marker, at local
(2.35, 2.21) um in u_codec6, is the left edge of the pad at x = 2.352 to
2.568 um, y = 2.16 to 2.256 um, on the first read SRAM's lower corner
(placed at 2.204, 2.16 um).

The top's other markers were not compared, since V7's marker list is no
longer at hand; the next top sign-off's list is to be compared with these
pads. If every one lies on an SRAM pin inside a partition, the top's DRC is
reading the partitions' SRAMs without their LEF pins.
