#!/usr/bin/env python3
"""Compares an ECO's DEF with its start: every cell must keep its master, place and orientation, and each net
whose routing changed is listed with its wire length before and after."""

import argparse
import re
import sys

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) \S+((?: \( [^)]*\))+)")


def read_def(path):
    cells, nets = {}, {}
    section, record = None, []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if text.startswith("- "):
                record = [text]
            else:
                record.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(record)
            name = whole.split()[1]
            if section == "COMPONENTS":
                master = whole.split()[2]
                place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (\S+) (\S+) \) (\S+))?", whole)
                cells[name] = (master,) + (place.groups() if place else ())
            else:
                nets[name] = whole
    return cells, nets


def wire_length(record):
    total = 0
    for points in SEGMENT.findall(record):
        last = None
        for x, y in POINT.findall(points):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("eco", help="DEF of the ECO's database")
    parser.add_argument("--units", type=int, default=1000, help="database units per micron")
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    eco_cells, eco_nets = read_def(args.eco)
    if not start_cells or not eco_cells:
        sys.exit("eco_def_diff: a DEF has no COMPONENTS")

    changed_cells = sorted(name for name in start_cells.keys() | eco_cells.keys()
                           if start_cells.get(name) != eco_cells.get(name))
    for name in changed_cells:
        print(f"cell {name}: {start_cells.get(name)} -> {eco_cells.get(name)}")

    added = removed = 0.0
    changed_nets = sorted(name for name in start_nets.keys() | eco_nets.keys()
                          if start_nets.get(name) != eco_nets.get(name))
    for name in changed_nets:
        before = wire_length(start_nets.get(name, "")) / args.units
        after = wire_length(eco_nets.get(name, "")) / args.units
        state = "new" if name not in start_nets else "removed" if name not in eco_nets else "changed"
        print(f"net {name}: {state}, {before:.1f} um -> {after:.1f} um")
        added += max(0.0, after - before)
        removed += max(0.0, before - after)

    print(f"eco_def_diff: {len(eco_cells)} cells, {len(changed_cells)} changed in master, place or orientation; "
          f"{len(changed_nets)} nets changed, {added:.1f} um of wire added and {removed:.1f} um removed")
    if changed_cells:
        sys.exit(1)


if __name__ == "__main__":
    main()
