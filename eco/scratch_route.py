# margao_etm ECO: route the touched nets in a scratch session, with every other net's wires held
#
# openroad -python -no_init -exit eco/scratch_route.py LEFS.txt PATCHED.def TOUCHED.txt COMMANDS.tcl ROUTED.def
#
# The scratch session reads the patched block from DEF (the route stage writes it with the touched nets' wires
# destroyed). Every other routed net is made special and its wire shapes become special wires, so that the router
# treats them as fixed shapes, routes only the touched nets and neither moves nor reroutes a kept wire. The routed
# DEF's touched nets are then spliced into the patched block by eco/splice_def.py.

import sys

import odb
from openroad import Design, Tech

lef_list, patched_def, touched_list, commands, routed_def = sys.argv[1:6]
tech = Tech()
for lef in open(lef_list).read().split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()
touched = set(line.strip() for line in open(touched_list) if line.strip())

# Hold the kept wires
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                if via is None:
                    sys.exit(f"scratch: a via of {net.getName()} has no definition")
                odb.dbSBox_create(swire, via, item.point.x(), item.point.y(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
routed = [net for net in block.getNets() if not net.isSpecial() and net.getName() in touched]
print(f"scratch: {held} nets held as {shapes} special shapes, {len(routed)} touched nets to route")
if len(routed) != len(touched):
    missing = sorted(touched - {net.getName() for net in routed})
    sys.exit(f"scratch: {len(missing)} touched nets are not in the DEF or are special, among them {missing[:5]}")

# Route the touched nets
# A Tcl error, DRT-1231 among them, ends the script with exit 1, which the route stage reads. The error is caught in
# Tcl, since evalTclString returns without raising when detailed_route stops with DRT-1231.
for command in open(commands).read().strip().split("\n"):
    print(f"scratch: {command}", flush=True)
    design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"scratch: FAIL, $message\"; exit 1 }}")
design.evalTclString(f"write_def {routed_def}")
print(f"scratch: wrote {routed_def}")
