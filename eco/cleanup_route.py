# margao_etm ECO: clean the markers that the scratch route left between rerouted nets and kept wires
#
# openroad -python -no_init -exit eco/cleanup_route.py LEFS.txt SPLICED.def TOUCHED.txt GUIDES.txt KEPT.txt \
#   COMMANDS.tcl CLEANED.def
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
# markers name, touched or kept: only those are regular, each with guides around its own wiring.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from route_common import hold_wires, read_block, read_names, run_commands, wire_guides  # noqa: E402

lef_list, spliced_def, touched_list, guide_list, kept_list, commands, cleaned_def = sys.argv[1:8]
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

# Give the kept nets of the markers guides around their wiring
kept_guides = 0
for name in sorted(kept):
    net = block.findNet(name)
    if net is None or net.isSpecial() or net.getWire() is None:
        sys.exit(f"cleanup: kept net {name} is not a routed signal net of {spliced_def}")
    kept_guides += wire_guides(block, net)
held, shapes = hold_wires(block, touched | kept)
print(f"cleanup: {count} guides on {len(guided)} touched nets, {kept_guides} on {len(kept)} kept nets; "
      f"{held} nets held as {shapes} special shapes")

# Route
for command in run_commands(design, commands, "cleanup"):
    pass
design.evalTclString(f"write_def {cleaned_def}")
print(f"cleanup: wrote {cleaned_def}")
