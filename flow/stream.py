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
parser.add_argument("--segments", help="the database's wire segments: LAYER X1 Y1 X2 Y2 in DEF units")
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

# WIRE SEGMENTS
# The DEF reader draws each routed path with its end extensions only; the
# database gives every segment its own (flow/finish.tcl). Each segment of
# the database goes in as a box on its layer's drawing layer (M1 19/0, Mn
# 10n/0), so that the stream holds the database's metal.
if args.segments:
    def_units = None
    with open(args.def_file) as def_text:
        for line in def_text:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                def_units = int(match.group(1))
                break
    if def_units is None:
        sys.exit("stream: the DEF names no UNITS DISTANCE MICRONS")
    scale = 1.0 / def_units
    targets = {}
    added = 0
    with open(args.segments) as segments:
        for number, line in enumerate(segments, 1):
            fields = line.split()
            match = re.fullmatch(r"M(\d)", fields[0]) if len(fields) == 5 else None
            if not match:
                sys.exit(f"stream: {args.segments} line {number} is not LAYER X1 Y1 X2 Y2: {line.strip()}")
            level = int(match.group(1))
            gds_layer = 19 if level == 1 else 10 * level
            if gds_layer not in targets:
                targets[gds_layer] = layout.layer(gds_layer, 0)
            x1, y1, x2, y2 = (int(value) * scale for value in fields[1:])
            top.shapes(targets[gds_layer]).insert(db.DBox(x1, y1, x2, y2))
            added += 1
    if not added:
        sys.exit(f"stream: {args.segments} holds no segment")
    print(f"wire segments of the database added to the stream: {added}")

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
