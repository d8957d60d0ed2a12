# ============================================================================
# corner_patch.py : metal patches for corner-to-corner spacing errors
# ============================================================================
# Run by flow/msl_top/route_corners.tcl with openroad -python. The router
# does not keep the corner spacing rule of M2 and M3 (review R51): on
# adjacent tracks, the end of one wire (or of a via's landing) stops a few
# nm short of or past the end of the next, and their facing corners stand
# under 20 nm apart (18 nm across the tracks, 0 to 9 nm along them). For
# each such error between two signal nets in the router's rule check
# (CORNER_REPORT), this script extends one of the two ends along its track
# by the gap and CORNER_EXTENSION nm more, so that the two shapes run side
# by side at the tracks' spacing instead of meeting corner to corner. The
# extension is a rectangle of the wire's own width on the same layer,
# appended to the net's routed wire. The script writes CORNER_OUTPUT and a
# line for each patch to CORNER_OUTPUT.patches. Which patches made new
# errors is read by the next rule check.
#
# Each error has its candidate ends in a fixed order (the first net's
# ends, then the second's). CORNER_CHOICES, where given, names for an
# error (by its layer and box) which candidate to take, or -1 for none:
# route_corners.tcl moves an error to its next candidate when the patch
# that it took made an error of its own (an end-of-line error against a
# third wire, on run 14's route), and patches the ECO's database again.

import os
import re
import sys

import odb

db_path = os.environ["CORNER_INPUT"]
report = os.environ["CORNER_REPORT"]
output = os.environ["CORNER_OUTPUT"]
extension = int(os.environ["CORNER_EXTENSION"])
layers = os.environ["CORNER_LAYERS"].split(",")
REACH = 30
# An error with no end within REACH takes its ends within FAR_REACH. The
# M4 error that runs 17 and 19 left (net15400 and net9005) has its two
# ends 36 and 39 nm from the check's box, across the tracks from each other.
FAR_REACH = 45

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def find_net(name):
    for spelling in (name, name.replace("\\[", "[").replace("\\]", "]"),
                     name.replace("[", "\\[").replace("]", "\\]")):
        net = block.findNet(spelling)
        if net is not None:
            return net
    sys.exit("corner_patch.py: net %s of %s is not in the database" % (name, report))


def layer_rects(net, layer):
    """Rectangles of a net's routed wire on one layer, via landings included."""
    rects = []
    wire = net.getWire()
    if wire is None:
        return rects
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while True:
        path = odb.dbWirePath()
        if not paths.getNextPath(path):
            break
        while True:
            item = odb.dbWirePathShape()
            if not paths.getNextShape(item):
                break
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    continue
                # A tech via's boxes are centred on its origin.
                centre_x = (box.xMin() + box.xMax()) // 2
                centre_y = (box.yMin() + box.yMax()) // 2
                for via_box in via.getBoxes():
                    if via_box.getTechLayer() is not None and via_box.getTechLayer().getName() == layer:
                        rects.append((centre_x + via_box.xMin(), centre_y + via_box.yMin(),
                                      centre_x + via_box.xMax(), centre_y + via_box.yMax()))
            elif shape.getTechLayer().getName() == layer:
                rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return rects


def end_candidates(nets, x1, y1, x2, y2, layer_name, vertical, reach):
    """The two nets' wire ends that face the error's box, with their patches."""
    candidates = []
    for net in (find_net(nets[0]), find_net(nets[1])):
        if net.isSpecial():
            continue
        for rx1, ry1, rx2, ry2 in layer_rects(net, layer_name):
            # The end faces the error's box across the tracks exactly,
            # and along them at its edge or up to reach nm short of it:
            # at a via landing the check's box stood 9 nm inside the
            # two ends (run 14). The end runs as far past the box's
            # other edge as it stood short of its own, and
            # CORNER_EXTENSION more.
            patch = None
            if vertical and (rx2 == x1 or rx1 == x2):
                # The gap runs from y1 to y2 along the tracks.
                if 0 <= y1 - ry2 <= reach:
                    patch = (rx1, ry2 - 1, rx2, y2 + (y1 - ry2) + extension)
                elif 0 <= ry1 - y2 <= reach:
                    patch = (rx1, y1 - (ry1 - y2) - extension, rx2, ry1 + 1)
            elif not vertical and (ry2 == y1 or ry1 == y2):
                if 0 <= x1 - rx2 <= reach:
                    patch = (rx2 - 1, ry1, x2 + (x1 - rx2) + extension, ry2)
                elif 0 <= rx1 - x2 <= reach:
                    patch = (x1 - (rx1 - x2) - extension, ry1, rx1 + 1, ry2)
            if patch is not None and (net, patch) not in candidates:
                candidates.append((net, patch))
    return candidates


choices = {}
if os.environ.get("CORNER_CHOICES"):
    with open(os.environ["CORNER_CHOICES"]) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 6:
                sys.exit("corner_patch.py: unparsed line in %s: %s" % (os.environ["CORNER_CHOICES"], line))
            choices[" ".join(fields[:5])] = int(fields[5])

errors = []
with open(report) as file:
    chunks = file.read().split("violation type: ")[1:]
for chunk in chunks:
    if not chunk.startswith("Corner Spacing"):
        continue
    sources = re.search(r"srcs:(.*)", chunk)
    bbox = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", chunk)
    if sources is None or bbox is None:
        sys.exit("corner_patch.py: unparsed error in %s: %s" % (report, chunk[:200]))
    nets = [source[4:] for source in sources.group(1).split() if source.startswith("net:")]
    if len(nets) != 2 or bbox.group(5) not in layers:
        continue
    x1, y1, x2, y2 = [int(round(float(value) * dbu)) for value in bbox.groups()[:4]]
    errors.append((nets, x1, y1, x2, y2, bbox.group(5)))

patched = 0
unpatched = 0
skipped = 0
with open(output + ".patches", "w") as log:
    for nets, x1, y1, x2, y2, layer_name in errors:
        key = "%s %d %d %d %d" % (layer_name, x1, y1, x2, y2)
        layer = tech.findLayer(layer_name)
        vertical = layer.getDirection() == "VERTICAL"
        candidates = []
        for reach in (REACH, FAR_REACH):
            if candidates:
                break
            candidates = end_candidates(nets, x1, y1, x2, y2, layer_name, vertical, reach)
        if not candidates:
            unpatched += 1
            log.write("%s -1 %s %s no end found\n" % (key, nets[0], nets[1]))
            continue
        choice = choices.get(key, 0)
        if choice < 0 or choice >= len(candidates):
            skipped += 1
            log.write("%s -1 %s %s left: %d candidates tried\n" % (key, nets[0], nets[1], len(candidates)))
            continue
        net, patch = candidates[choice]
        centre_x = (patch[0] + patch[2]) // 2
        centre_y = (patch[1] + patch[3]) // 2
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(centre_x, centre_y)
        encoder.addRect(patch[0] - centre_x, patch[1] - centre_y,
                        patch[2] - centre_x, patch[3] - centre_y)
        encoder.end()
        log.write("%s %d %s %d %d %d %d\n" % (key, choice, net.getName(), *patch))
        patched += 1

print("corner_patch.py: %d corner spacing errors between two nets on %s, %d patched, %d without an end to extend, "
      "%d left after their candidates" % (len(errors), ",".join(layers), patched, unpatched, skipped))
odb.write_db(db, output)
