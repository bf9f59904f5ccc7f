import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ
# The platform's .lyt names its LEF relative to the DEF's folder, which loses
# every via of a DEF read from elsewhere. The LEF files go in by full path.
tech = db.Technology()
tech.load(args.lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)

# An unknown via in the DEF is dropped with only a warning, so every via that
# the routing names must have come through as a cell.
used_vias = set()
in_routing = False
with open(args.def_file) as def_text:
    for line in def_text:
        if line.startswith(("NETS ", "SPECIALNETS ")):
            in_routing = True
        elif line.startswith("END "):
            in_routing = False
        elif in_routing:
            used_vias.update(re.findall(r"\)\s+([A-Za-z]\w*)", line))
used_vias -= {"MASK", "RECT", "VIRTUAL"}
missing_vias = sorted(name for name in used_vias if not layout.has_cell("VIA_" + name))

# The cells come from the kit's GDS, not from their LEF outlines.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.design).copy_tree(top)
merged_top = merged.cell(args.design)

# CHECKS
errors = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in args.black_box:
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")
print(f"vias named in the DEF's routing: {len(used_vias)}, missing from the stream: {len(missing_vias)}")
for name in missing_vias:
    errors.append(f"via {name} of the DEF is missing from the stream")
# Every cut layer from V1 to V8 carries grid or signal vias. One that is empty
# means the layer map or the LEF lost it.
for level in range(1, 9):
    layer = 21 if level == 1 else 10 * level + 5
    index = merged.find_layer(layer, 0)
    count = 0
    if index is not None:
        count = db.Region(merged_top.begin_shapes_rec(index)).count()
    print(f"V{level} ({layer}/0): {count} shapes")
    if count == 0:
        errors.append(f"no V{level} cuts in the stream")
instances = merged_top.child_instances()
print(f"{args.design}: {instances} instances, {merged.cells()} cells")
if errors:
    print("\n".join(errors))
    sys.exit(1)

merged.write(args.out)
print(f"wrote {args.out}")
