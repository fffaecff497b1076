# Rewrites a picture with a palette of 256 colours, a quarter of its size.
import pya

image = pya.QImage(picture)
image.convertToFormat(pya.QImage.Format_Indexed8).save(picture, "PNG", 9)
