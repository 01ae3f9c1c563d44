# ==============================================================================
# scale_picture.py
# Scales a flow picture for the run record
# ==============================================================================

import os

import pya

picture = pya.QImage(os.environ["IN"])
scaled = picture.scaledToWidth(int(os.environ["WIDTH"]), pya.Qt.SmoothTransformation)
scaled.save(os.environ["OUT"], "PNG")
