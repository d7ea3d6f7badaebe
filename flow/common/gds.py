"""Stream a routed DEF to GDS, merged with the kit's cell layouts."""
import os
import re
import sys

import klayout.db as db

def_path, gds_path, design = sys.argv[1:4]
block_lefs = []
block_gds = []
# Block LEFs by absolute path: klayout looks for a relative one beside the
# DEF, and a macro that it misses becomes an empty dummy, which places a
# mirrored instance one block width off (run V2's LVS)
for option, value in zip(sys.argv[4::2], sys.argv[5::2]):
    if option == "--lef":
        block_lefs.append(os.path.abspath(value))
    elif option == "--gds":
        block_gds.append(os.path.abspath(value))
    else:
        sys.exit(f"gds: unknown option {option}")
for path in block_lefs + block_gds:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")
kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The platform's layer map, with the LEFs named by absolute path. The .lyt
# names them relative to the DEF's folder, and a DEF streamed from anywhere
# else silently loses its signal vias.
tech = db.Technology()
tech.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(kit_dir, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_64x256.lef",
    )
] + block_lefs
cell_gds = [
    os.path.join(kit_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
    for flavour in ("L", "R", "SL")
]

layout = db.Layout()
layout.read(def_path, options)
top_index = layout.cell(design).cell_index()

# Cell views from the LEFs are cleared and replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# A hardened block's layout is copied in whole, so that its via cells stay
# apart from the top's ones of the same name
for path in block_gds:
    block = db.Layout()
    block.read(path)
    source = block.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"gds: {source.name} from {path} is not placed in {design}")
    target.copy_tree(source)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# The kit ships no layout for fakeram7_64x256, so that cell stays empty
allowed_empty = re.compile(r"fakeram7_64x256(\$\d+)?$")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1

merged.write(gds_path)
print(f"gds: wrote {gds_path}, {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
