# ============================================================================
# gds_single.py : one copy of the partition's shared cells in the top's GDS
# ============================================================================
# The flow's GDS step reads the standard cells' GDS and then the
# partition's GDS into one layout, and a cell that both define (each
# standard cell and via of the partition, 125 in run 11) takes the shapes
# of both, so each of its shapes stands twice. Some standard cells hold a
# shape twice in their own layout too, so the pass does not drop repeats
# blindly: each cell that the partition's GDS also defines, other than the
# partition itself, and that holds exactly twice the partition's shapes,
# texts and placements, gets the partition's own once again. A shared cell
# that holds anything else stops the pass.
#   klayout -zz -r flow/msl_top/gds_single.py -rd gds=TOP_GDS -rd reference=PARTITION_GDS -rd partition=NAME
import collections
import sys

import pya


def contents(layout, cell):
    """Multiset of the cell's shapes by layer, and of its placements by child name."""
    keys = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            keys[("shape", info.layer, info.datatype, str(shape))] += 1
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        keys[("placement", child, str(instance.cell_inst.trans), instance.size())] += 1
    return keys


layout = pya.Layout(True)
layout.read(gds)
own = pya.Layout()
own.read(reference)

halved = []
failed = []
for reference_cell in own.each_cell():
    name = reference_cell.name
    if name == partition or not layout.has_cell(name):
        continue
    cell = layout.cell(name)
    wanted = contents(own, reference_cell)
    found = contents(layout, cell)
    if found == wanted:
        continue
    if any(found[key] != 2 * count for key, count in wanted.items()) or set(found) - set(wanted):
        failed.append(name)
        continue
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = cell.shapes(layer)
        kept = collections.Counter()
        twins = []
        for shape in shapes.each():
            key = ("shape", info.layer, info.datatype, str(shape))
            kept[key] += 1
            if kept[key] > wanted[key]:
                twins.append(shape)
        for shape in twins:
            shapes.erase(shape)
    kept = collections.Counter()
    twins = []
    for instance in cell.each_inst():
        key = ("placement", layout.cell(instance.cell_index).name, str(instance.cell_inst.trans), instance.size())
        kept[key] += 1
        if kept[key] > wanted[key]:
            twins.append(instance)
    for instance in twins:
        cell.erase(instance)
    if contents(layout, cell) != wanted:
        failed.append(name)
    else:
        halved.append(name)

if failed:
    print(f"gds_single: FAIL: {len(failed)} cells shared with {partition} hold other than once or twice its layout: "
          f"{', '.join(failed[:10])}")
    sys.exit(1)
layout.write(gds)
print(f"gds_single: {len(halved)} cells shared with {partition} held its layout twice, and hold it once now")
