#!/usr/bin/env python3
# ============================================================================
# check_gds.py : cells of a hand-off GDS present and not empty
# ============================================================================
import argparse
import re
import sys

import klayout.db as kdb


def shape_totals(layout):
    """Shapes of each cell with everything placed below it."""
    layers = list(layout.layer_indexes())
    totals = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        count = sum(cell.shapes(layer).size() for layer in layers)
        for instance in cell.each_inst():
            count += instance.size() * totals[instance.cell_index]
        totals[index] = count
    return totals


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def placements(cell, child_index):
    return sum(instance.size() for instance in cell.each_inst() if instance.cell_index == child_index)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--cell", action="append", default=[], help="NAME=COUNT placed in the top cell")
parser.add_argument("--reference", action="append", default=[], help="NAME=GDS holding the same cell")
# The kit's SRAM has an abstract and no layout, as the platform allows.
parser.add_argument("--allow-empty", default="fakeram.*")
arguments = parser.parse_args()

failed = False


def report(ok, item):
    global failed
    print(("PASS " if ok else "FAIL ") + item)
    failed = failed or not ok


layout = load(arguments.gds)
if not layout.has_cell(arguments.top):
    print(f"FAIL {arguments.gds} has no cell {arguments.top}, top cells {[c.name for c in layout.top_cells()]}")
    print("check_gds: FAIL")
    sys.exit(1)
top = layout.cell(arguments.top)
totals = shape_totals(layout)
dbu = layout.dbu
box = top.bbox()
called = [layout.cell(index) for index in top.called_cells()]
report(totals[top.cell_index()] > 0,
       f"{arguments.top}: {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um, "
       f"{len(called)} cells below it, {totals[top.cell_index()]} shapes in all")

# Empty cells are references without layout.
allowed = re.compile(arguments.allow_empty)
empty = sorted(cell.name for cell in called if totals[cell.cell_index()] == 0)
permitted = [name for name in empty if allowed.fullmatch(name)]
refused = [name for name in empty if not allowed.fullmatch(name)]
if permitted:
    print(f"note: {len(permitted)} empty cells allowed by '{arguments.allow_empty}': {', '.join(permitted)}")
report(not refused, f"no empty cell below {arguments.top}" + (f": {', '.join(refused[:8])}" if refused else ""))

for entry in arguments.cell:
    name, count = entry.split("=")
    if not layout.has_cell(name):
        report(False, f"{name} placed {count} times: no such cell")
        continue
    placed = placements(top, layout.cell(name).cell_index())
    report(placed == int(count), f"{name} placed {placed} times in {arguments.top} (expected {count})")

# The merged cell must match the cell in its own GDS, shape for shape.
for entry in arguments.reference:
    name, path = entry.split("=", 1)
    own = load(path)
    if not layout.has_cell(name) or not own.has_cell(name):
        report(False, f"{name} in both {arguments.gds} and {path}")
        continue
    merged = layout.cell(name)
    original = own.cell(name)
    merged_shapes = totals[merged.cell_index()]
    original_shapes = shape_totals(own)[original.cell_index()]
    same_box = merged.dbbox() == original.dbbox()
    report(merged_shapes == original_shapes and same_box and merged_shapes > 0,
           f"{name} in {arguments.top}: {merged_shapes} shapes, box {merged.dbbox()}; "
           f"own GDS: {original_shapes} shapes, box {original.dbbox()}")

print("check_gds: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
