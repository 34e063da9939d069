# ============================================================================
# image.py
# KLayout picture of a placed DEF
# ============================================================================

import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + "/lef/" + name + ".lef" for name in ("fakeram7_64x28", "fakeram_256x64", "fakeram7_64x256")]
lefs += os.environ.get("EXTRA_LEF", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")

# Cell outlines and the upper supply straps only
shown = {"OUTLINE", "M6", "M7", "M8", "M9"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_name in shown or any(node.source.startswith(name + " ") or node.source.startswith(name + "@") for name in shown)
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 1000)
