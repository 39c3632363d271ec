#!/usr/bin/env python3
"""LEF outline, pins and pin order of a block against a reference.

Exits 1 on a difference and 2 on an input that it cannot read.
"""

import csv
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

SHOWN_LINES = 20


class Unreadable(Exception):
    pass


def number(path, token):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise Unreadable(f"{path}: '{token}' is not a number") from None


class Tokens:
    """The LEF's words in order, comments taken off."""

    def __init__(self, path):
        self.path = path
        words = []
        with open(path) as handle:
            for line in handle:
                words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
        self.words = words
        self.index = 0

    def next(self, what):
        if self.index >= len(self.words):
            raise Unreadable(f"{self.path}: the file ends inside {what}")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self, what):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next(what)
            if word == ";":
                return words
            words.append(word)

    def end(self, name, what):
        word = self.next(what)
        if word != name:
            raise Unreadable(f"{self.path}: END {word} closes {what}")


def read_rect(tokens, what):
    words = tokens.statement(what)
    if words[:1] == ["MASK"]:
        words = words[2:]
    if len(words) != 4:
        raise Unreadable(f"{tokens.path}: unread RECT {' '.join(words)} in {what}")
    return tuple(number(tokens.path, word) for word in words)


def read_shapes(tokens, what):
    """Layer shapes up to END: a list of (layer, x1, y1, x2, y2)."""
    shapes = []
    layer = None
    while True:
        word = tokens.next(what)
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement(what)
            if not words:
                raise Unreadable(f"{tokens.path}: LAYER without a name in {what}")
            layer = words[0]
        elif word == "RECT":
            if layer is None:
                raise Unreadable(f"{tokens.path}: RECT before any LAYER in {what}")
            shapes.append((layer,) + read_rect(tokens, what))
        elif word == "CLASS":
            tokens.statement(what)
        else:
            raise Unreadable(f"{tokens.path}: unread '{word}' in {what}")


def read_pin(tokens, name):
    what = f"pin {name}"
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next(what)
        if word == "END":
            tokens.end(name, what)
            return pin
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = " ".join(tokens.statement(what))
        elif word == "SHAPE":
            tokens.statement(what)
        elif word == "PORT":
            pin["shapes"].extend(read_shapes(tokens, what))
        else:
            raise Unreadable(f"{tokens.path}: unread '{word}' in {what}")


def read_lef(path):
    """Units, outline, pins and obstructions of the one macro of a LEF."""
    tokens = Tokens(path)
    lef = {"units": None, "macro": None, "outline": {}, "pins": {}, "obstructions": []}
    while tokens.index < len(tokens.words):
        word = tokens.next("the library")
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement(word)
        elif word == "UNITS":
            while True:
                word = tokens.next("UNITS")
                if word == "END":
                    tokens.end("UNITS", "UNITS")
                    break
                words = tokens.statement("UNITS")
                if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
                    lef["units"] = number(path, words[1])
        elif word == "MACRO":
            if lef["macro"] is not None:
                raise Unreadable(f"{path}: a second MACRO, where one is expected")
            lef["macro"] = tokens.next("MACRO")
            read_macro(tokens, lef)
        elif word == "END":
            if tokens.next("the library") != "LIBRARY":
                raise Unreadable(f"{path}: unread END at word {tokens.index}")
            break
        else:
            raise Unreadable(f"{path}: unread '{word}' in the library")
    if lef["units"] is None:
        raise Unreadable(f"{path}: no DATABASE MICRONS in UNITS")
    if lef["macro"] is None:
        raise Unreadable(f"{path}: no MACRO")
    if "SIZE" not in lef["outline"]:
        raise Unreadable(f"{path}: MACRO {lef['macro']} has no SIZE")
    if not lef["pins"]:
        raise Unreadable(f"{path}: MACRO {lef['macro']} has no pins")
    if not lef["obstructions"]:
        raise Unreadable(f"{path}: MACRO {lef['macro']} has no obstructions, so its die box is unknown")
    outline = lef["outline"]
    outline["UNITS"] = str(lef["units"])
    outline.setdefault("ORIGIN", "0 0")
    boxes = [shape[1:] for shape in lef["obstructions"]]
    outline["die box"] = " ".join(str(value) for value in (
        min(box[0] for box in boxes), min(box[1] for box in boxes),
        max(box[2] for box in boxes), max(box[3] for box in boxes)))
    return lef


def read_macro(tokens, lef):
    macro = lef["macro"]
    what = f"MACRO {macro}"
    while True:
        word = tokens.next(what)
        if word == "END":
            tokens.end(macro, what)
            return
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            words = tokens.statement(what)
            if word in ("FOREIGN", "ORIGIN", "SIZE"):
                words = [str(number(tokens.path, item)) if item[:1] in "-.0123456789" else item for item in words]
            lef["outline"][word] = " ".join(words)
        elif word == "PIN":
            name = tokens.next(what)
            if name in lef["pins"]:
                raise Unreadable(f"{tokens.path}: pin {name} twice")
            lef["pins"][name] = read_pin(tokens, name)
        elif word == "OBS":
            lef["obstructions"].extend(read_shapes(tokens, f"the obstructions of {macro}"))
        elif word == "PROPERTY":
            tokens.statement(what)
        else:
            raise Unreadable(f"{tokens.path}: unread '{word}' in {what}")


def read_pins(path):
    """Header and rows of a pin order file."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise Unreadable(f"{path}: no pin rows")
    header = rows[0]
    if header[:1] != ["pin"]:
        raise Unreadable(f"{path}: the header does not start with 'pin': {','.join(header)}")
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Unreadable(f"{path}:{line}: {len(row)} fields where the header has {len(header)}")
    return header, rows[1:]


def field_value(name, text):
    """Sizes, places and orders as numbers, so that 1.50 equals 1.5"""
    if name == "order" or name.endswith("_um"):
        try:
            return Decimal(text)
        except InvalidOperation:
            pass
    return text


def shape_text(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1} {y1}) ({x2} {y2})"


def compare(reference, built, reference_pins, built_pins):
    """Differences by kind, each a list of lines."""
    found = {"outline": [], "pin set": [], "direction and use": [], "pin shapes": [], "pin order": []}

    for key in sorted(set(reference["outline"]) | set(built["outline"])):
        wanted = reference["outline"].get(key, "(none)")
        got = built["outline"].get(key, "(none)")
        if wanted != got:
            found["outline"].append(f"outline: {key} {got}, reference {wanted}")

    for name in sorted(set(reference["pins"]) - set(built["pins"])):
        found["pin set"].append(f"pin set: {name} missing")
    for name in sorted(set(built["pins"]) - set(reference["pins"])):
        found["pin set"].append(f"pin set: {name} not in the reference")

    for name in sorted(set(reference["pins"]) & set(built["pins"])):
        wanted = reference["pins"][name]
        got = built["pins"][name]
        for key in ("direction", "use"):
            if wanted[key] != got[key]:
                found["direction and use"].append(f"pin {name}: {key.upper()} {got[key]}, reference {wanted[key]}")
        wanted_shapes = Counter(wanted["shapes"])
        got_shapes = Counter(got["shapes"])
        for shape in sorted((wanted_shapes - got_shapes).elements()):
            found["pin shapes"].append(f"pin {name}: shape {shape_text(shape)} of the reference missing")
        for shape in sorted((got_shapes - wanted_shapes).elements()):
            found["pin shapes"].append(f"pin {name}: shape {shape_text(shape)} not in the reference")

    wanted_header, wanted_rows = reference_pins
    got_header, got_rows = built_pins
    if wanted_header != got_header:
        found["pin order"].append(f"pin order: header {','.join(got_header)}, reference {','.join(wanted_header)}")
    else:
        for line, (wanted, got) in enumerate(zip(wanted_rows, got_rows), 2):
            fields = [name for name, left, right in zip(wanted_header, wanted, got)
                      if field_value(name, left) != field_value(name, right)]
            if fields:
                found["pin order"].append(f"pin order line {line}: {','.join(got)}, reference "
                                          f"{','.join(wanted)} (differs in {', '.join(fields)})")
        if len(wanted_rows) != len(got_rows):
            found["pin order"].append(f"pin order: {len(got_rows)} rows, reference {len(wanted_rows)}")
    return found


def main():
    if len(sys.argv) not in (5, 6):
        print("usage: lef_compare.py REFERENCE.lef REFERENCE_pins.csv BUILT.lef BUILT_pins.csv [LABEL]",
              file=sys.stderr)
        return 2
    reference_lef, reference_csv, built_lef, built_csv = sys.argv[1:5]
    label = sys.argv[5] if len(sys.argv) == 6 else built_lef
    try:
        reference = read_lef(reference_lef)
        built = read_lef(built_lef)
        reference_pins = read_pins(reference_csv)
        built_pins = read_pins(built_csv)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"lef-compare: {label}: cannot compare: {error}")
        return 2

    found = compare(reference, built, reference_pins, built_pins)
    lines = [line for kind in found.values() for line in kind]
    for line in lines[:SHOWN_LINES]:
        print(f"  {line}")
    if len(lines) > SHOWN_LINES:
        print(f"  ... and {len(lines) - SHOWN_LINES} more")

    pins = reference["pins"].values()
    supplies = sum(pin["use"] in ("POWER", "GROUND") for pin in pins)
    rectangles = sum(len(pin["shapes"]) for pin in pins)
    counts = ", ".join(f"{kind} {len(kind_lines)}" for kind, kind_lines in found.items())
    checked = (f"{len(reference['pins'])} pins ({supplies} supply) with {rectangles} rectangles, "
               f"{len(reference_pins[1])} rows of pin order")
    if lines:
        print(f"lef-compare: {label}: {len(lines)} difference{'s' if len(lines) > 1 else ''} from "
              f"{reference_lef} ({counts}); "
              f"reference has {checked}")
        return 1
    print(f"lef-compare: {label}: equal to {reference_lef} in outline "
          f"(SIZE {built['outline']['SIZE']}, die box {built['outline']['die box']}) and {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
