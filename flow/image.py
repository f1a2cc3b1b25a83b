# Layout picture of a placed level

import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("L", "R", "SL")]
lefs += [platform + name + ".lef" for name in os.environ["MACROS"].split()]
lefs += os.environ.get("BLOCK_LEFS", "").split()

# Read cell outlines, macro obstructions and pins, without routing
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_routing = False
config.produce_via_geometry = False

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# Show cell outlines, macro blockages and pins only
keep = set(os.environ.get("LAYERS", "OUTLINE M4.OBS M4.PIN M5.PIN").split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in keep
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1200")), int(os.environ.get("HEIGHT", "830")))
print("wrote " + os.environ["PNG"])
