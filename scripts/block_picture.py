import os
import re

import pya

# LAYOUT
# Instance names are kept as a property, and every wire carries its net's name, so that units and the
# clock trunk can be drawn apart from the rest.
platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + os.environ.get("EXTRA_LEF", "").split()
config.lef_files = lef_files
config.produce_cell_outlines = True
config.instance_property_name = 1
config.net_property_name = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# UNITS
# Registers keep their hierarchical names through synthesis, so a unit is drawn by its registers and
# clock cells. Ordered by priority: the first pattern that matches names the unit.
units = [
    ("partitions", r"gen_channel\\?\[\d+\\?\]\.u_channel$", "#5a5a5a"),
    ("clock tree", r"^(clock_|clkbuf|CTS_|clkload)", "#ffd700"),
    ("stage A0", r"u_collector\.gen_port\\?\[\d\\?\]\.u_stage_a0?\.", "#e6194b"),
    ("stage A1", r"u_collector\.gen_port\\?\[\d\\?\]\.(gen_north\.)?u_stage_a1\.", "#f58231"),
    ("stage B", r"u_collector\.gen_port\\?\[\d\\?\]\.u_stage_b\.", "#3cb44b"),
    ("arbiter and collector control", r"u_(arbiter|collector)\.", "#42d4f4"),
    ("register file and crossings", r"u_(regfile|cfg_cdc|count_cdc|reset_sync)\.", "#4363d8"),
    ("counters", r"gen_counter", "#911eb4"),
    ("relays and reset pipes", r"(u_cfg_relay|u_request_row|u_stored_relay|u_stat_relay|u_delivered_relay|u_reset_)",
     "#f032e6"),
    ("port buffers and other cells", r".", "#808080"),
]
picture = pya.Layout()
picture.dbu = layout.dbu
picture_top = picture.create_cell(top.name)
layers = {name: picture.layer(100 + index, 0) for index, (name, _, _) in enumerate(units)}
trunk_layer = picture.layer(200, 0)
patterns = [(name, re.compile(pattern)) for name, pattern, _ in units]

# The macros' outlines come from the LEF sizes, since the reader draws no shapes for them.
sizes = {}
for path in lef_files:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = pya.Box(0, 0, round(float(words[1]) / layout.dbu), round(float(words[3]) / layout.dbu))

counts = {name: 0 for name, _, _ in units}
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    cell = layout.cell(instance.cell_index)
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell.name):
        continue
    for unit, pattern in patterns:
        if pattern.search(str(name)):
            picture_top.shapes(layers[unit]).insert(sizes[cell.name].transformed(instance.trans))
            counts[unit] += 1
            break

# CLOCK TRUNK
# The wires of the hand-placed trunk, its taps and the spine branches, on every layer.
trunk = re.compile(r"^(clock_trunk|clock_tap|clock_spine)")
for layer_index in layout.layer_indexes():
    for shape in top.shapes(layer_index).each():
        net = shape.property(1)
        if net is not None and trunk.search(str(net)):
            picture_top.shapes(trunk_layer).insert(shape.bbox().enlarged(400, 400))

# PICTURE
# The drawn units and the trunk alone, over a dark background.
path = os.environ["IMAGE"] + ".oas"
picture.write(path)
colours = {100 + index: colour for index, (_, _, colour) in enumerate(units)}
colours[200] = "#ffffff"
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(path, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour = int(colours[properties.source_layer][1:], 16)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], int(os.environ["WIDTH"]), int(os.environ["HEIGHT"]))
os.remove(path)
for name, _, colour in units:
    print(f"Picture: {name} ({colour}), {counts[name]} cells")
