#!/usr/bin/env python3
"""Cell counts of the synthesized netlist by top-level unit."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ["u_demod", "u_lane_0", "u_lane_1", "u_sequencer", "u_dealias", "u_reorder", "u_regs"]
SCAN_EXTRA_UM2 = 14.5


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.]+)', text, re.S):
            areas.setdefault(match.group(1), float(match.group(3)))
    return areas


def unit_of(name):
    lane = re.match(r"(?:g_lane\[(\d)\]\.)?u_lane(?:_(\d))?\.", name)
    if lane:
        return f"u_lane_{lane.group(1) or lane.group(2)}"
    head = name.split(".", 1)[0]
    return head if head in UNITS else "top"


def kind_of(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(s?df|dl[hl])", master):
        return "register"
    if master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
        return "buffer"
    if master.startswith("sg13g2_tie"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", action="append", default=[], help="Liberty files for cell areas")
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    instance = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)\w*)\s+(\\\S+|\w+)\s*\(", re.M)
    counts = defaultdict(lambda: defaultdict(int))
    area = defaultdict(float)
    for master, name in instance.findall(args.netlist.read_text()):
        name = name.lstrip("\\")
        unit = unit_of(name)
        kind = kind_of(master)
        counts[unit][kind] += 1
        if master not in areas:
            sys.exit(f"count_cells: no area for {master}")
        if kind != "macro":
            area[unit] += areas[master]

    rows = [unit for unit in UNITS + ["top"] if unit in counts]
    missing = [unit for unit in UNITS if unit not in counts]
    header = (f"{'unit':<12} {'cells':>8} {'logic':>8} {'registers':>10} {'macros':>7} {'buffers':>8} {'ties':>6} "
              f"{'cell um2':>11} {'scan um2':>11}")
    lines = [header, "-" * len(header)]
    total = defaultdict(float)
    for unit in rows:
        row = counts[unit]
        scan_area = area[unit] + SCAN_EXTRA_UM2 * row["register"]
        cells = row["logic"] + row["register"] + row["macro"]
        lines.append(f"{unit:<12} {cells:>8} {row['logic']:>8} {row['register']:>10} {row['macro']:>7} {row['buffer']:>8} "
                     f"{row['tie']:>6} {area[unit]:>11.0f} {scan_area:>11.0f}")
        for kind in ("logic", "register", "buffer", "tie", "macro"):
            total[kind] += row[kind]
        total["area"] += area[unit]
        total["scan"] += scan_area
    lines.append("-" * len(header))
    cells = int(total["logic"] + total["register"] + total["macro"])
    lines.append(f"{'total':<12} {cells:>8} {int(total['logic']):>8} {int(total['register']):>10} {int(total['macro']):>7} "
                 f"{int(total['buffer']):>8} {int(total['tie']):>6} {total['area']:>11.0f} {total['scan']:>11.0f}")
    lines.append("")
    lines.append("cells counts logic, registers and macros, with buffers and ties aside")
    lines.append("cell um2 leaves out the macros")
    lines.append(f"scan um2 adds {SCAN_EXTRA_UM2} um2 for each register, as its scan twin will")
    if missing:
        lines.append(f"units not found: {' '.join(missing)}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
