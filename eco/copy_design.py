# ECO copy design list

import json
import re
import sys

source = sys.argv[1]
path = f"{source}/design.json"
design = json.load(open(path))

# Point the lists at the copy
# The bench runs from the project's root, so every source, vector and model path gains the copy's folder, and the
# copy's root joins the include path for the bench's own includes.
design["files"] = [f"{source}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{source}/{name}" for name in bench["files"]]
bench["inc"] = [f"{source}/{name}" for name in bench["inc"]] + [source]
bench["data"] = [f"{source}/{name}" for name in bench["data"]]
plusargs = []
for entry in bench["plusargs"]:
    case = re.search(r"\+case=(\S+)", entry)
    if not case:
        sys.exit(f"copy_design: bench entry '{entry}' names no case")
    plusargs.append(f"{entry} +vec={source}/tests/cases/{case.group(1)}.vec")
bench["plusargs"] = plusargs
design["model"] = f"{source}/{design['model']}"

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco: {path} lists {len(design['files'])} RTL files and {len(plusargs)} bench runs of the copy")

# Write a list of the locked bench on the patched RTL
# The release 1.1 testbench and vectors run unchanged, from the project's own tb and tests folders.
locked = json.load(open("design.json"))
locked["files"] = design["files"]
locked_path = f"{source}/design_locked.json"
with open(locked_path, "w") as handle:
    json.dump(locked, handle, indent=2)
    handle.write("\n")
print(f"eco: {locked_path} runs the locked bench's {len(locked['bench']['plusargs'])} runs on the patched RTL")
