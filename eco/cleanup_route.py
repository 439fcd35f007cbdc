# margao_etm ECO: clean the markers that the scratch route left between rerouted nets and kept wires
#
# openroad -python -no_init -exit eco/cleanup_route.py LEFS.txt SPLICED.def TOUCHED.txt GUIDES.txt KEPT.txt \
#   COMMANDS.tcl CLEANED.def ROUTABLE.txt [MARKERS.txt MARGIN_UM]
#
# The scratch route (eco/scratch_route.py) holds the kept wires as special shapes, and the router does not hold its
# routes to corner spacing and end-of-line keep-out against special shapes, so the check of the spliced block finds
# markers between rerouted nets and kept wires. This session reads the spliced block and leaves the touched nets
# (TOUCHED.txt) and the kept nets of those markers (KEPT.txt) as regular nets: the touched nets with the scratch
# session's global-route guides (GUIDES.txt), the kept ones with guides around their own wiring. Every other net is
# held as special shapes again. The detailed router then starts from the spliced wiring and reroutes where markers
# stand, with every rule checked between the regular nets. The route stage splices the regular nets of CLEANED.def
# into the spliced block (eco/splice_def.py) and counts the kept ones that changed as rerouted.
#
# A later pass gives an empty TOUCHED.txt and - for GUIDES.txt, and lists in KEPT.txt every net that the remaining
# markers name, touched or kept, with the markers' file (MARKERS.txt: each line a box in um, its layer, the kind
# and the nets). Each net with a wire or via within MARGIN_UM of a marker's box is then made routable too, with
# guides around its own wiring, so that the router checks every rule between the markers' nets and their
# neighbours: with the neighbours held, a pass that cleared its markers made new ones against held wires nearby.
# Clock nets and nets of over 40 pins stay held unless a marker names them, so that the tree's wiring and the
# scan enable's are not rerouted for a neighbour.
# ROUTABLE.txt takes the names of all the session's regular nets, which the route stage splices.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from route_common import hold_wires, read_block, read_names, run_commands, wire_guides  # noqa: E402

lef_list, spliced_def, touched_list, guide_list, kept_list, commands, cleaned_def, routable_list = sys.argv[1:9]
marker_list, margin_um = (sys.argv[9], float(sys.argv[10])) if len(sys.argv) > 9 else (None, 0.0)
tech, design, block = read_block(lef_list, spliced_def)
db_tech = block.getDataBase().getTech()
touched = read_names(touched_list)
kept = read_names(kept_list)
if touched & kept:
    sys.exit(f"cleanup: {len(touched & kept)} nets are both touched and kept, among them {sorted(touched & kept)[:5]}")

# Give the touched nets their global-route guides
guided = set()
count = 0
for number, line in enumerate(open(guide_list) if guide_list != "-" else [], 1):
    fields = line.split()
    if len(fields) != 7:
        sys.exit(f"cleanup: unparsed line {number} in {guide_list}: {line.strip()[:80]}")
    name, layer_name, via_name, x0, y0, x1, y1 = fields
    net = block.findNet(name)
    layer = db_tech.findLayer(layer_name)
    via_layer = None if via_name == "-" else db_tech.findLayer(via_name)
    if net is None or name not in touched or layer is None or (via_name != "-" and via_layer is None):
        sys.exit(f"cleanup: line {number} of {guide_list} names a net or layer that is not touched or not in the block: "
                 f"{line.strip()[:80]}")
    odb.dbGuide_create(net, layer, via_layer, odb.Rect(int(x0), int(y0), int(x1), int(y1)), False)
    guided.add(name)
    count += 1

# Add the routed nets that run near the markers
neighbours = set()
if marker_list:
    fanout_limit = 40
    units = block.getDbUnitsPerMicron()
    margin = round(margin_um * units)
    areas = []
    for number, line in enumerate(open(marker_list), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            xl, yl, xh, yh = (round(float(value) * units) for value in fields[:4])
        except ValueError:
            sys.exit(f"cleanup: unparsed line {number} in {marker_list}: {line.strip()[:80]}")
        areas.append((xl - margin, yl - margin, xh + margin, yh + margin))
    if not areas:
        sys.exit(f"cleanup: {marker_list} holds no marker")

    def near(xl, yl, xh, yh):
        return any(xl <= ax1 and xh >= ax0 and yl <= ay1 and yh >= ay0 for ax0, ay0, ax1, ay1 in areas)

    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or net.getWire() is None or name in touched or name in kept:
            continue
        if net.getSigType() == "CLOCK" or len(net.getITerms()) + len(net.getBTerms()) > fanout_limit:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        found = False
        while not found and paths.getNextPath(path):
            while paths.getNextShape(item):
                if item.shape.isVia():
                    x, y = item.point.x(), item.point.y()
                    bounds = (x, y, x, y)
                else:
                    box = item.shape.getBox()
                    bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if near(*bounds):
                    found = True
                    break
        if found:
            neighbours.add(name)
    print(f"cleanup: {len(neighbours)} more nets run within {margin_um:g} um of the {len(areas)} markers "
          f"(clock nets and nets of over {fanout_limit} pins left held)")
    kept |= neighbours

# Give the kept nets of the markers guides around their wiring
kept_guides = 0
for name in sorted(kept):
    net = block.findNet(name)
    if net is None or net.isSpecial() or net.getWire() is None:
        sys.exit(f"cleanup: kept net {name} is not a routed signal net of {spliced_def}")
    kept_guides += wire_guides(block, net)
held, shapes = hold_wires(block, touched | kept)
with open(routable_list, "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(touched | kept)))
print(f"cleanup: {count} guides on {len(guided)} touched nets, {kept_guides} on {len(kept)} kept nets; "
      f"{held} nets held as {shapes} special shapes")

# Route
for command in run_commands(design, commands, "cleanup"):
    pass
design.evalTclString(f"write_def {cleaned_def}")
print(f"cleanup: wrote {cleaned_def}")
