import json

import pya

shapes = json.load(open(shapes_file))
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("asrc")


def add(layer, boxes):
    index = layout.layer(layer, 0)
    for x0, y0, x1, y1 in boxes:
        top.shapes(index).insert(pya.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return index


# lines are drawn as thin boxes, so that they keep their width at any zoom
def add_lines(layer, lines, width):
    half = width / 2
    return add(layer, [[x0 - half, y0 - half, x1 + half, y1 + half] for x0, y0, x1, y1 in lines])


# a spare is marked by a square about its centre, since its cell is under 2 um wide
def marks(boxes, size):
    half = size / 2
    return [[(x0 + x1) / 2 - half, (y0 + y1) / 2 - half, (x0 + x1) / 2 + half, (y0 + y1) / 2 + half]
            for x0, y0, x1, y1 in boxes]


layers = [
    (add(1, [shapes["die"]]), 0xffffff, 0x000000, 1),
    (add(2, shapes["cells"]), 0x98c090, 0x98c090, 0),
    (add(3, [macro[1:] for macro in shapes["macros"]]), 0xa0a0c8, 0x303060, 0),
    (add_lines(4, shapes["tree"], 0.3), 0xf0a040, 0xf0a040, 0),
    (add_lines(5, shapes["trunk"], 2.0), 0xc00000, 0xc00000, 0),
    (add(6, marks(shapes.get("spares", []), 2.5)), 0x2040d0, 0x2040d0, 0),
    (add(7, marks(shapes.get("spares_used", []), 5.0)), 0xe000e0, 0x600060, 0),
]

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("asrc").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, fill, frame, dither in layers:
    node = pya.LayerPropertiesNode()
    node.source_layer = layout.get_info(layer).layer
    node.source_datatype = 0
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 600, 540)
