# Streams a routed DEF to GDS with the kit's layer map, and puts the kit's
# cell layouts in place of the cells' LEF views.
# Run as: klayout -zz -r merge_gds.py -rd def_file=FINAL.def -rd gds_file=FINAL.gds

import os
import sys

import pya

kit = os.environ["PLATFORM_DIR"]
flavours = ["L", "R", "SL"]

technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology file names its LEF relative to the flow's own folder, so
# the LEF files are given here with full paths.
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours
]
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = pya.Layout()
for tag in flavours:
    cells.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# cell layouts in place of the LEF views; the vias that the DEF reader
# makes keep their own shapes
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print(f"gds: no layout for {len(missing)} cells, first {missing[0]}")
    sys.exit(1)

# Without a time stamp, the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {top.name} from {def_file}, {sum(1 for _ in top.each_inst())} instances")
print(f"gds: wrote {gds_file}")
