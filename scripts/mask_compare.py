"""Changed masks of a metal-only respin: two GDS files of one block compared
mask by mask over every layer above M1.

    python scripts/mask_compare.py START.gds CHANGED.gds MASKS

Each mask from V1 to V9 is the layer's drawn and pin shapes (datatypes 0 and
251 in the kit's KLayout layer map), flattened and merged; the two files'
masks are XORed. The script lists every mask with its shape counts and the
area that differs, then the masks that differ and their count. MASKS is a
comma list of the masks that the change may alter, such as V1,M2,V2,M3: for
a metal-only ECO, those on which its nets have wiring before or after. The
script fails when any other mask differs, since the respin would then cut a
mask that its routing was not meant to touch. Labels are text and make no
mask.
"""

import sys

import klayout.db as db

# Masks above M1 by their GDS layer numbers in the kit's KLayout layer map
# (asap7.lyt), in the order of the stack
MASKS = [("V1", 21), ("M2", 20), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40),
         ("V4", 45), ("M5", 50), ("V5", 55), ("M6", 60), ("V6", 65), ("M7", 70),
         ("V7", 75), ("M8", 80), ("V8", 85), ("M9", 90), ("V9", 95)]
DATATYPES = (0, 251)

start_file, changed_file, mask_list = sys.argv[1:4]
allowed = [name for name in mask_list.strip().split(",") if name]
unknown = [name for name in allowed if name not in dict(MASKS)]
if not allowed or unknown:
    sys.exit(f"mask_compare: FAIL '{mask_list}' is no comma list of masks above M1")


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


start, start_top = load(start_file)
changed, changed_top = load(changed_file)
if start.dbu != changed.dbu:
    sys.exit(f"mask_compare: FAIL database units differ ({start.dbu} and {changed.dbu})")
store = db.DeepShapeStore()
store.threads = 4


def mask_region(layout, top, number):
    region = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(db.LayerInfo(number, datatype))
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    return region


differing = []
failures = []
drawn = 0
for name, number in MASKS:
    before = mask_region(start, start_top, number)
    after = mask_region(changed, changed_top, number)
    drawn += before.count() + after.count()
    difference = before ^ after
    area = difference.area() * start.dbu ** 2
    print(f"mask_compare: {name} ({number}): {before.count()} and {after.count()} shapes, "
          f"{difference.count()} differ ({area:.4f} um2)")
    if not difference.is_empty():
        differing.append(name)
        if name not in allowed:
            box = difference.bbox()
            failures.append(f"mask {name} differs, which the change may not touch "
                            f"({difference.count()} places within ({box.left * start.dbu:.3f}, "
                            f"{box.bottom * start.dbu:.3f}) to ({box.right * start.dbu:.3f}, {box.top * start.dbu:.3f}))")

if drawn == 0:
    failures.append("no shape on any mask above M1 in either file")
print(f"mask_compare: {len(differing)} of {len(MASKS)} masks above M1 differ: {' '.join(differing) or 'none'}")
for text in failures:
    print(f"mask_compare: FAIL {text}")
if failures:
    sys.exit(1)
print(f"mask_compare: PASS, every differing mask is among the {len(allowed)} that the change may alter: {' '.join(allowed)}")
