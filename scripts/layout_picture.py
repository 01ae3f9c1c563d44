# ==============================================================================
# layout_picture.py
# PNG picture of a placed or routed DEF
# ==============================================================================

import glob
import os

import pya

# Inputs
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
def_file = os.environ["DEF"]
png_file = os.environ["PNG"]

# Technology and cell views
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/lef/fakeram7_64x256.lef", platform + "/lef/fakeregfile_64x64.lef"]
)

# Picture
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 900, 760)
