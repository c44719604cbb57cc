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
view.zoom_fit()
view.save_image(png_file, 600, 540)
