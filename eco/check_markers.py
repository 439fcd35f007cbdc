# ECO router markers

import math
import re
import sys

# python3 eco/check_markers.py REPORT REROUTED.txt CHANGES.txt [BOXES.txt [TILE_UM]]
#
# An optional fourth argument names a file that takes each failing marker's box (um), layer and nets, for the
# route stage's next round. An optional fifth gives the tile of drt::check_drc in um, whose tiles start at the die's
# origin: a bare check_drc reports false markers where its tiles clip the wires, so a marker of a single net whose
# box lies within 0.04 um of a tile's edge is counted apart and not judged here (sign-off's router check leaves such
# markers out too). A marker between two nets is counted apart only where its box crosses a tile's edge: two corner
# spacings at 0.023 and 0.03 um from an edge, which an earlier rule (any marker within 0.04 um) left out, were real
# ones in sign-off's router check, and a corner spacing across an edge (_01662_ and _01740_) that stood on the same
# database was not reported there.
args = [arg for arg in sys.argv[1:]]
report, rerouted, changes = args[0:3]
boxes = args[3] if len(args) > 3 else None
tile = float(args[4]) if len(args) > 4 else None


def markers(path):
    found = []
    text = open(path).read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n")[0].strip()
        sources = re.findall(r"(net|inst):(\S+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not box:
            sys.exit(f"markers: no box in the marker: {block.strip()[:200]}")
        found.append((kind, sources, box.groups()))
    return found


eco = markers(report)


def at_tile_edge(marker):
    nets = {name for kind, name in marker[1] if kind == "net"}
    values = [float(value) for value in marker[2][:4]]
    if len(nets) < 2:
        return any(abs(value - round(value / tile) * tile) < 0.04 for value in values)
    return any(math.floor(low / tile) != math.floor(high / tile) for low, high in (values[0::2], values[1::2]))


if tile:
    edge = [marker for marker in eco if at_tile_edge(marker)]
    eco = [marker for marker in eco if not at_tile_edge(marker)]
    print(f"markers: {len(edge)} at the edges of the checker's {tile:g} um tiles, not judged here")
touched = {line.strip() for line in open(rerouted) if line.strip()}
added = set()
section = None
for line in open(changes):
    heading = re.match(r"^(removed|added|rerouted) ", line)
    if heading:
        section = heading.group(1)
    elif section == "added" and line.split():
        added.add(line.split()[0])

# Judge the patched block's markers
# A short, or any marker on a rerouted net or a new cell, is the ECO's own fault. Markers on other nets are
# left to sign-off's DRC deck.
shorts = [marker for marker in eco if marker[0] == "Short"]
own = [marker for marker in eco
       if any((kind == "net" and name in touched) or (kind == "inst" and name in added) for kind, name in marker[1])]
print(f"markers: {len(eco)} on the patched block, {len(shorts)} shorts, {len(own)} on rerouted nets or new cells")
for kind, sources, box in (shorts + own)[:10]:
    print(f"markers:   {kind}: {' '.join(f'{a}:{b}' for a, b in sources)}")
if boxes:
    with open(boxes, "w") as out:
        for kind, sources, box in {id(marker): marker for marker in shorts + own}.values():
            nets = [name for source, name in sources if source == "net"]
            out.write(" ".join(list(box) + [kind.replace(" ", "_")] + nets) + "\n")
if shorts or own:
    print("markers: FAIL")
    sys.exit(1)
print("markers: PASS")
