# GDS merge

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
vt_flavours = ["L", "R", "SL"]
macros = ["fakeram_256x128", "fakeram7_64x28", "fakeram7_64x256"]
partition = os.environ.get("PARTITION", "")
partition_lef = os.environ.get("PARTITION_LEF", "")
partition_gds = os.environ.get("PARTITION_GDS", "")

# Read the DEF with the platform's layer map and every LEF by its full path
# The technology file names its LEFs relative to the DEF's folder, where they are not, and a DEF read without them
# loses its vias with only a warning.
print(f"reading {def_file}")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_flavours]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
if partition_lef:
    lefs.append(partition_lef)
config.lef_files = lefs
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {level}")

# Read the kit's cells, and the partition's layout at the top
kit = db.Layout()
for vt in vt_flavours:
    kit.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
if partition:
    partition_layout = db.Layout()
    partition_layout.read(partition_gds)

# Fill each cell with its layout
# The SRAMs have no layout in the kit, so they stay empty and sign-off takes them as their LEF pins.
empty = []
filled = 0
for index in list(top.called_cells()):
    cell = layout.cell(index)
    name = cell.name
    if name == partition:
        cell.clear()
        cell.copy_tree(partition_layout.cell(partition))
    elif kit.has_cell(name):
        cell.clear()
        cell.copy_shapes(kit.cell(name))
    elif name in macros:
        cell.clear()
        cell.ghost_cell = False
        empty.append(name)
        continue
    else:
        continue
    cell.ghost_cell = False
    filled += 1
missing = [layout.cell(index).name for index in top.called_cells()
           if layout.cell(index).is_ghost_cell() and layout.cell(index).name not in macros]
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
print(f"filled {filled} cells from their layouts, left {', '.join(sorted(set(empty)))} empty")

# Write the top cell and all below it
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"wrote {gds_file}")
