import sys

import klayout.db as db

# A copy of a GDS with the first shape of its top cell taken out.
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for layer in layout.layer_indexes():
    shapes = list(top.shapes(layer).each())
    if shapes:
        top.shapes(layer).erase(shapes[0])
        break
else:
    sys.exit(f"spoil_gds: {sys.argv[1]} has no shape to take out")
layout.write(sys.argv[2])
