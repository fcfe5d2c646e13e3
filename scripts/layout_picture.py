import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_lefs = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
macros = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# LAYOUT FROM DEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + \
    [sram_lefs + macro + ".lef" for macro in macros]
options.lefdef_config.produce_cell_outlines = True
view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()

# CELLS AND MACROS ONLY
# The supply grid and the upper metals would cover the placement.
hidden = ("TopMetal", "Metal5", "Metal4", "Metal3", "Metal1", "VIA", "Via", "TopVia")
layer = view.begin_layers()
while not layer.at_end():
    name = layer.current().source
    if any(part in name for part in hidden) and "OUTLINE" not in name.upper():
        layer.current().visible = False
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PNG"], 760, 575)
