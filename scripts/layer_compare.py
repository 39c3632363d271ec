"""Layer comparison of two GDS files of one block, for a metal-only ECO.

    python scripts/layer_compare.py START.gds CHANGED.gds FREE_LAYERS

Every layer of either file but those named in FREE_LAYERS (a comma list of
GDS layer numbers, such as the via and metal layers from V1 up) is flattened
and the two are XORed; any difference fails, with its first places. The
cells placed in the top cell must match too. Vias are cells of the top as
well, and are judged by their layers alone.
"""

import sys

import klayout.db as db

start_file, changed_file, free_list = sys.argv[1:4]
free = {int(number) for number in free_list.split(",")}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


start, start_top = load(start_file)
changed, changed_top = load(changed_file)
store = db.DeepShapeStore()
failures = []

# Placed cells
def placed(top):
    return sorted((inst.cell.name, str(inst.trans)) for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))


start_cells = placed(start_top)
changed_cells = placed(changed_top)
if start_cells != changed_cells:
    only_start = sorted(set(start_cells) - set(changed_cells))[:3]
    only_changed = sorted(set(changed_cells) - set(start_cells))[:3]
    failures.append(f"placed cells differ: only in the start {only_start}, only in the change {only_changed}")

# Layers
layers = {}
for layout in (start, changed):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = info
frozen = sorted(key for key in layers if key[0] not in free)
if not frozen:
    failures.append("no frozen layer in either file")
for key in frozen:
    info = layers[key]
    regions = []
    for layout, top in ((start, start_top), (changed, changed_top)):
        index = layout.find_layer(info)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * start.dbu ** 2
    print(f"layer_compare: {key[0]}/{key[1]}: {regions[0].count()} and {regions[1].count()} shapes, "
          f"{difference.count()} differ ({area:.4f} um2)")
    if not difference.is_empty():
        places = []
        for polygon in difference.each():
            box = polygon.bbox()
            places.append(f"({box.left * start.dbu:.3f}, {box.bottom * start.dbu:.3f})")
            if len(places) == 3:
                break
        failures.append(f"layer {key[0]}/{key[1]} differs in {difference.count()} places, first at {' '.join(places)}")

for text in failures:
    print(f"layer_compare: FAIL {text}")
if failures:
    sys.exit(1)
print(f"layer_compare: PASS, {len(start_cells)} placed cells and {len(frozen)} frozen layers equal")
