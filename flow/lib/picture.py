# Placement picture from a DEF

import os
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

# Read the DEF with the kit's LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    kit + "/sg13g2_sram/lef/" + name + ".lef" for name in srams]
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Show cells, SRAMs, pins and the top straps, and hide the rest
shown = ("OUTLINE", "PLACEMENT_BLK", "TopMetal1", "Metal5")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source
    properties.visible = any(part in name for part in shown) or ".PIN" in name or "PIN" in name
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print("picture: wrote " + png_file)
