# margao_etm ECO: splice the routed nets of the scratch session into the patched block's DEF
#
# python3 eco/splice_def.py PATCHED.def ROUTED.def TOUCHED.txt OUT.def [CHANGED.txt [MARKERS.txt NEAR_UM]]
#
# PATCHED.def is the patched block with the touched nets' wires destroyed; ROUTED.def is the scratch session's,
# where only the touched nets are regular nets. Each touched net's entry in NETS is taken from ROUTED.def, every
# other line from PATCHED.def. A touched net that either file lacks, or that stays unrouted, fails the splice.
# The cleanup session (eco/cleanup_route.py) is spliced the same way, with the spliced block as PATCHED.def and
# its regular nets as TOUCHED.txt; CHANGED.txt then takes the names of those whose entries differ.
#
# With MARKERS.txt (the markers that the cleanup pass worked on: each line a box in um, then its layer, kind and
# nets), a patch that the router added to a net (a RECT statement) is dropped unless it lies within NEAR_UM of a
# marker's box or of the net's other changed statements. The cleanup router adds such patches to regular nets far
# from any marker, and it does not check them for corner spacing against the held wires: in one pass, 9 of 17 new
# markers stood on patches of that kind. A net whose statements are then the same as before keeps its entry, with
# the statements' order too, and does not count as changed.

import sys

patched_path, routed_path, touched_path, out_path = sys.argv[1:5]
changed_path = sys.argv[5] if len(sys.argv) > 5 else None
markers_path, near_um = (sys.argv[6], float(sys.argv[7])) if len(sys.argv) > 7 else (None, 0.0)
touched = set(line.strip() for line in open(touched_path) if line.strip())


def net_entries(path):
    """Split a DEF into the lines before NETS, the NETS entries by name, and the lines after END NETS."""
    head, entries, order, tail = [], {}, [], []
    part = head
    current = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if part is head and stripped.startswith("NETS "):
                head.append(line)
                part = entries
                continue
            if part is entries:
                if stripped == "END NETS":
                    tail.append(line)
                    part = tail
                    continue
                if current is None:
                    if not stripped.startswith("- "):
                        sys.exit(f"splice: unparsed line in NETS of {path}: {stripped[:80]}")
                    current = stripped.split()[1]
                    entries[current] = []
                    order.append(current)
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f"splice: {path} has no complete NETS section")
    return head, entries, order, tail


head, patched, order, tail = net_entries(patched_path)
_, routed, _, _ = net_entries(routed_path)
missing = sorted(name for name in touched if name not in patched or name not in routed)
if missing:
    sys.exit(f"splice: {len(missing)} touched nets are missing from a DEF, among them {missing[:5]}")
# the patched entry of a touched net holds no wiring, so its brackets count its pins
unrouted = sorted(name for name in touched if not any("ROUTED" in line for line in routed[name])
                  and sum(line.count("(") for line in patched[name]) > 1)
if unrouted:
    sys.exit(f"splice: {len(unrouted)} touched nets have no routing in {routed_path}, among them {unrouted[:5]}")


def statements(name, lines):
    """Split a net's entry into its lines before the routing and its routing statements, each without its
    keyword (+ ROUTED or NEW) and the closing semicolon."""
    before, routing = [], []
    for line in lines:
        stripped = line.strip()
        if not routing and not stripped.startswith("+ ROUTED"):
            before.append(line)
            continue
        if stripped.startswith("+ ROUTED"):
            if routing:
                sys.exit(f"splice: net {name} has a second ROUTED statement")
            stripped = stripped[len("+ ROUTED"):]
        elif stripped.startswith("NEW "):
            stripped = stripped[len("NEW"):]
        else:
            sys.exit(f"splice: unparsed routing line of net {name}: {stripped[:80]}")
        routing.append(" ".join(stripped.rstrip(";").split()))
    if routing and not lines[-1].strip().endswith(";"):
        sys.exit(f"splice: the entry of net {name} does not end its routing with a semicolon")
    return before, routing


def shape(name, statement):
    """Return the box (database units) that a routing statement's points and patch cover, and whether it is a patch."""
    tokens = statement.split()
    points, last, patch = [], None, False
    index = 0
    while index < len(tokens):
        if tokens[index] in ("(", "RECT"):
            is_rect = tokens[index] == "RECT"
            start = index + 2 if is_rect else index + 1
            if is_rect and (index + 1 >= len(tokens) or tokens[index + 1] != "("):
                sys.exit(f"splice: unparsed patch of net {name}: {statement[:80]}")
            try:
                end = tokens.index(")", start)
            except ValueError:
                sys.exit(f"splice: unparsed statement of net {name}: {statement[:80]}")
            values = tokens[start:end]
            if is_rect:
                if last is None or len(values) != 4:
                    sys.exit(f"splice: unparsed patch of net {name}: {statement[:80]}")
                dx0, dy0, dx1, dy1 = (int(value) for value in values)
                points += [(last[0] + dx0, last[1] + dy0), (last[0] + dx1, last[1] + dy1)]
                patch = True
            else:
                if len(values) < 2:
                    sys.exit(f"splice: unparsed point of net {name}: {statement[:80]}")
                x = last[0] if values[0] == "*" and last else values[0]
                y = last[1] if values[1] == "*" and last else values[1]
                try:
                    last = (int(x), int(y))
                except ValueError:
                    sys.exit(f"splice: unparsed point of net {name}: {statement[:80]}")
                points.append(last)
            index = end + 1
        else:
            index += 1
    if not points:
        sys.exit(f"splice: a statement of net {name} has no point: {statement[:80]}")
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys)), patch


def apart(box, other, distance):
    return (box[0] > other[2] + distance or other[0] > box[2] + distance or
            box[1] > other[3] + distance or other[1] > box[3] + distance)


chosen = {name: routed[name] for name in touched}
dropped_patches = 0
if markers_path:
    units = None
    for line in head:
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(fields[3])
    if units is None:
        sys.exit(f"splice: {patched_path} gives no UNITS DISTANCE MICRONS")
    near = round(near_um * units)
    marker_boxes = []
    for number, line in enumerate(open(markers_path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            marker_boxes.append(tuple(round(float(value) * units) for value in fields[:4]))
        except ValueError:
            sys.exit(f"splice: unparsed line {number} in {markers_path}: {line.strip()[:80]}")
    for name in sorted(touched):
        if routed[name] == patched[name]:
            continue
        before, old = statements(name, patched[name])
        _, new = statements(name, routed[name])
        old_set = set(old)
        added = [statement for statement in new if statement not in old_set]
        removed = [statement for statement in old if statement not in set(new)]
        shapes = {statement: shape(name, statement) for statement in added + removed}
        others = [shapes[statement][0] for statement in added + removed if not shapes[statement][1]]
        drop = {statement for statement in added if shapes[statement][1]
                and all(apart(shapes[statement][0], box, near) for box in marker_boxes + others)}
        if not drop:
            continue
        dropped_patches += len(drop)
        kept = [statement for statement in new if statement not in drop]
        if sorted(kept) == sorted(old):
            chosen[name] = patched[name]
            continue
        lines = list(before)
        for index, statement in enumerate(kept):
            keyword = "+ ROUTED" if index == 0 else "NEW"
            lines.append(f"      {keyword} {statement}{' ;' if index == len(kept) - 1 else ''}\n")
        if not kept:
            sys.exit(f"splice: net {name} would keep no routing")
        chosen[name] = lines
    print(f"splice: dropped {dropped_patches} patches that lie more than {near_um:g} um from the "
          f"{len(marker_boxes)} markers and from their nets' other changes")

with open(out_path, "w") as out:
    out.writelines(head)
    for name in order:
        out.writelines(chosen[name] if name in touched else patched[name])
    out.writelines(tail)
if changed_path:
    changed = sorted(name for name in touched if chosen[name] != patched[name])
    with open(changed_path, "w") as out:
        out.write("".join(f"{name}\n" for name in changed))
    print(f"splice: {len(changed)} of the {len(touched)} nets changed, written to {changed_path}")
print(f"splice: {len(touched)} routed nets spliced into {len(order)} nets, written to {out_path}")
