#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (the kit's TM2.bR) in a GDS, measured on its own.

Two TopMetal2 lines must stand at least 5 um apart where at least one of them is wider than 5 um and they run
side by side for more than 50 um. The block draws nothing on TopMetal2, which belongs to the chip, so the layout
is expected to hold no TopMetal2 shape at all; the check still measures whatever it finds.
With --self-test it builds a small layout with one miss and one legal pair and fails unless it finds exactly the miss.
"""

import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def violations(layout, top):
    """Edge pairs closer than SPACE_UM over more than RUN_UM where one of the two lines is wider than WIDE_UM."""
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        return kdb.Region(), kdb.EdgePairs()
    metal = kdb.Region(top.begin_shapes_rec(layer)).merged()
    half = int(round(WIDE_UM / 2 / layout.dbu))
    # the parts of the lines that are wider than 5 um survive shrinking by half of it on each side
    wide = metal.sized(-half).sized(half) & metal
    close = metal.space_check(int(round(SPACE_UM / layout.dbu)), False, kdb.Metrics.Projection, None,
                              int(round(RUN_UM / layout.dbu)) + 1, None)
    wide_edges = wide.edges()
    found = kdb.EdgePairs()
    for pair in close.each():
        for edge in (pair.first, pair.second):
            if not (kdb.Edges([edge]) & wide_edges).is_empty():
                found.insert(pair)
                break
    return metal, found


def check(path, topcell):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(topcell) if topcell else layout.top_cell()
    if top is None:
        sys.exit(f"check_tm2_spacing: FAIL no top cell {topcell} in {path}")
    metal, found = violations(layout, top)
    print(f"check_tm2_spacing: {path}: {metal.count()} TopMetal2 shapes, "
          f"{found.count()} places closer than {SPACE_UM} um beside a line wider than {WIDE_UM} um "
          f"over more than {RUN_UM} um")
    for pair in list(found.each())[:10]:
        print(f"  at {pair.bbox().to_dtype(layout.dbu)}")
    return found.count()


def self_test(path):
    """A 10 um line 4 um from a 2 um line over 60 um (a miss), and the same pair 5 um apart (legal)."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TM2_TEST")
    layer = layout.layer(*TOPMETAL2)
    um = 1000
    top.shapes(layer).insert(kdb.Box(0, 0, 60 * um, 10 * um))
    top.shapes(layer).insert(kdb.Box(0, 14 * um, 60 * um, 16 * um))
    top.shapes(layer).insert(kdb.Box(200 * um, 0, 260 * um, 10 * um))
    top.shapes(layer).insert(kdb.Box(200 * um, 15 * um, 260 * um, 17 * um))
    layout.write(path)
    return check(path, "TM2_TEST")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", help="top cell; default: the layout's only top cell")
    parser.add_argument("--self-test", metavar="GDS", help="write a test layout here and check it")
    args = parser.parse_args()

    if args.self_test:
        found = self_test(args.self_test)
        if found != 1:
            sys.exit(f"check_tm2_spacing: FAIL self-test found {found} places, 1 expected")
        print("check_tm2_spacing: self-test found the one miss")
    if args.gds:
        if check(args.gds, args.top):
            sys.exit("check_tm2_spacing: FAIL")
        print("check_tm2_spacing: pass")
    elif not args.self_test:
        parser.error("give a GDS or --self-test")


if __name__ == "__main__":
    main()
