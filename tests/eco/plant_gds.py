"""A copy of a GDS file with one fault planted, for the bad-input tests of
the A1 comparisons:

    python tests/eco/plant_gds.py IN.gds OUT.gds rect LAYER DATATYPE
    python tests/eco/plant_gds.py IN.gds OUT.gds move

rect adds a 0.4 x 0.4 um rectangle at the origin of the top cell on the
given layer; move shifts the first placed standard cell by one site
(0.054 um).
"""

import sys

import klayout.db as db

source, target, fault = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if fault == "rect":
    layer, datatype = int(sys.argv[4]), int(sys.argv[5])
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 400, 400))
    print(f"plant_gds: rectangle on {layer}/{datatype}")
elif fault == "move":
    for inst in top.each_inst():
        if not inst.cell.name.startswith(("VIA_", "fakeram")):
            inst.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
            print(f"plant_gds: moved {inst.cell.name} by one site")
            break
    else:
        sys.exit("plant_gds: no standard cell to move")
else:
    sys.exit(f"plant_gds: unknown fault {fault}")
layout.write(target)
