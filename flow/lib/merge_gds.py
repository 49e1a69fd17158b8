# Streams a routed DEF to GDS with the kit's layer map, and puts the kit's
# and the macros' layouts in place of the cells' LEF views.
# Run as: klayout -zz -r merge_gds.py -rd def_file=FINAL.def -rd gds_file=FINAL.gds
# and, for a block with macros, -rd macro_lefs="A.lef ..." -rd macro_gds="A.gds ..."
# -rd black_boxes="NAME ..." for the macros that have no layout.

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
macro_lefs = globals().get("macro_lefs", "").split()
macro_gds = globals().get("macro_gds", "").split()
black_boxes = globals().get("black_boxes", "").split()

lefdef.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours
] + [os.path.abspath(lef) for lef in macro_lefs]

# Placement blockages are no layout, and the kit's layer map has no layer
# for them, so the reader would give them a number of its own.
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The reader draws the die area on a layer of its own. The kit's cells carry
# their outline on the kit's boundary layer, so the die area goes there too.
reader = options.lefdef_config
layer_map = reader.layer_map


def mapped_layer(name):
    info = layer_map.mapping(layer_map.logical(pya.LayerInfo(name)))
    return layout.layer(info.layer, info.datatype)


die_area = top.shapes(mapped_layer("DIEAREA"))
if die_area.size() != 1:
    print(f"gds: {die_area.size()} die area shapes in {def_file}, not one")
    sys.exit(1)
top.shapes(mapped_layer("BOUNDARY")).insert(die_area)

cells = pya.Layout()
for tag in flavours:
    cells.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
kit_cells = {cell.name for cell in cells.each_cell()}

# A macro's own GDS holds the kit's cells again, which are skipped there.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in macro_gds:
    cells.read(gds, skip)

# cell layouts in place of the LEF views; the vias that the DEF reader
# makes keep their own shapes, and a macro with no layout is left empty
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in black_boxes:
        cell.clear()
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

# copy_tree brings a macro's cells in as copies (NAME$1): each instance of a
# copy of a kit cell is moved onto the top's own cell of that name.
by_name = {cell.name: cell for cell in layout.each_cell()}
for cell in list(layout.each_cell()):
    name, _, number = cell.name.rpartition("$")
    if not number.isdigit() or name not in kit_cells:
        continue
    if name not in by_name:
        cell.name = name
        by_name[name] = cell
        continue
    copy, target = cell.cell_index(), by_name[name].cell_index()
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in [each for each in parent.each_inst() if each.cell_index == copy]:
            array = instance.cell_inst
            array.cell_index = target
            parent.replace(instance, array)
    layout.delete_cell(copy)

# Without a time stamp, the same layout gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: {top.name} from {def_file}, {sum(1 for _ in top.each_inst())} instances")
print(f"gds: wrote {gds_file}")
