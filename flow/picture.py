import re

import pya

# A small picture of a whole level in the platform's colours, at the die's own aspect ratio.
# Partitions, memories and the supply straps are drawn as outlines on layers of their own, at the
# end of the list, so that the cell layers can't cover them. M8 and M9 filled would hide the
# floorplan beneath, so they are drawn in outline alone. The memories have no layout, so the
# viewer would show them as ghost cells with their names running past the die, and those are
# turned off.
BOUNDARY = (235, 0)
HIDDEN = {(80, 0), (85, 0), (90, 0), (95, 0)}
STRAP_WIDTH = 0.25
DIE_LAYER = (1000, 0)
STRAP_LAYER = (1001, 0)
BLOCK_LAYER = (1002, 0)
MEMORY_LAYER = (1003, 0)
MARGIN = 0.01

long_side = int(globals().get("size", 800))
block_names = set(globals().get("blocks", "").split())
memory_names = set(globals().get("macros", "").split())

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")

layout = view.cellview(0).layout()
design = layout.top_cell()

# DIE
boundary = layout.find_layer(*BOUNDARY)
die = design.dbbox_per_layer(boundary) if boundary is not None else pya.DBox()
if die.empty():
    die = design.dbbox()
design.shapes(layout.layer(*DIE_LAYER)).insert(die)

# STRAPS
# The straps are the top cell's own shapes on the given layers, at least STRAP_WIDTH wide, which
# leaves out the signal wires and the vias.
strap_layer = layout.layer(*STRAP_LAYER)
for source in globals().get("straps", "").split():
    index = layout.find_layer(*map(int, source.split("/")))
    if index is None:
        continue
    for shape in design.shapes(index).each():
        box = shape.dbbox()
        if min(box.width(), box.height()) >= STRAP_WIDTH:
            design.shapes(strap_layer).insert(shape)

# PARTITIONS AND MEMORIES
# A memory has no layout, so its box is the size that its LEF gives.
sizes = {}
for lef in globals().get("macro_lefs", "").split():
    with open(lef) as file:
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.S | re.M):
            sizes[name] = pya.DBox(0, 0, float(width), float(height))
block_layer = layout.layer(*BLOCK_LAYER)
memory_layer = layout.layer(*MEMORY_LAYER)
targets = [cell.cell_index() for cell in layout.each_cell() if cell.name in block_names | memory_names]
if targets:
    instances = design.begin_instances_rec()
    instances.targets = targets
    while not instances.at_end():
        cell = instances.inst_cell()
        box = sizes.get(cell.name, cell.dbbox())
        layer = block_layer if cell.name in block_names else memory_layer
        if not box.empty():
            design.shapes(layer).insert(instances.dtrans() * instances.inst_dtrans() * box)
        instances.next()

# LAYERS
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if (node.source_layer, node.source_datatype) in HIDDEN:
        properties = node.dup()
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

for key, colour, width in ((DIE_LAYER, 0xFFFFFF, 1), (STRAP_LAYER, 0x8A7CA8, 1), (BLOCK_LAYER, 0xFF2020, 3),
                           (MEMORY_LAYER, 0x2040FF, 2)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{key[0]}/{key[1]}@1"
    properties.dither_pattern = 1
    properties.frame_color = colour
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

# IMAGE
# A margin on every side keeps the die's edge, and the partitions that reach it, in view.
frame = die.enlarged(MARGIN * max(die.width(), die.height()), MARGIN * max(die.width(), die.height()))
scale = long_side / max(frame.width(), frame.height())
width = max(1, round(frame.width() * scale))
height = max(1, round(frame.height() * scale))
view.zoom_box(frame)
view.save_image_with_options(png, width, height, 0, 0, 0, frame, False)
print(f"picture: {png}, {width} x {height} pixels for a die of {die.width():.1f} x {die.height():.1f} um")
