# Scales a layout picture to 800 px and rewrites it with an 8-bit palette,
# which keeps it near 100 kB.
import os

import pya

path = os.environ["QRE_PICTURE_PNG"]
image = pya.QImage(path)
image = image.scaledToWidth(800, pya.Qt.SmoothTransformation)
image = image.convertToFormat(pya.QImage.Format_Indexed8)
if not image.save(path):
    raise SystemExit(f"picture: could not write {path}")
