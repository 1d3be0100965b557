import glob
import os
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... -rd top=...
platform_dir = os.environ["PLATFORM_DIR"]
kit_gds_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "gds")
# The SRAM macro has no drawn layout in the kit, so it stays an empty cell.
black_boxes = {"fakeram_256x128"}

# TECHNOLOGY
# The LEF paths are taken relative to the DEF's folder, so they are given
# here in full and the DEF is read from where it lies.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_dir = os.path.join(platform_dir, "lef")
lefdef.lef_files = [os.path.abspath(path) for path in
                    [os.path.join(lef_dir, "asap7_tech_7m.lef")]
                    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
                    + [os.path.join(lef_dir, "fakeram_256x128.lef")]]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# DEF
layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{def_file}: no cell named {top}")

# CELLS
# The abstracts that the LEF gave every cell are cleared and filled again from
# the kit's cell layouts. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
cell_gds = sorted(glob.glob(os.path.join(kit_gds_dir, "asap7sc7p5t_28_[LRS]*_220121a.gds")))
for path in cell_gds:
    layout.read(path)

empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty()]
missing = sorted(set(empty) - black_boxes)
if missing:
    sys.exit(f"cells without layout: {', '.join(missing)}")

# OUTPUT
# Only the design's own tree is written, so cells of the kit's files that the
# design does not use are left out.
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
output.write(gds_file)
print(f"{gds_file}: {output.cells()} cells, black boxes: {', '.join(sorted(set(empty) & black_boxes)) or 'none'}")
