#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

NUMBER = r"(-?\d+(?:\.\d+)?)"
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+")
PIN_LAYER = re.compile(rf"\+\s+LAYER\s+(\S+)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)")
PIN_PLACE = re.compile(rf"\+\s+(?:PLACED|FIXED)\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+(\S+)")
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)")
LEF_END_PIN = re.compile(r"^\s*END\s+(\S+)")
LEF_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
LEF_RECT = re.compile(rf"^\s*RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;")


def nm(value, scale=1000.0):
    return int(round(float(value) * scale))


def read_def(path):
    """Design name, die box and pin shapes in nm, from the DEF's header and PINS section."""
    design = None
    die = None
    units = 1000
    pins = {}
    current = None
    pending = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = PIN_START.match(line)
                if start:
                    current = start.group(1)
                    pins[current] = []
                    pending = []
                for layer, x1, y1, x2, y2 in PIN_LAYER.findall(line):
                    pending.append((layer, int(x1), int(y1), int(x2), int(y2)))
                place = PIN_PLACE.search(line)
                if place:
                    x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                    if orientation != "N":
                        raise SystemExit(f"FAIL pin {current} is placed {orientation}; only N is read")
                    for layer, x1, y1, x2, y2 in pending:
                        pins[current].append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
                    pending = []
    if design is None or die is None:
        raise SystemExit(f"FAIL {path}: no DESIGN or DIEAREA")
    scale = 1000.0 / units
    pins = {name: [(layer, tuple(int(round(value * scale)) for value in box)) for layer, box in shapes]
            for name, shapes in pins.items()}
    return design, tuple(int(round(value * scale)) for value in die), pins


def read_lef_pins(path, macro):
    """Pin shapes of the macro in nm, read from the LEF text."""
    pins = {}
    in_macro = False
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("MACRO "):
                in_macro = stripped.split()[1] == macro
                continue
            if not in_macro:
                continue
            start = LEF_PIN.match(line)
            if start and pin is None:
                pin = start.group(1)
                pins[pin] = []
                continue
            end = LEF_END_PIN.match(line)
            if end and pin is not None and end.group(1) == pin:
                pin = None
                continue
            if pin is None:
                continue
            layer_match = LEF_LAYER.match(line)
            if layer_match:
                layer = layer_match.group(1)
                continue
            rect = LEF_RECT.match(line)
            if rect:
                x1, y1, x2, y2 = (nm(value) for value in rect.groups())
                pins[pin].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif stripped.startswith(("POLYGON", "VIA")):
                raise SystemExit(f"FAIL pin {pin}: shape '{stripped}' is not read")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout that the LEF stands for")
    parser.add_argument("--notch", required=True, help="lower-left corner of the cut-out corner, X,Y in um")
    args = parser.parse_args()

    design, die, def_pins = read_def(args.def_file)
    corner = args.notch.split(",")
    if len(corner) != 2:
        print(f"FAIL the notch corner must be given as X,Y in um, not '{args.notch}'")
        return 1
    notch_x, notch_y = (nm(value) for value in corner)
    die_box = kdb.Box(*die)
    notch = kdb.Region(kdb.Box(notch_x, notch_y, die[2], die[3]))
    outline = kdb.Region(die_box) - notch
    failures = []

    # KLayout's reader names each layer's obstructions LAYER.OBS, and the outline of SIZE OUTLINE.
    layout = kdb.Layout()
    layout.read(args.lef)
    cell = layout.cell(design)
    if cell is None:
        print(f"FAIL {args.lef}: no macro {design}")
        return 1
    scale = layout.dbu * 1000.0

    def region(layer_index):
        shapes = kdb.Region(cell.begin_shapes_rec(layer_index))
        return shapes.transformed(kdb.ICplxTrans(scale)).merged()

    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    if "OUTLINE" not in layers or region(layers["OUTLINE"]).bbox() != die_box:
        failures.append(f"the macro's size differs from the die {die_box}")

    if "OVERLAP.OBS" not in layers:
        failures.append("no OVERLAP shapes")
    else:
        overlap = region(layers["OVERLAP.OBS"])
        if not (overlap ^ outline).is_empty():
            failures.append(f"the OVERLAP shapes differ from the L by {(overlap ^ outline).area() / 1e6:.3f} um2")

    obstructed = 0
    for name, index in sorted(layers.items()):
        if not name.endswith(".OBS") or name == "OVERLAP.OBS":
            continue
        shapes = region(index)
        obstructed += 1
        inside = shapes & notch
        if not inside.is_empty():
            box = inside.bbox()
            failures.append(f"{name[:-4]} is obstructed inside the notch ({inside.area() / 1e6:.3f} um2, "
                            f"from {box.left / 1000:g} {box.bottom / 1000:g} to {box.right / 1000:g} {box.top / 1000:g})")
        outside = shapes - kdb.Region(die_box)
        if not outside.is_empty():
            failures.append(f"{name[:-4]} is obstructed outside the die ({outside.area() / 1e6:.3f} um2)")
    if obstructed == 0:
        failures.append("no obstructions at all")

    lef_pins = read_lef_pins(args.lef, design)
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        failures.append(f"{len(missing)} pins of the layout are missing, first {missing[0]}")
    if extra:
        failures.append(f"{len(extra)} pins are not in the layout, first {extra[0]}")
    differing = sorted(name for name in set(def_pins) & set(lef_pins)
                       if sorted(def_pins[name]) != sorted(lef_pins[name]))
    if differing:
        failures.append(f"{len(differing)} pins differ in layer or shape from the layout, first {differing[0]}")
    for name, shapes in sorted(lef_pins.items()):
        for layer, box in shapes:
            if not (kdb.Region(kdb.Box(*box)) & notch).is_empty():
                failures.append(f"pin {name} reaches into the notch on {layer}")
                break

    supplies = {name: sorted({layer for layer, _ in lef_pins.get(name, [])}) for name in ("VDD", "VSS")}
    for name, layer_names in supplies.items():
        if layer_names != ["M9"]:
            failures.append(f"supply pin {name} is on {layer_names or 'no layer'}, not on the M9 straps")

    for failure in failures:
        print(f"FAIL {args.lef}: {failure}")
    if failures:
        return 1
    straps = {name: len(lef_pins[name]) for name in ("VDD", "VSS")}
    print(f"PASS {args.lef}: L outline equal to the die without the notch from {notch_x / 1000:g}, {notch_y / 1000:g}; "
          f"{obstructed} layers obstructed, none inside the notch; {len(lef_pins)} pins equal to the layout's, "
          f"VDD and VSS on {straps['VDD']} and {straps['VSS']} M9 straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
