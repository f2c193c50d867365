# GDS of a routed level: the DEF's wiring with the cells' own layouts merged in
#
# klayout -zz -r stream_gds.py -rd design=FILE -rd lyt=FILE -rd lefs="FILES"
#   -rd gds="FILES" -rd out=FILE [-rd allow_empty=REGEXP]

import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


lef_files = lefs.split()
gds_files = gds.split()
empty_pattern = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(design, options)
top = layout.top_cell()

# The LEF views stand in for the cells until their layouts are read. Each
# one is emptied, so that a layout read later replaces it rather than being
# drawn over it.
abstracts = macro_names(lef_files)
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & abstracts:
    layout.cell(name).clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

# Library cells that the design does not use come in as further top cells.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell that the design uses must have a layout now.
missing = []
for name in sorted(used & abstracts):
    cell = layout.cell(name)
    if cell.bbox().empty() and not (empty_pattern and empty_pattern.fullmatch(name)):
        missing.append(name)
if missing:
    print("cells without a layout: " + " ".join(missing))
    sys.exit(1)

if len(layout.top_cells()) != 1:
    print("more than one top cell: " + " ".join(c.name for c in layout.top_cells()))
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {len(used & abstracts)} cell types, top {top.name}")
