# margao_etm ECO: what the scratch route and the cleanup session share
#
# Imported by eco/scratch_route.py and eco/cleanup_route.py, which run under openroad -python.

import sys

import odb
from openroad import Design, Tech


def read_block(lef_list, def_path):
    """Read the LEFs listed in lef_list and the block's DEF; return the technology, the design and its block.

    The caller keeps the technology object: once it is collected, the database goes with it."""
    tech = Tech()
    for lef in open(lef_list).read().split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    return tech, design, design.getBlock()


def read_names(path):
    return set(line.strip() for line in open(path) if line.strip())


def hold_wires(block, routable):
    """Make every routed net outside routable special, with its wire shapes as special wires.

    The router then treats those shapes as fixed, and neither moves nor reroutes them. Returns the numbers of nets
    held and of shapes."""
    held = 0
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routable:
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
                        sys.exit(f"route: a via of {net.getName()} has no definition")
                    odb.dbSBox_create(swire, via, item.point.x(), item.point.y(), "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    return held, shapes


def run_commands(design, commands, prefix):
    """Run each line of the commands file as Tcl; a Tcl error, DRT-1231 among them, ends the script with exit 1.

    The error is caught in Tcl, since evalTclString returns without raising when detailed_route stops with DRT-1231.
    Yields each command after it ran."""
    for command in open(commands).read().strip().split("\n"):
        print(f"{prefix}: {command}", flush=True)
        design.evalTclString(f"if {{[catch {{{command}}} message]}} {{ puts \"{prefix}: FAIL, $message\"; exit 1 }}")
        yield command


def wire_guides(block, net):
    """Create guides for a routed net that cover its own wiring, one gcell wide around each shape.

    A wire on a layer gives a guide on that layer; a via gives one on its lower layer toward its upper layer and one
    on its upper layer, as the global router writes them. Returns the number of guides."""
    from bisect import bisect_right
    grid = block.getGCellGrid()
    xs, ys = grid.getGridX(), grid.getGridY()
    die = block.getDieArea()

    def span(origins, low, high, end):
        first = max(bisect_right(origins, low) - 1, 0)
        last = bisect_right(origins, high)
        return origins[first], origins[last] if last < len(origins) else end

    def cell_box(xl, yl, xh, yh):
        x0, x1 = span(xs, xl, xh, die.xMax())
        y0, y1 = span(ys, yl, yh, die.yMax())
        return odb.Rect(x0, y0, x1, y1)

    guides = set()
    wire = net.getWire()
    if wire is None:
        return 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                x, y = item.point.x(), item.point.y()
                guides.add((bottom.getName(), top.getName(), x, y, x, y))
                guides.add((top.getName(), top.getName(), x, y, x, y))
            else:
                box = shape.getBox()
                name = shape.getTechLayer().getName()
                guides.add((name, name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    tech = block.getDataBase().getTech()
    boxes = set()
    for layer, via_layer, xl, yl, xh, yh in guides:
        box = cell_box(xl, yl, xh, yh)
        boxes.add((layer, via_layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer, via_layer, xl, yl, xh, yh in sorted(boxes):
        odb.dbGuide_create(net, tech.findLayer(layer), tech.findLayer(via_layer), odb.Rect(xl, yl, xh, yh), False)
    return len(boxes)
