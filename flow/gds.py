# GDS from the final DEF, with the cells' own layouts
# Run by KLayout: klayout -zz -r flow/gds.py -rd platform_dir=P -rd def_file=D -rd gds_file=G -rd macros="M1 M2"
# -rd flavours="L SL"

import os
import sys

import klayout.db as db

platform = os.path.abspath(platform_dir)
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given whole, so the layout's folder does not matter.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours.split()]
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in macros.split()]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours.split()]
if not cell_gds:
    print("gds: no cell flavours given")
    sys.exit(1)
for path in lefs + cell_gds + [def_file]:
    if not os.path.isfile(path):
        print(f"gds: missing {path}")
        sys.exit(1)

libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layouts = libraries
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The kit has no layout for the SRAMs, so they stay empty cells, black boxes
# that sign-off reads as their LEF pins; any other empty cell is an error.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in macros.split()]
if empty:
    print(f"gds: {len(empty)} cells have no layout, first {empty[0]}")
    sys.exit(1)

# No timestamps, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")
