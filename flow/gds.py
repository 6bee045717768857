import os
import sys

import pya

# INPUTS
design = os.environ["GDS_DEF"]
output = os.environ["GDS_OUT"]
lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cells = [os.path.abspath(path) for path in os.environ["GDS_CELLS"].split()]

# READ
# The technology file gives the layer map. Its LEF list counts from the DEF's folder, so the LEFs
# are named here in full instead, or the vias of the routes would be lost with only a warning.
# Placement blockages and regions are no layout and stay out of the GDS.
technology = pya.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cells
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# CELLS
# Every standard cell must come from the kit's drawn layouts, shape for shape. The memories have no
# drawn layout and stay as their LEF abstracts, pins and obstructions.
def stop(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def shape_count(cell):
    return sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())


masters = set()
for path in lefs:
    with open(path) as handle:
        masters.update(line.split()[1] for line in handle if line.startswith("MACRO "))

drawn = pya.Layout()
for path in cells:
    drawn.read(path)

used = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()} & masters)
abstract = []
for name in used:
    source = drawn.cell(name)
    if source is None:
        abstract.append(name)
    elif shape_count(source) != shape_count(layout.cell(name)):
        stop(f"{name} differs from its drawn layout")
missing = [name for name in abstract if not name.startswith(("dual_clock_ram", "fakeram"))]
if missing:
    stop(f"cells with no drawn layout: {', '.join(missing[:10])}")
print(f"cells drawn from the kit: {len(used) - len(abstract)}, kept as abstracts: {', '.join(abstract)}")

# PINS
# Each port's pin shape is drawn on the metal layer too, so that a trace of the metal reaches the
# pin wherever the route stopped inside it.
pin_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        pin_layers[index] = layout.layer(info.layer, 0)
copied = 0
for pin_index, metal_index in pin_layers.items():
    for shape in top.shapes(pin_index).each():
        if shape.is_box() or shape.is_polygon():
            top.shapes(metal_index).insert(shape)
            copied += 1
print(f"pin shapes copied to their metal: {copied}")

# WRITE
layout.write(output)
print(f"wrote {output}: {len(used)} kinds of cells in {top.name}")
