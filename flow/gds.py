#!/usr/bin/env python3
"""Streams the routed DEF to GDS and merges in the layouts of the cells and SRAMs."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 2
LABEL_DATATYPE = 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def fail(message):
    sys.exit(f"gds: {message}")


def kit_settings(path):
    kit = {}
    for match in re.finditer(r"^set kit\(([\w,]+)\)\s+(.*)$", Path(path).read_text(), re.M):
        kit[match.group(1)] = match.group(2).strip().strip("{}").split()
    return kit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    kit = kit_settings(args.kit)
    platform = Path(kit["platform"][0])
    lefs = [Path(kit["tech_lef"][0]), Path(kit["cell_lef"][0])] + [Path(path) for path in kit["macro_lefs"]]
    gds_files = [Path(path) for path in kit["gds"]]
    for path in lefs + gds_files + [args.def_file]:
        if not path.is_file():
            fail(f"missing {path}")

    # The platform's technology file names its LEFs relative to the DEF's folder, so a DEF from anywhere else
    # streams without vias and only warns. The reader gets every path in full here instead.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.dbu = 0.001
    lefdef.map_file = str(platform / "sg13g2.map")
    lefdef.lef_files = [str(path.resolve()) for path in lefs]
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    via_cells = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if not via_cells:
        fail("the DEF gave no via cells, so the LEF paths were not found")

    # Cell and SRAM layouts replace the abstracts that the LEF gave.
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(str(path))
        drawn.update(cell.name for cell in library.each_cell())
    used = {layout.cell(index).name for index in top.called_cells()}
    abstract = sorted(name for name in used if not name.startswith("VIA_"))
    missing = [name for name in abstract if name not in drawn]
    if missing:
        fail(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    for name in abstract:
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in gds_files:
        layout.read(str(path), merge)
    print(f"gds: {len(abstract)} cells from {len(gds_files)} layout files")

    # The libraries' unused cells would stand beside the design as more top cells.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells remain")

    # The kit's deck reads pins on datatype 2 with their names on datatype 25.
    pins = 0
    labels = 0
    for number in METALS.values():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        if pin_layer is not None:
            pins += top.shapes(pin_layer).size()
        if label_layer is not None:
            labels += top.shapes(label_layer).size()
    print(f"gds: {pins} pin shapes and {labels} pin labels in the top cell")
    if pins == 0 or labels == 0:
        fail("the top cell has no pins or no pin labels")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.output))
    print(f"gds: wrote {args.output}")


if __name__ == "__main__":
    main()
