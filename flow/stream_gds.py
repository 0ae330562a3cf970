import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere would lose
# its vias, so every LEF is given here by its full path. A relative path is read from the DEF's folder too,
# where the partition's LEF under the default PARTITION_VIEWS is not found.
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128")]
lef_files += [os.path.abspath(path) for path in extra_lef.split() if path] if "extra_lef" in globals() else []
lefdef.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)

# cells as instances, their contents from the library GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

# hardened blocks from their own GDS, whose library cells are the same as those read above
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in (extra_gds.split() if "extra_gds" in globals() else []):
    layout.read(path, block_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design_name).copy_tree(top)

# the fakeram macros have no layout in the PDK and stay empty black boxes
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

streamed.write(gds_file)
print(f"wrote {gds_file} with {streamed.cells()} cells")
sys.exit(1 if errors else 0)
