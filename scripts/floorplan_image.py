# Picture of a layout from its DEF, cells drawn as outlines:
#   klayout -zz -rd def=DEF -rd png=PNG -r scripts/floorplan_image.py
import glob
import os

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")] + sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(kit, name + ".lef") for name in ("fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64")]
config.produce_cell_outlines = True
config.produce_pins = True
config.produce_special_routing = True
config.produce_routing = False
config.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 1600, 1100)
