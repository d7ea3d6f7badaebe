"""Probe: M4.W.3 edges of a GDS with and without the SRAMs' M4 pins drawn.

The kit ships no layout for fakeram7_64x256, so its cell is empty in the
GDS, and a power grid via's M4 pad that lands on one of the SRAM's M4 supply
pins stands alone there. M4.W.3 (platforms/asap7/drc/asap7.lydrc) flags each
such pad. This probe applies M4.W.3's selection (merged M4 narrower than
481 nm, upright edges of 48 to 480 nm in steps of 48 nm) to layer 40/0 of a
GDS twice: as streamed, and with the M4 rectangles of the SRAM's LEF pins
drawn into every fakeram7_64x256 cell, as a layout of the macro would hold
them. It places each edge that is left inside or outside the instances of
the partition's cell (menard_codec), and inside those, on or near an SRAM.
It decides nothing; its counts are quoted in the run records.

Usage: $PYTHON_EXE scripts/probe_sram_pins_m4.py GDS [PARTITION_CELL]
"""
import collections
import os
import re
import sys

import klayout.db as db

gds = sys.argv[1]
partition_cell = sys.argv[2] if len(sys.argv) > 2 else "menard_codec"
sram_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lef", "fakeram7_64x256.lef")
HALO_UM = 8.64

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
m4_layer = layout.find_layer(40, 0)
if m4_layer is None:
    sys.exit("probe: no M4 (40/0) in the GDS")


def nm(value):
    return int(round(value / 1000.0 / dbu))


def m4w3_edges():
    m4 = db.Region(top.begin_shapes_rec(m4_layer))
    upright = m4.width_check(nm(481), False, db.Metrics.Projection).edges().with_angle(90, False)
    hits = db.Edges()
    for n in range(1, 11):
        hits += upright.with_length(nm(48 * n), False)
    return hits


# M4 rectangles of every pin of the SRAM's LEF (not its obstruction)
pin_rects, in_pin, layer = [], False, None
with open(sram_lef) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_pin and layer == "M4":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            pin_rects.append(db.Box(nm(x0 * 1000), nm(y0 * 1000), nm(x1 * 1000), nm(y1 * 1000)))
if not pin_rects:
    sys.exit(f"probe: no M4 pin rectangles in {sram_lef}")

sram_cells = [cell for cell in layout.each_cell() if re.match(r"fakeram7_64x256(\$\d+)?$", cell.name)]
if not sram_cells:
    sys.exit("probe: no fakeram7_64x256 cell in the GDS")


def instance_boxes(cell_name):
    """Boxes (in dbu, top coordinates) of every instance of a cell."""
    cell = layout.cell(cell_name)
    if cell is None:
        return []
    boxes = []
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        transform = iterator.trans() * iterator.inst_trans()
        boxes.append(cell.bbox().transformed(transform))
        iterator.next()
    if top.cell_index() == cell.cell_index():
        boxes.append(cell.bbox())
    return boxes


before = m4w3_edges()
for cell in sram_cells:
    if not cell.is_empty():
        sys.exit(f"probe: {cell.name} already has a layout")
    for box in pin_rects:
        cell.shapes(m4_layer).insert(box)
after = m4w3_edges()

srams = []
for cell in sram_cells:
    srams += instance_boxes(cell.name)
partitions = sorted(instance_boxes(partition_cell), key=lambda box: (box.left, box.bottom))
if top.name == partition_cell:
    partitions = [top.bbox()]
halo = nm(HALO_UM * 1000)

places = collections.Counter()
outside = []
for edge in after.each():
    point = db.Point(edge.p1.x, min(edge.p1.y, edge.p2.y))
    where = "outside the partitions"
    for index, box in enumerate(partitions):
        if box.contains(point):
            if any(sram.contains(point) for sram in srams):
                where = "partition, over an SRAM"
            elif any(sram.enlarged(halo, halo).contains(point) for sram in srams):
                where = "partition, in an SRAM's halo"
            else:
                where = "partition, elsewhere"
            break
    places[where] += 1
    if where == "outside the partitions":
        outside.append((point.x * dbu, point.y * dbu, abs(edge.p2.y - edge.p1.y) * dbu))

print(f"probe: {gds}, top cell {top.name}, {len(partitions)} {partition_cell} instances, "
      f"{len(srams)} SRAM instances, {len(pin_rects)} M4 pin rectangles drawn into {len(sram_cells)} SRAM cells")
print(f"M4.W.3 edges as streamed: {before.count()}")
print(f"M4.W.3 edges with the SRAMs' M4 pins: {after.count()}")
for where in ("partition, over an SRAM", "partition, in an SRAM's halo", "partition, elsewhere",
              "outside the partitions"):
    print(f"  {where}: {places[where]}")
for x, y, length in sorted(outside)[:40]:
    print(f"  outside at ({x:.3f}, {y:.3f}) um, edge {length:.3f} um")
