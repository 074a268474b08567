#!/usr/bin/env python3
"""The integration notes' table of port figures, from the flat layout's port timing that make views writes.

For each group of ports it gives the largest setup and hold over its inputs, and over its outputs the largest late
and the smallest early clock-to-output, at each corner, from the runs with ideal edges (flat_CORNER_drivers0.txt).
"""

import argparse
import sys
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
GROUPS = [
    ("``smp_`` inputs", lambda port: port.startswith("smp_") and port != "smp_ready", "input"),
    ("``mom_ready``", lambda port: port == "mom_ready", "input"),
    ("``s_axi_`` inputs", lambda port: port.startswith("s_axi_"), "input"),
    ("``smp_ready``", lambda port: port == "smp_ready", "output"),
    ("``mom_`` outputs", lambda port: port.startswith("mom_") and port != "mom_ready", "output"),
    ("``s_axi_`` outputs", lambda port: port.startswith("s_axi_"), "output"),
]


def read(path):
    if not path.is_file():
        sys.exit(f"port_table: FAIL missing {path}")
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"port_table: FAIL unread line in {path}: {line}")
        rows.append((words[0], words[1], float(words[3])))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, help="the views' log folder")
    args = parser.parse_args()
    figures = {corner: read(args.logs / f"flat_{corner}_drivers0.txt") for corner in CORNERS}
    print(".. list-table::\n   :header-rows: 1\n   :widths: 28 30 14 14 14\n")
    print("   * - Ports\n     - Figure\n     - slow\n     - typical\n     - fast")
    for name, member, kind in GROUPS:
        checks = ("setup", "hold") if kind == "input" else ("output_late", "output_early")
        cells = []
        for corner in CORNERS:
            values = []
            for check in checks:
                found = [value for port, kind_of, value in figures[corner] if member(port.split("[")[0]) and kind_of == check]
                if not found:
                    sys.exit(f"port_table: FAIL no {check} figure for {name} at {corner}")
                values.append(min(found) if check == "output_early" else max(found))
            cells.append(f"{values[0]:.3f} / {values[1]:.3f}")
        label = "setup / hold" if kind == "input" else "clock-to-output, late / early"
        print(f"   * - {name}\n     - {label}\n" + "".join(f"     - {cell}\n" for cell in cells), end="")


if __name__ == "__main__":
    main()
