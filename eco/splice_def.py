# margao_etm ECO: splice the routed nets of the scratch session into the patched block's DEF
#
# python3 eco/splice_def.py PATCHED.def ROUTED.def TOUCHED.txt OUT.def [CHANGED.txt]
#
# PATCHED.def is the patched block with the touched nets' wires destroyed; ROUTED.def is the scratch session's,
# where only the touched nets are regular nets. Each touched net's entry in NETS is taken from ROUTED.def, every
# other line from PATCHED.def. A touched net that either file lacks, or that stays unrouted, fails the splice.
# The cleanup session (eco/cleanup_route.py) is spliced the same way, with the spliced block as PATCHED.def and
# its regular nets as TOUCHED.txt; CHANGED.txt then takes the names of those whose entries differ.

import sys

patched_path, routed_path, touched_path, out_path = sys.argv[1:5]
changed_path = sys.argv[5] if len(sys.argv) > 5 else None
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
with open(out_path, "w") as out:
    out.writelines(head)
    for name in order:
        out.writelines(routed[name] if name in touched else patched[name])
    out.writelines(tail)
if changed_path:
    changed = sorted(name for name in touched if routed[name] != patched[name])
    with open(changed_path, "w") as out:
        out.write("".join(f"{name}\n" for name in changed))
    print(f"splice: {len(changed)} of the {len(touched)} nets changed, written to {changed_path}")
print(f"splice: {len(touched)} routed nets spliced into {len(order)} nets, written to {out_path}")
