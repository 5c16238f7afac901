# Picture of the global route's congestion over the placed layout: each
# congested routing cell of the router's report is drawn as a box, yellow
# for an overflow of 1, orange for 2 and red for 3 or more. Run by klayout
# with def_file, lefs, report, image and width.
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.cellview(0).layout()
top = view.cellview(0).cell
levels = {1: (1001, 0xffd000), 2: (1002, 0xff8000), 3: (1003, 0xff0000)}
layers = {level: layout.layer(number, 0) for level, (number, _) in levels.items()}

box_pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
overflow_pattern = re.compile(r"overflow:(\d+)")
count = 0
overflow = None
with open(report) as lines:
    for line in lines:
        found = overflow_pattern.search(line)
        if found:
            overflow = int(found.group(1))
            continue
        found = box_pattern.search(line)
        if found:
            if overflow is None:
                raise RuntimeError("congestion_image: a box without an overflow in " + report)
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            # boxes are drawn at least 2 um wide, so that single cells show at the picture's scale
            grow = max(0.0, (2.0 - (x1 - x0)) / 2)
            top.shapes(layers[min(overflow, 3)]).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
            count += 1
            overflow = None
if overflow is not None:
    raise RuntimeError("congestion_image: an overflow without a box at the end of " + report)

# the layout's own layers are hidden, so that only the cells' and lanes'
# outlines stand behind the congestion
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    node.visible = "OUTLINE" in node.source
    node.frame_color = 0xa0a0a0
    node.fill_color = 0xe0e0e0
    view.set_layer_properties(iterator, node)
    iterator.next()
for level, (number, color) in levels.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(image, int(width), int(float(width) * box.height() / box.width()))
print("congestion_image: %d congested cells drawn" % count)
