# Willet-CDE GDS stream

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out = os.environ.get("FLOW_OUT", "build/flow")
design = "cde"
definition = os.path.join(out, "final.def")
stream = os.path.join(out, "final.gds")

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to the DEF's folder, so every LEF is given
# here by its full path, else the vias would be lost with only a warning.
print(f"gds: reading {definition}")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
lefs = ["asap7_tech_1x_201209.lef"]
lefs += [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
lefs += ["fakeram_256x64.lef", "fakeram_32x46.lef", "fakeram7_128x64.lef"]
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)

# Empty the cells that stand for library masters
# Vias and fill that the DEF made stay, and the masters' layouts come from the kit.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for tag in ("L", "R", "SL"):
    library = os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")
    print(f"gds: merging {library}")
    layout.read(library)

# Keep the top and its tree, with cells as instances
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# Draw each pin on its metal as well
# The DEF reader puts pin shapes on the pin purpose alone, which the rule deck does not
# read, so a top-level wire that ends inside a pin would not reach the block's metal.
block = result.cell(design)
drawn = 0
for index in list(result.layer_indexes()):
    info = result.get_info(index)
    if info.datatype == 251:
        metal = result.layer(info.layer, 0)
        pins = db.Region(block.shapes(index))
        block.shapes(metal).insert(pins)
        drawn += pins.count()
print(f"gds: drew {drawn} pin shapes on their metal")

# Check for cells without a layout
# The SRAM macros are abstracts with no GDS, so they stay empty boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors")

result.write(stream)
print(f"gds: wrote {stream} with {result.cells()} cells")
