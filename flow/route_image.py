import os
import re

import pya

NAME_KEY = 1
NET_KEY = 2
CLASSES = (
    ("lane", "#b0b0b0", 1, "#f4f4f4"),
    ("sram", "#606060", 1, "#d0d0d0"),
    ("logic", "#8c8c8c", 0, "#8c8c8c"),
    ("repeater", "#1f5fbf", 0, "#1f5fbf"),
    ("clock", "#d02020", 0, "#d02020"),
    ("clock wire", "#f0a8a8", 0, "#f0a8a8"),
)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|VIA)")
CLOCK = re.compile(r"^(clkbuf|clkload|clk_|cts_)")
CLOCK_NET = re.compile(r"^clk|clk$")

options = pya.LoadLayoutOptions()
# the reader takes a relative LEF path from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = NAME_KEY
options.lefdef_config.net_property_name = NET_KEY
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# one marker layer a class, each cell drawn as its box
layers = {}
for number, (name, _, _, _) in enumerate(CLASSES):
    layers[name] = layout.layer(pya.LayerInfo(1000 + number, 0, name))

counts = dict.fromkeys(layers, 0)
for instance in top.each_inst():
    master = instance.cell.name
    if PHYSICAL.match(master):
        continue
    name = str(instance.property(NAME_KEY) or "")
    if master == "rast_lane":
        kind = "lane"
    elif master.startswith("fakeram"):
        kind = "sram"
    elif CLOCK.match(name):
        kind = "clock"
    elif name.startswith("rpt_"):
        kind = "repeater"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(instance.dbbox())
    counts[kind] += 1

# clock nets' wires on every routing layer
for index in layout.layer_indexes():
    if not re.fullmatch(r"M[1-9]", layout.get_info(index).name or ""):
        continue
    for shape in top.shapes(index).each():
        net = shape.property(NET_KEY)
        if net is not None and CLOCK_NET.search(str(net)):
            top.shapes(layers["clock wire"]).insert(shape.dbbox())
            counts["clock wire"] += 1

if not counts["lane"] or not counts["clock wire"] or not counts["logic"]:
    raise RuntimeError(f"route_image: no lanes, logic cells or clock wires found in {def_file}: {counts}")
print(" ".join(f"{kind}={count}" for kind, count in counts.items()))

# the markers only, the lanes below the cells
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, frame, dither, fill in CLASSES:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{1000 + [c[0] for c in CLASSES].index(name)}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = top.dbbox()
view.save_image(image, int(width), int(float(width) * box.height() / box.width()))
