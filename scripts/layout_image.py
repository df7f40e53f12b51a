import os

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
platform = "build/platform/asap7"

technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(os.path.join(platform, "lef", name)) for name in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
# A routed layout shows its wires over the cells' boxes, since the fill hides
# everything drawn inside the cells.
if "levels" in globals():
    view.max_hier_levels = int(levels)
else:
    view.max_hier()
view.zoom_fit()
view.save_image(image, 1300, 1040)
print(f"layout_image: {image}")
