# margao_etm GDS stream

import glob
import os
import re
import time

import pya

start = time.time()

kit = os.path.join(flow_home, "platforms", "asap7")
design = "margao_etm"
def_file = os.path.join(build_dir, "6_final.def")
gds_file = os.path.join(build_dir, "6_final.gds")

# SRAM abstracts have no layout in the kit and stay empty black boxes.
allow_empty = re.compile(r"^fake(ram|regfile).*")

# Read the DEF with the kit's layer map
# The LEF paths are given in full, since the technology file's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(kit, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_256x32.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
]
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Empty the cells read from LEF
# The kit's GDS then fills them, and the instances stay instances.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for gds in sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)
    print(f"gds: merged {os.path.basename(gds)}")

# Keep only the design's tree
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# Check for empty and orphan cells
errors = 0
for cell in stream.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout, kept as a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
# KLayout exits with 0 after sys.exit with a message, so failures are raised instead.
if errors:
    raise RuntimeError(f"gds: {errors} cells are empty or orphaned")

stream.write(gds_file)

# Read the stream back
check = pya.Layout()
check.read(gds_file)
tops = [cell.name for cell in check.top_cells()]
if tops != [design]:
    raise RuntimeError(f"gds: top cells {tops}, expected {design}")
instances = check.cell(design).child_instances()
print(f"gds: wrote {gds_file}, top cell {design} with {instances} instances of {check.cells() - 1} cells, "
      f"{os.path.getsize(gds_file) // 1024} kB")

# Record the stage
with open(os.path.join(build_dir, "reports", "gds_summary.rpt"), "w") as summary:
    summary.write(f"{'stage':<18} gds\n")
    summary.write(f"{'runtime_s':<18} {time.time() - start:.0f}\n")
    summary.write(f"{'top_cell':<18} {design}\n")
    summary.write(f"{'instances':<18} {instances}\n")
    summary.write(f"{'size_kB':<18} {os.path.getsize(gds_file) // 1024}\n")
