# Copy of a GDS with one wire of the top cell moved, for the layer comparison's test
# $PYTHON_EXE tests/cases/gds_moved_shape.py SOURCE.gds LAYER/DATATYPE COPY.gds

import os
import sys

import klayout.db as db

source_file, layer_name, copy_file = sys.argv[1:4]
if not os.path.isfile(source_file):
    sys.exit(f"gds_moved_shape: no GDS at '{source_file}'")
layer, datatype = (int(number) for number in layer_name.split("/"))

layout = db.Layout()
layout.read(source_file)
top = layout.cell("bpu")
index = layout.find_layer(layer, datatype)
if top is None or index is None:
    sys.exit(f"gds_moved_shape: no cell bpu or no layer {layer_name} in '{source_file}'")

# The first signal wire of the layer moves 1 um both ways, off its own track
wire = next((shape for shape in top.shapes(index).each()
             if shape.is_path() and shape.property(1) not in (None, "VDD", "VSS")), None)
if wire is None:
    sys.exit(f"gds_moved_shape: no signal wire on {layer_name} in bpu")
before = str(wire)
wire.transform(db.DTrans(1.0, 1.0))
print(f"moved {before} on {layer_name} to {wire}")

layout.write(copy_file)
print(f"wrote {copy_file}")
