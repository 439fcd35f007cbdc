# ECO router markers

import re
import sys

report, rerouted, changes = sys.argv[1:4]
# An optional fourth argument names a file that takes each failing marker's box (um), layer and nets, for the
# route stage's next round.
boxes = sys.argv[4] if len(sys.argv) > 4 else None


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
