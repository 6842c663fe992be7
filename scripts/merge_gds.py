# Streams the final DEF to GDS with the standard cells merged in.
# Run as: klayout -zz -r scripts/merge_gds.py -rd design=TOP -rd def_file=DEF -rd gds_file=GDS

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ("R", "L", "SL")
macros = ("fakeram_256x128", "fakeram7_64x256")

# LEF paths are given in full here: the platform's technology file names
# them relative to the DEF's folder, and a DEF read from elsewhere then
# loses its vias with no more than a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
# klayout takes a message given to sys.exit as success, so faults are
# printed first and the exit status is a number.
top = layout.cell(design)
if top is None:
    print(f"{def_file} holds no cell {design}", file=sys.stderr)
    sys.exit(1)

# Cells drawn from LEF are emptied and filled from the cell library's GDS.
# Vias stay, because the DEF reader draws them itself.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# The SRAMs have no layout in the kit and stay empty, as black boxes.
faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print(f"no layout for cell {cell.name}")
        faults += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        faults += 1
if faults:
    print(f"{faults} faults in the merged layout", file=sys.stderr)
    sys.exit(1)

merged.write(gds_file)
print(f"wrote {gds_file}: {merged.cells()} cells")
