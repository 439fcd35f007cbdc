# margao_etm ECO: route the touched nets in a scratch session, with every other net's wires held
#
# openroad -python -no_init -exit eco/scratch_route.py LEFS.txt PATCHED.def TOUCHED.txt COMMANDS.tcl ROUTED.def GUIDES.txt
#
# The scratch session reads the patched block from DEF (the route stage writes it with the touched nets' wires
# destroyed). Every other routed net is made special and its wire shapes become special wires, so that the router
# treats them as fixed shapes, routes only the touched nets and neither moves nor reroutes a kept wire. The routed
# DEF's touched nets are then spliced into the patched block by eco/splice_def.py. The touched nets' global-route guides
# are written to GUIDES.txt (net, layer, via layer or -, box in database units) for the cleanup session
# (eco/cleanup_route.py).

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_common import hold_wires, read_block, read_names, run_commands  # noqa: E402

lef_list, patched_def, touched_list, commands, routed_def, guide_list = sys.argv[1:7]
tech, design, block = read_block(lef_list, patched_def)
touched = read_names(touched_list)

# Hold the kept wires
held, shapes = hold_wires(block, touched)
routed = [net for net in block.getNets() if not net.isSpecial() and net.getName() in touched]
print(f"scratch: {held} nets held as {shapes} special shapes, {len(routed)} touched nets to route")
if len(routed) != len(touched):
    missing = sorted(touched - {net.getName() for net in routed})
    sys.exit(f"scratch: {len(missing)} touched nets are not in the DEF or are special, among them {missing[:5]}")

# Route the touched nets
# A Tcl error, DRT-1231 among them, ends the script with exit 1, which the route stage reads.
for command in run_commands(design, commands, "scratch"):
    if command.startswith("global_route"):
        guides = 0
        with open(guide_list, "w") as out:
            for net in routed:
                for guide in net.getGuides():
                    box = guide.getBox()
                    via_layer = guide.getViaLayer()
                    out.write(f"{net.getName()} {guide.getLayer().getName()} {via_layer.getName() if via_layer else '-'} "
                              f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                    guides += 1
        print(f"scratch: wrote {guides} guides of the touched nets to {guide_list}")
design.evalTclString(f"write_def {routed_def}")
print(f"scratch: wrote {routed_def}")
