"""Probe: where a GDS holds M4 shapes that the kit deck's M4.W.3 rule flags.

M4.W.3 (platforms/asap7/drc/asap7.lydrc) flags a merged M4 shape whose
vertical width is 48 to 480 nm in steps of 48 nm. This probe applies the same
selection to layer 40/0 of a GDS and prints how many such edges it finds and
where they lie, against the SRAM macros' boxes read from a DEF. It decides
nothing; its counts are quoted in runs/d1_m4_width_probe.rst.

Usage: $PYTHON_EXE scripts/probe_m4_width.py GDS DEF
"""
import collections
import re
import sys

import klayout.db as db

gds, def_path = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def nm(value):
    return int(round(value / 1000.0 / dbu))


m4 = db.Region(top.begin_shapes_rec(layout.find_layer(40, 0)))
pairs = m4.width_check(nm(481), False, db.Metrics.Projection)
upright = pairs.edges().with_angle(90, False)
hits = db.Edges()
for n in range(1, 11):
    hits += upright.with_length(nm(48 * n), False)

# SRAM boxes from the DEF: placement and the LEF size of fakeram7_64x256
units, boxes = 1000, []
with open(def_path) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        found = re.search(r"fakeram7_64x256 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
        if found:
            x, y = int(found.group(1)) / units, int(found.group(2)) / units
            boxes.append((x, y, x + 33.25, y + 46.8))
        if line.startswith("END COMPONENTS"):
            break

inside, heights = 0, collections.Counter()
for edge in hits.each():
    x, y = edge.p1.x * dbu, min(edge.p1.y, edge.p2.y) * dbu
    heights[round(abs(edge.p2.y - edge.p1.y) * dbu, 3)] += 1
    if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
        inside += 1
print(f"M4.W.3 edges: {hits.count()}, over an SRAM: {inside}, elsewhere: {hits.count() - inside}")
print("heights (um):", dict(heights))
for edge in list(hits.each())[:3]:
    print("first:", edge.transformed(db.CplxTrans(dbu)))
