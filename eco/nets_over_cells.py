# Routed nets over new cells

import collections
import re
import sys

def_path, boxes_path, out_path = sys.argv[1:4]
BIN = 2000
HALF_WIDTH = 12

# Index the new cells
boxes = [tuple(map(int, line.split()[1:5])) for line in open(boxes_path) if line.strip()]
grid = collections.defaultdict(list)
for index, (x_min, y_min, x_max, y_max) in enumerate(boxes):
    for column in range(x_min // BIN, x_max // BIN + 1):
        for row in range(y_min // BIN, y_max // BIN + 1):
            grid[column, row].append(index)


def covers(x1, y1, x2, y2):
    low_x, high_x = min(x1, x2) - HALF_WIDTH, max(x1, x2) + HALF_WIDTH
    low_y, high_y = min(y1, y2) - HALF_WIDTH, max(y1, y2) + HALF_WIDTH
    for column in range(low_x // BIN, high_x // BIN + 1):
        for row in range(low_y // BIN, high_y // BIN + 1):
            for index in grid.get((column, row), ()):
                x_min, y_min, x_max, y_max = boxes[index]
                if low_x < x_max and high_x > x_min and low_y < y_max and high_y > y_min:
                    return True
    return False


# Walk the M1 and M2 wires of every net
# A kept wire that crosses a new cell's footprint meets that cell's pins and obstructions, so its net is rerouted.
text = open(def_path).read()
if "\nNETS " not in text or "END NETS" not in text:
    sys.exit(f"nets_over_cells: {def_path} has no NETS section")
section = text[text.index("\nNETS "):text.index("END NETS")]
found = set()
for statement in section.split(";"):
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name:
        continue
    for piece in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", statement)[1:]:
        layer = re.match(r"\s*(M1|M2)\s(.*)", piece, re.S)
        if not layer:
            continue
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", layer.group(2)):
            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            if covers(point[0], point[1], *(previous or point)):
                found.add(name.group(1))
            previous = point
with open(out_path, "w") as handle:
    handle.write("".join(f"{net}\n" for net in sorted(found)))
print(f"eco: {len(found)} routed nets run on M1 or M2 over the {len(boxes)} new cells")
