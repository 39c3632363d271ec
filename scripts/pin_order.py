#!/usr/bin/env python3
"""Pin order of a block from its DEF, for a top-level pin placement."""

import csv
import re
import sys

# Pin shape of a DEF orientation: (x1, y1, x2, y2) of the LAYER rectangle
# around the placement point
ORIENTATIONS = {
    "N": lambda x1, y1, x2, y2: (x1, y1, x2, y2),
    "S": lambda x1, y1, x2, y2: (-x2, -y2, -x1, -y1),
    "E": lambda x1, y1, x2, y2: (y1, -x2, y2, -x1),
    "W": lambda x1, y1, x2, y2: (-y2, x1, -y1, x2),
    "FN": lambda x1, y1, x2, y2: (-x2, y1, -x1, y2),
    "FS": lambda x1, y1, x2, y2: (x1, -y2, x2, -y1),
    "FE": lambda x1, y1, x2, y2: (y1, x1, y2, x2),
    "FW": lambda x1, y1, x2, y2: (-y2, -x2, -y1, -x1),
}
SUPPLY_USES = {"POWER", "GROUND"}
EDGE_ORDER = ["west", "north", "east", "south"]


def fail(message):
    sys.exit(f"pin_order: {message}")


def read_def(path):
    """Units, die box and the text of every statement in PINS."""
    units = None
    die = None
    statements = []
    inside = False
    current = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                    if not numbers:
                        fail(f"{path}:{number}: the die is not a rectangle of two points: {text}")
                    die = tuple(int(value) for value in numbers.groups())
                elif re.fullmatch(r"PINS \d+ ;", text):
                    inside = True
                    expected = int(text.split()[1])
                continue
            if text == "END PINS":
                break
            current.append(text)
            if text.endswith(";"):
                statements.append((number, " ".join(current)))
                current = []
        else:
            fail(f"{path}: no PINS section, or no END PINS")
    if current:
        fail(f"{path}: the last pin has no closing semicolon")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA ahead of PINS")
    if len(statements) != expected:
        fail(f"{path}: PINS announces {expected} pins and holds {len(statements)}")
    return units, die, statements


def parse_pin(path, number, statement):
    """Name, direction, use, shapes and placement of one pin statement."""
    tokens = statement.rstrip(";").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{path}:{number}: not a pin: {statement}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "shapes": [], "places": []}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"{path}:{number}: unexpected '{tokens[index]}' in pin {pin['name']}")
        key = tokens[index + 1] if index + 1 < len(tokens) else ""
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = tokens[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            shape = " ".join(tokens[index + 2:index + 11])
            numbers = re.fullmatch(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(tokens[index + 3:index + 11]))
            if not numbers:
                fail(f"{path}:{number}: pin {pin['name']}: unread layer shape '{shape}'")
            pin["shapes"].append((tokens[index + 2], tuple(int(value) for value in numbers.groups())))
            index += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            place = " ".join(tokens[index + 2:index + 7])
            numbers = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\S+)", place)
            if not numbers or numbers.group(3) not in ORIENTATIONS:
                fail(f"{path}:{number}: pin {pin['name']}: unread placement '{place}'")
            pin["places"].append((int(numbers.group(1)), int(numbers.group(2)), numbers.group(3)))
            index += 7
        else:
            fail(f"{path}:{number}: pin {pin['name']}: unread field '+ {key}'")
    return pin


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py FINAL_DEF OUTPUT_STEM (writes OUTPUT_STEM.csv and OUTPUT_STEM.tcl)")
    def_path, stem = sys.argv[1:]
    units, die, statements = read_def(def_path)
    die_x1, die_y1, die_x2, die_y2 = die

    rows = []
    supplies = []
    for number, statement in statements:
        pin = parse_pin(def_path, number, statement)
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin["name"])
            continue
        if len(pin["shapes"]) != 1 or len(pin["places"]) != 1:
            fail(f"{def_path}:{number}: pin {pin['name']} has {len(pin['shapes'])} shapes and "
                 f"{len(pin['places'])} placements, where one of each is expected")
        layer, box = pin["shapes"][0]
        x, y, orientation = pin["places"][0]
        x1, y1, x2, y2 = ORIENTATIONS[orientation](*box)
        x1, y1, x2, y2 = x + x1, y + y1, x + x2, y + y2
        touched = [edge for edge, on_edge in (("west", x1 == die_x1), ("east", x2 == die_x2),
                                              ("south", y1 == die_y1), ("north", y2 == die_y2)) if on_edge]
        if len(touched) != 1:
            fail(f"{def_path}:{number}: pin {pin['name']} at ({x / units}, {y / units}) touches "
                 f"{len(touched)} die edges, where one is expected")
        rows.append({
            "pin": pin["name"], "direction": pin["direction"], "edge": touched[0], "layer": layer,
            "x": (x1 + x2) / 2 / units, "y": (y1 + y2) / 2 / units,
            "width": (x2 - x1) / units, "height": (y2 - y1) / units,
        })
    if not rows:
        fail(f"{def_path}: no signal pins")

    # Order along each edge: west to east on the north and south edges, south
    # to north on the west and east edges
    for edge in EDGE_ORDER:
        along = "x" if edge in ("north", "south") else "y"
        placed = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for order, row in enumerate(placed, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row["order"]))

    with open(f"{stem}.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in rows:
            writer.writerow([row["pin"], row["direction"], row["edge"], row["order"], row["layer"],
                             f"{row['x']:.4f}", f"{row['y']:.4f}", f"{row['width']:.4f}", f"{row['height']:.4f}"])

    with open(f"{stem}.tcl", "w") as handle:
        handle.write(f"# Pin placement of {len(rows)} signal pins, written by scripts/pin_order.py from {def_path}\n")
        handle.write(f"# Die {die_x2 / units} x {die_y2 / units} um; supply pins {' '.join(supplies)} are in the LEF abstract\n")
        for row in rows:
            handle.write(f"place_pin -pin_name {{{row['pin']}}} -layer {row['layer']} "
                         f"-location {{{row['x']:.4f} {row['y']:.4f}}} "
                         f"-pin_size {{{row['width']:.4f} {row['height']:.4f}}} -force_to_die_boundary\n")

    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGE_ORDER)
    print(f"pin_order: {len(rows)} signal pins ({counts}), {len(supplies)} supply pins left to the LEF; "
          f"wrote {stem}.csv and {stem}.tcl")


if __name__ == "__main__":
    main()
