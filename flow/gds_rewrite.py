# Write a GDS file again without the times of writing.
#
# KLayout stamps the library and every structure with the time at which it
# writes them, so two builds of one commit would differ in those bytes
# alone. Run as: klayout -zz -rd gds=FILE -r flow/gds_rewrite.py
import os

import pya

path = gds  # noqa: F821 (set by klayout -rd)
layout = pya.Layout()
layout.read(path)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path + ".tmp", options)
os.replace(path + ".tmp", path)
print(f"gds_rewrite: {path} written without time stamps, {layout.cells()} cells")
