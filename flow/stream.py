# GDS of nrx from the final DEF
#
# Run as: klayout -zz -r flow/stream.py -rd def_file=DEF -rd gds_file=OUT -rd platform=DIR -rd macros="NAMES"

import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
macro_names = macros.split()

# read the DEF with the platform's layer map and LEF views
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(lef_dir, name + ".lef") for name in macro_names]
config.read_lef_with_def = False

# Give the reader the cells' own layouts, so that each instance takes its drawn cell in place of the LEF view.
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
    print(f"stream: cell library {os.path.basename(path)} with {library.cells()} cells")
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: top cell {top.name}, {layout.cells()} cells")

# Empty the memories' cells: they have no layout of their own and stay black boxes.
drawn = set()
for library in cell_layouts:
    drawn.update(cell.name for cell in library.each_cell())
for name in macro_names:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        print(f"stream: {name} kept as a black box")

# A cell that kept only its LEF view would pass the merge silently, so stop on any.
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
lost = sorted(name for name in used if name not in drawn and name not in macro_names
              and not name.startswith("VIA") and "_VIA" not in name)
if lost:
    print(f"stream: cells without a layout: {' '.join(lost[:20])}")
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds_file, save_options)
print(f"stream: wrote {gds_file} with {len(used)} cell types under {top.name}")
