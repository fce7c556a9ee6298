# GDS of a routed layout

# Run as: klayout -zz -r flow/lib/stream.py -rd tech=LYT -rd def_file=DEF -rd top=NAME -rd lefs="..."
#         -rd cells="..." -rd blocks="..." -rd allow_empty=REGEX -rd out=GDS
import os
import re
import sys

import pya


# KLayout ends a script that passes a message to sys.exit with status 0, so print it and exit with 1
def fail(message):
    print(f"stream: error: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("tech", "def_file", "top", "lefs", "cells", "blocks", "allow_empty", "out"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")

# Read the DEF with every LEF given by its full path, since the technology file's own LEF paths count
# from the DEF's folder and a missing LEF drops the vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"stream: read {def_file}")

# Replace each abstract by its drawn cell
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)
    print(f"stream: merged {gds}")

# Hardened blocks bring their own copies of the cells and vias that the top also holds. Those must be
# the same drawings, so each block's cells replace the top's of the same name once that is checked.
def signature(cell):
    layout_of_cell = cell.layout()
    found = []
    for layer in layout_of_cell.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout_of_cell.get_info(layer)
            found.append((info.layer, info.datatype, count))
    return sorted(found)

for gds in blocks.split():
    block = pya.Layout()
    block.read(gds)
    for cell in block.each_cell():
        if not layout.has_cell(cell.name):
            continue
        existing = layout.cell(cell.name)
        if existing.is_empty() or existing.cell_index() == top_index:
            continue
        if signature(existing) != signature(cell):
            fail(f"{cell.name} differs between {gds} and the top")
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(gds, options)
    print(f"stream: merged block {gds}")

# Keep the top and what it instantiates
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Check that every cell has a drawing, but those allowed to stay empty
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no drawing and stays empty, as allowed")
        else:
            print(f"stream: error: {cell.name} has no drawing", file=sys.stderr)
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: error: {cell.name} is not placed in {top}", file=sys.stderr)
        errors += 1
if errors:
    fail(f"{errors} errors, no GDS written")

result.write(out)
print(f"stream: wrote {out} with {result.cells()} cells")
