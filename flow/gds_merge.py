import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--technology", required=True)
parser.add_argument("--allow-empty", action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READ THE DEF
# The technology's reader options give the layer map. LEF files are named here with their full paths,
# because the technology file counts them from the DEF's folder.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# MERGE THE CELL LAYOUTS
# Each master that the DEF places gets its drawn layout from the first GDS that has it. Via cells are drawn by the
# DEF reader itself.
masters = set()
with open(args.def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
macros = set()
for lef in args.lef:
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macros.add(words[1])
if masters - macros:
    print(f"GDS: no LEF names {' '.join(sorted(masters - macros))}", file=sys.stderr)
    sys.exit(1)
placed = {layout.cell(index).name: index for index in top.called_cells() if layout.cell(index).name in masters}
missing_masters = masters - set(placed)
if missing_masters:
    print(f"GDS: the DEF places masters that the layout lacks: {' '.join(sorted(missing_masters))}", file=sys.stderr)
    sys.exit(1)
filled = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    for name, index in placed.items():
        if name in filled or not library.has_cell(name):
            continue
        source = library.cell(name)
        target = layout.cell(index)
        target.clear()
        target.copy_tree(source)
        filled.add(name)

# EMPTY CELLS
missing = sorted(set(placed) - filled)
unexpected = [name for name in missing if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
for name in missing:
    print(f"GDS: no layout for {name}{'' if name in unexpected else ' (allowed)'}")
if unexpected:
    print(f"GDS: {len(unexpected)} cells have no layout", file=sys.stderr)
    sys.exit(1)

# WRITE
# Cells that only the libraries held are dropped, so the file has the design's hierarchy alone.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
# The file carries no time of writing, so the same layout gives the same bytes and a level's sign-off, which
# knows a layout by its hash, stays valid when the layout is rebuilt.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"GDS: {args.out} with {len(filled)} cell layouts merged, top cell {top.name}")
