#!/usr/bin/env python3
"""Congestion map of a global route, from its route guides.

Each guide box that spans two or more gcells along its layer's direction is taken as a wire that crosses the
gcell edges between them. The use of each edge is set against the tracks that cross it after the layer's
adjustment (flow/settings.tcl), which is the capacity the router works to. Blockages by the power grid and the
SRAMs are not subtracted, so the figures read a little lower than the router's own, which stay the measure of
overflow; the map shows where the route is tight. Macros are drawn grey.

Writes a PNG, one pixel a gcell, and prints the layer figures and the tightest gcells.
"""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

DIRECTIONS = {"Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H", "TopMetal1": "V"}
PITCH_UM = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 2.28}


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_adjustments(settings):
    text = settings.read_text()
    match = re.search(r"set route_adjustments \{([^}]*)\}", text)
    if not match:
        fail(f"no route_adjustments in {settings}")
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def read_def(path):
    """Die box, units and the boxes of placed macros from a DEF."""
    die = None
    units = None
    macros = []
    masters = {}
    with open(path) as channel:
        for line in channel:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("END COMPONENTS"):
                break
            elif line.lstrip().startswith("- ") and " RM_IHPSG13" in line:
                fields = line.split()
                masters[fields[1]] = fields[2]
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    macros.append((fields[2], int(match.group(1)), int(match.group(2)), match.group(3)))
    if die is None or units is None:
        fail(f"{path} has no DIEAREA or UNITS")
    return die, units, macros


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_guides(path, gcell, columns, rows):
    use = {layer: np.zeros((rows, columns), dtype=np.int32) for layer in DIRECTIONS}
    boxes = 0
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) != 5:
                continue
            layer = fields[4]
            if layer not in use:
                continue
            x0, y0, x1, y1 = (int(v) for v in fields[:4])
            c0, c1 = min(x0 // gcell, columns - 1), min((x1 - 1) // gcell, columns - 1)
            r0, r1 = min(y0 // gcell, rows - 1), min((y1 - 1) // gcell, rows - 1)
            # the edges between the gcells along the layer's direction; the count sits on the lower gcell
            if DIRECTIONS[layer] == "V" and r1 > r0:
                use[layer][r0:r1, c0:c1 + 1] += 1
            elif DIRECTIONS[layer] == "H" and c1 > c0:
                use[layer][r0:r1 + 1, c0:c1] += 1
            boxes += 1
    if boxes == 0:
        fail(f"no guide boxes in {path}")
    return use


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def colour(ratio):
    """Blue below half, through green and yellow to red at 1.0 and over; white past 1.0."""
    stops = [(0.0, (20, 20, 80)), (0.5, (30, 90, 200)), (0.7, (40, 180, 80)), (0.85, (230, 220, 40)),
             (1.0, (230, 40, 30)), (1.2, (255, 255, 255))]
    out = np.zeros(ratio.shape + (3,), dtype=np.float64)
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        inside = (ratio >= low) & (ratio < high)
        t = ((ratio - low) / (high - low))[..., None]
        out[inside] = (np.array(c0) + t * (np.array(c1) - np.array(c0)))[inside]
    out[ratio >= stops[-1][0]] = stops[-1][1]
    return out.astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--guides", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--gcell-um", type=float, default=7.2)
    parser.add_argument("--png", type=Path)
    parser.add_argument("--scale", type=int, default=1, help="pixels a gcell along each side")
    parser.add_argument("--top", type=int, default=10, help="tightest gcells to list")
    args = parser.parse_args()

    for path in [args.guides, args.def_file, args.settings, *map(Path, args.macro_lef)]:
        if not path.exists():
            fail(f"missing {path}")
    adjustments = read_adjustments(args.settings)
    die, units, macros = read_def(args.def_file)
    gcell = int(round(args.gcell_um * units))
    # the part gcell at the upper and right die edges joins the last whole one, as in the router's grid
    columns = max(1, (die[2] - die[0]) // gcell)
    rows = max(1, (die[3] - die[1]) // gcell)
    use = read_guides(args.guides, gcell, columns, rows)

    sizes = macro_sizes(args.macro_lef)
    blocked = np.zeros((rows, columns), dtype=bool)
    for master, x, y, orientation in macros:
        if master not in sizes:
            fail(f"no LEF size for macro {master}")
        width, height = sizes[master]
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        c0, r0 = x // gcell, y // gcell
        c1, r1 = (x + int(width * units)) // gcell, (y + int(height * units)) // gcell
        blocked[r0:r1 + 1, c0:c1 + 1] = True

    worst = np.zeros((rows, columns))
    print("layer       capacity/edge  worst  edges>=0.9  edges>1.0")
    for layer, counts in use.items():
        capacity = (args.gcell_um / PITCH_UM[layer]) * (1.0 - adjustments.get(layer, 0.0))
        ratio = np.where(blocked, 0.0, counts / capacity)
        worst = np.maximum(worst, ratio)
        print(f"{layer:10s}  {capacity:13.1f}  {ratio.max():5.2f}  {int((ratio >= 0.9).sum()):10d}  "
              f"{int((ratio > 1.0).sum()):9d}")
    order = np.argsort(worst, axis=None)[::-1][:args.top]
    print("tightest gcells (lower-left corner in um, worst layer ratio):")
    for index in order:
        row, column = divmod(int(index), columns)
        print(f"  ({column * args.gcell_um:.1f}, {row * args.gcell_um:.1f})  {worst[row, column]:.2f}")

    if args.png:
        pixels = colour(worst)
        pixels[blocked] = (110, 110, 110)
        pixels = pixels[::-1].repeat(args.scale, axis=0).repeat(args.scale, axis=1)
        write_png(args.png, np.ascontiguousarray(pixels))
        print(f"wrote {args.png} ({columns} x {rows} gcells)")


if __name__ == "__main__":
    main()
