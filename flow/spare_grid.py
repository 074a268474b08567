#!/usr/bin/env python3
"""Places of the spare-cell groups: a staggered grid whose rows meet the SRAM strips' edges, moved onto free
rows, then filled in wherever a site is still too far from a group."""

import argparse
import math
import sys

import numpy as np


def read_floorplan(path):
    rows, edges = [], []
    core = footprint = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], [float(v) for v in fields[1:]]
            if kind == "core":
                core = values
            elif kind == "row":
                rows.append(values)
            elif kind == "macro":
                edges.append(values)
            elif kind == "footprint":
                footprint = values
            else:
                sys.exit(f"spare_grid: unknown line '{line.strip()}'")
    if core is None or footprint is None or not rows:
        sys.exit("spare_grid: the floorplan file lacks the core, the footprint or the rows")
    return core, rows, edges, footprint


def anchor_levels(rows, site, width, height, count):
    """x intervals where a group of `count` stacked rows and `width` fits, by the bottom row's y"""
    by_y = {}
    for y, x0, x1, _ in rows:
        by_y.setdefault(round(y, 3), []).append((x0, x1))
    levels = {}
    for y in sorted(by_y):
        spans = None
        for k in range(count):
            level = round(y + k * height, 3)
            if level not in by_y:
                spans = []
                break
            here = by_y[level]
            spans = here if spans is None else [
                (max(a0, b0), min(a1, b1)) for a0, a1 in spans for b0, b1 in here if min(a1, b1) > max(a0, b0)]
        fitting = [(x0, x1 - width) for x0, x1 in spans if x1 - x0 >= width]
        if fitting:
            levels[y] = fitting
    return levels


def snap(point, levels, site, width, height, count):
    """the free anchor whose group centre lies nearest the point"""
    px, py = point
    best = None
    for y, spans in levels.items():
        cy = y + count * height / 2
        dy = abs(cy - py)
        if best is not None and dy >= best[0]:
            continue
        for x0, x1 in spans:
            x = min(max(px - width / 2, x0), x1)
            x = x0 + math.floor((x - x0) / site + 0.5) * site
            x = min(max(x, x0), x1)
            distance = abs(x + width / 2 - px) + dy
            if best is None or distance < best[0]:
                best = (distance, x, y)
    return best


def site_distances(rows, site, centres):
    """largest distance from any site centre to its nearest group centre, and where"""
    worst = (-1.0, 0.0, 0.0)
    gx = np.array([c[0] for c in centres])
    gy = np.array([c[1] for c in centres])
    for y, x0, x1, height in rows:
        xs = np.arange(x0 + site / 2, x1, site)
        if xs.size == 0:
            continue
        yc = y + height / 2
        nearest = np.min(np.abs(xs[:, None] - gx[None, :]) + np.abs(yc - gy)[None, :], axis=1)
        index = int(np.argmax(nearest))
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), float(xs[index]), yc)
    return worst


def lattice_radius(pitch, spacing):
    """L1 covering radius of a staggered grid, measured on a fine sample of one cell"""
    xs, ys = np.meshgrid(np.linspace(0, pitch, 121), np.linspace(0, spacing, 61))
    points = [(i * pitch + (j % 2) * pitch / 2, j * spacing) for j in (-1, 0, 1, 2) for i in (-1, 0, 1, 2)]
    best = np.full(xs.shape, np.inf)
    for x, y in points:
        best = np.minimum(best, np.abs(xs - x) + np.abs(ys - y))
    return float(best.max())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("--site", type=float, required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--reach", type=float, default=200.0)
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--row-spacing", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    core, rows, macros, (width, count) = read_floorplan(args.floorplan)
    count = int(count)
    levels = anchor_levels(rows, args.site, width, args.row_height, count)
    target = args.reach - args.margin

    # Grid rows pass along each strip's edges, and are spread evenly between them.
    edges = sorted({round(y0, 1) for _, y0, _, _ in macros if y0 > core[1] + 1}
                   | {round(y1, 1) for _, _, _, y1 in macros if y1 < core[3] - 1})
    spacing_limit = args.row_spacing
    lines = []
    for low, high in zip(edges, edges[1:]):
        steps = max(1, math.ceil((high - low) / spacing_limit))
        lines += [low + k * (high - low) / steps for k in range(steps)]
    lines.append(edges[-1])
    spacing = max(b - a for a, b in zip(lines, lines[1:]))
    pitch = args.pitch
    radius = lattice_radius(pitch, spacing)
    if radius > target:
        sys.exit(f"spare_grid: the grid alone reaches only {radius:.1f} um, against {target:.1f}")

    points = []
    for j, y in enumerate(lines):
        x = core[0] + pitch / 4 + (j % 2) * pitch / 2
        while x < core[2]:
            points.append((x, y))
            x += pitch

    groups = []
    def add(point):
        found = snap(point, levels, args.site, width, args.row_height, count)
        if found is None:
            sys.exit("spare_grid: no free rows for a group")
        _, x, y = found
        for gx, gy in groups:
            if abs(gx - x) < width + 2 * args.site and abs(gy - y) < count * args.row_height + 0.1:
                return False
        groups.append((x, y))
        return True

    for point in points:
        add(point)
    placed_on_grid = len(groups)

    # Sites still beyond reach get a group of their own, nearest first.
    for _ in range(200):
        centres = [(x + width / 2, y + count * args.row_height / 2) for x, y in groups]
        distance, x, y = site_distances(rows, args.site, centres)
        if distance <= target:
            break
        if not add((x, y)):
            sys.exit(f"spare_grid: a site at ({x:.1f}, {y:.1f}) stays {distance:.1f} um from every group")
    else:
        sys.exit("spare_grid: the grid did not close")

    with open(args.output, "w") as handle:
        for x, y in sorted(groups, key=lambda g: (g[1], g[0])):
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_grid: grid rows up to {spacing:.1f} um apart, pitch {pitch:.1f} um along them (reach "
          f"{radius:.1f} um on open rows); {placed_on_grid} groups "
          f"on the grid and {len(groups) - placed_on_grid} filled in; every site within {distance:.1f} um "
          f"(worst at {x:.1f}, {y:.1f})")


if __name__ == "__main__":
    main()
