# Draws a DEF with its LEF views into a small PNG for the README and run records.
# klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd width=900]
import os
import pya

tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
cell_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [tech_lef, cell_lef, sram_lef]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = False

view = pya.LayoutView()
view.load_layout(def_path := globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

width = int(globals().get("width", "900"))
view.save_image(png, width, int(width * 0.68))
