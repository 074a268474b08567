#!/usr/bin/env python3
"""Outline and pins of the hand-off GDS against its LEF abstract."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db


def read_lef(path):
    """Returns the macro's name, size in um, and {pin: [(layer, box)]} with boxes in um."""
    name = None
    size = None
    pins = defaultdict(list)
    pin = None
    layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "FOREIGN" and len(words) >= 4 and (float(words[2]), float(words[3])) != (0.0, 0.0):
            sys.exit(f"check_gds_pins: {path}:{number}: the macro's origin is not at 0 0")
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                sys.exit(f"check_gds_pins: {path}:{number}: unreadable RECT")
            pins[pin].append((layer, box))
        elif pin and words[0] in ("POLYGON", "PATH"):
            sys.exit(f"check_gds_pins: {path}:{number}: {words[0]} shapes are not compared")
    if not name or not size or not pins:
        sys.exit(f"check_gds_pins: {path} has no macro, size or pins")
    return name, size, pins


def read_map(path):
    """Returns {LEF layer: ((pin layer, datatype), (label layer, datatype))} from the kit's stream map."""
    pin_layers = {}
    label_layers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            label_layers[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif words[1] == "PIN,LEFPIN":
            pin_layers[words[0]] = (int(words[2]), int(words[3]))
        elif words[0] == "DIEAREA":
            pin_layers["outline"] = (int(words[2]), int(words[3]))
    return {name: (pin_layers[name], label_layers.get(name)) for name in pin_layers}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path)
    args = parser.parse_args()

    platform = re.search(r"^set kit\(platform\)\s+(\S+)", args.kit.read_text(), re.M)
    if not platform:
        sys.exit(f"check_gds_pins: {args.kit} names no platform")
    layer_map = Path(platform.group(1)) / "sg13g2.map"
    for path in (args.gds, args.lef, layer_map):
        if not path.is_file():
            sys.exit(f"check_gds_pins: missing {path}")
    name, size, pins = read_lef(args.lef)
    layers = read_map(layer_map)
    faults = []

    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        sys.exit(f"check_gds_pins: top cells {[cell.name for cell in tops]}, the LEF has {name}")
    top = tops[0]
    dbu = layout.dbu

    def units(box):
        return tuple(round(value / dbu) for value in box)

    # outline
    die = (0, 0) + units(size)
    outline_layer = layout.find_layer(*layers["outline"][0])
    outline = [] if outline_layer is None else list(top.shapes(outline_layer).each())
    if len(outline) != 1:
        faults.append(f"{len(outline)} outline shapes on {layers['outline'][0]}")
    else:
        box = outline[0].bbox()
        if (box.left, box.bottom, box.right, box.top) != die:
            faults.append(f"outline {box} in dbu, the LEF gives {die}")
    extent = top.bbox()
    if not db.Box(*die).contains(extent.p1) or not db.Box(*die).contains(extent.p2):
        faults.append(f"shapes reach {extent}, beyond the outline {die}")

    # pin shapes, compared box for box on each pin layer
    expected = defaultdict(set)
    owner = {}
    for pin, shapes in pins.items():
        for layer, box in shapes:
            if layer not in layers:
                faults.append(f"{pin} is on {layer}, which the map does not stream")
                continue
            expected[layer].add(units(box))
            owner[(layer, units(box))] = pin
    for layer, ((number, datatype), _) in layers.items():
        if layer == "outline":
            continue
        index = layout.find_layer(number, datatype)
        drawn = set()
        if index is not None:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                if not shape.is_box():
                    faults.append(f"pin shape on {layer} is not a box: {shape}")
                drawn.add((box.left, box.bottom, box.right, box.top))
        for box in sorted(expected[layer] - drawn):
            faults.append(f"{owner[(layer, box)]} on {layer} at {box} has no pin shape in the GDS")
        for box in sorted(drawn - expected[layer]):
            faults.append(f"pin shape on {layer} at {box} is in no LEF pin")

    # labels, each on a shape of its own pin
    labelled = set()
    for layer, (_, label) in layers.items():
        if label is None:
            continue
        index = layout.find_layer(*label)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            text = shape.text_string
            point = shape.text_pos
            boxes = [box for shape_layer, box in pins.get(text, []) if shape_layer == layer]
            if not any(db.Box(*units(box)).contains(point) for box in boxes):
                faults.append(f"label {text} on {layer} at {point} lies on no shape of that LEF pin")
            else:
                labelled.add(text)
    for pin in sorted(set(pins) - labelled):
        faults.append(f"{pin} has no label in the GDS")

    shapes = sum(len(boxes) for boxes in expected.values())
    print(f"check_gds_pins: {len(pins)} pins, {shapes} pin shapes, outline {size[0]} x {size[1]} um")
    for fault in faults[:20]:
        print(f"check_gds_pins: {fault}")
    if faults:
        sys.exit(f"check_gds_pins: {len(faults)} faults in {args.gds} against {args.lef}")
    print(f"check_gds_pins: {args.gds} matches {args.lef}")


if __name__ == "__main__":
    main()
