import os
import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
technology = lef_dir + "asap7_tech_1x_201209.lef"
lefs = [technology] + [lef_dir + name for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef") and lef_dir + name != technology]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# a routed block shows only the upper routing layers and the macro outlines, because M1 to M3 cover it
if "layers" in globals() and layers:
    shown = layers.split()
    layout = view.cellview(0).layout()
    view.clear_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in shown:
            node = pya.LayerPropertiesNode()
            node.source_layer = info.layer
            node.source_datatype = info.datatype
            node.fill_color = [0x808080, 0xd03030, 0x3060d0, 0x20a040, 0xc08000][shown.index(info.name) % 5]
            node.frame_color = node.fill_color
            node.dither_pattern = 1 if info.name in ("OUTLINE", "M4.OBS") else 0
            view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 600, 540)
