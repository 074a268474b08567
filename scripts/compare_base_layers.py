#!/usr/bin/env python3
"""Compares two GDS files on every layer below Metal1 (the base layers) and on their placed base cells."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as kdb

METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
SITE_UM = 0.48
SHOWN = 5


class CompareError(Exception):
    pass


def layer_names(path):
    """{(layer, datatype): name} from the kit's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if not name or not source:
            continue
        try:
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name
        except ValueError:
            raise CompareError(f"{path}: unreadable layer source {source}")
    return names


def metal_numbers(names):
    numbers = {}
    for (layer, _), name in names.items():
        base = name.split(".")[0]
        if base in METAL_LAYERS:
            numbers.setdefault(base, set()).add(layer)
    missing = [name for name in METAL_LAYERS if name not in numbers]
    if missing:
        raise CompareError(f"the layer properties name no {', '.join(missing)}")
    if any(len(layers) != 1 for layers in numbers.values()):
        raise CompareError(f"a metal or via layer has several numbers: {numbers}")
    return {name: layers.pop() for name, layers in numbers.items()}


def read(path, top_name):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def flat_texts(layout, top, index):
    """Texts are not polygons, so the XOR misses them: they are compared by string and place."""
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = kdb.Shapes.STexts
    texts = Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def base_instances(layout, top, base_layers):
    """Placements of the top cell's children that hold base-layer shapes, and the count of the others."""
    base_cells = set()
    for cell in layout.each_cell():
        if any(not cell.bbox_per_layer(index).empty() for index in base_layers):
            base_cells.add(cell.cell_index())
    placements = Counter()
    others = 0
    for instance in top.each_inst():
        if instance.cell_index not in base_cells:
            others += 1
            continue
        name = layout.cell_name(instance.cell_index)
        array = instance.cell_inst
        for trans in array.each_trans() if array.is_regular_array() else [array.trans]:
            placements[(name, str(trans))] += 1
    return placements, others


def compare(first_path, second_path, names, metals, threads, top_name):
    """Prints the comparison and returns the compared layers that differ (or are missing) and the cell differences."""
    start = time.time()
    first, first_top = read(first_path, top_name)
    second, second_top = read(second_path, top_name)
    print(f"compare_base_layers: read both in {time.time() - start:.1f} s")
    first_layers, second_layers = layer_map(first), layer_map(second)
    metal_set = set(metals.values())
    compared, left_out = [], []
    for key in sorted(set(first_layers) | set(second_layers)):
        (left_out if key[0] in metal_set else compared).append(key)
    print("compare_base_layers: left out (Metal1 to TopMetal2 and their vias, every datatype): "
          + ", ".join(f"{layer}/{datatype} {names.get((layer, datatype), '?')}" for layer, datatype in left_out))
    print("compare_base_layers: compared: "
          + ", ".join(f"{layer}/{datatype} {names.get((layer, datatype), '?')}" for layer, datatype in compared))
    if not compared:
        raise CompareError("no layer to compare")

    store = kdb.DeepShapeStore()
    store.threads = threads
    differing = []
    print(f"compare_base_layers: {'layer':<8} {'name':<22} {'first':>12} {'second':>12} {'xor':>8}  texts")
    for key in compared:
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "not in the layer properties")
        if key not in first_layers or key not in second_layers:
            where = "first" if key not in first_layers else "second"
            print(f"compare_base_layers: {label:<8} {name:<22} absent from the {where} file")
            differing.append(f"{label} {name} (absent from the {where} file)")
            continue
        regions, texts = [], []
        for layout, top, index in ((first, first_top, first_layers[key]), (second, second_top, second_layers[key])):
            regions.append(kdb.Region(top.begin_shapes_rec(index), store))
            texts.append(flat_texts(layout, top, index))
        counts = [region.count() for region in regions]
        text_counts = [sum(text.values()) for text in texts]
        xor = (regions[0] ^ regions[1]).count()
        text_xor = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        print(f"compare_base_layers: {label:<8} {name:<22} {counts[0]:>12} {counts[1]:>12} {xor:>8}  "
              f"{text_counts[0]}/{text_counts[1]}, {text_xor} differ")
        if xor or text_xor:
            differing.append(f"{label} {name} ({xor} shapes and {text_xor} texts in the XOR)")
        elif not any(counts) and not any(text_counts):
            differing.append(f"{label} {name} (empty in both files, so the layer map is suspect)")
    print(f"compare_base_layers: layers compared in {time.time() - start:.1f} s")

    base_layers_first = [first_layers[key] for key in compared if key in first_layers]
    base_layers_second = [second_layers[key] for key in compared if key in second_layers]
    first_cells, first_others = base_instances(first, first_top, base_layers_first)
    second_cells, second_others = base_instances(second, second_top, base_layers_second)
    only_first = sorted((first_cells - second_cells).elements())
    only_second = sorted((second_cells - first_cells).elements())
    print(f"compare_base_layers: base cell placements {sum(first_cells.values())} and {sum(second_cells.values())}, "
          f"{len(only_first)} only in the first, {len(only_second)} only in the second "
          f"({first_others} and {second_others} metal-only instances not compared)")
    for cell, trans in only_first[:SHOWN]:
        print(f"compare_base_layers:   only in the first: {cell} at {trans}")
    for cell, trans in only_second[:SHOWN]:
        print(f"compare_base_layers:   only in the second: {cell} at {trans}")
    print(f"compare_base_layers: {time.time() - start:.1f} s in all")
    return differing, len(only_first) + len(only_second)


def moved_copy(source, target, top_name):
    """Writes a copy of the layout with one standard cell placement moved by one site, and names it."""
    layout, top = read(source, top_name)
    step = int(round(SITE_UM / layout.dbu))
    for instance in top.each_inst():
        name = layout.cell_name(instance.cell_index)
        if name.startswith("sg13g2_") and not any(part in name for part in ("fill", "decap", "tie", "antenna")):
            placement = instance.cell_inst
            before = str(placement.trans)
            placement.trans = kdb.Trans(kdb.Vector(step, 0)) * placement.trans
            instance.cell_inst = placement
            layout.update()
            layout.write(str(target))
            return f"{name} at {before} moved by {SITE_UM} um"
    raise CompareError(f"{source} places no logic cell in {top_name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path, nargs="?")
    parser.add_argument("--top", default="lonato_rvr")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--self-test", metavar="GDS", type=Path,
                        help="first write a copy of the first GDS with one cell moved by a site here, and "
                             "require the comparison to fail on it")
    args = parser.parse_args()
    if not args.second and not args.self_test:
        parser.error("give a second GDS or --self-test")

    try:
        for path in [args.first, args.second, args.layer_properties]:
            if path and not path.is_file():
                raise CompareError(f"missing {path}")
        names = layer_names(args.layer_properties)
        metals = metal_numbers(names)
        print(f"compare_base_layers: layer numbers from {args.layer_properties}: "
              + ", ".join(f"{name} {number}" for name, number in metals.items()))

        failed_self_test = False
        if args.self_test:
            moved = moved_copy(args.first, args.self_test, args.top)
            print(f"compare_base_layers: self-test copy {args.self_test}: {moved}")
            differing, cells = compare(args.first, args.self_test, names, metals, args.threads, args.top)
            if differing and cells:
                print(f"compare_base_layers: self-test rejected: base layers differ ({'; '.join(differing)}), "
                      f"{cells} cell placements differ")
            else:
                print("compare_base_layers: FAIL self-test: the moved cell was not found "
                      f"(layers differing: {len(differing)}, placements differing: {cells})")
                failed_self_test = True

        if args.second:
            differing, cells = compare(args.first, args.second, names, metals, args.threads, args.top)
            for difference in differing:
                print(f"compare_base_layers: differs: {difference}")
            if differing or cells:
                print(f"compare_base_layers: FAIL {len(differing)} base layers and {cells} cell placements differ")
                sys.exit(1)
        if failed_self_test:
            sys.exit(1)
        if args.second:
            print(f"compare_base_layers: PASS base layers and base cell placements of {args.second} "
                  f"equal those of {args.first}")
    except (CompareError, OSError, RuntimeError) as error:
        sys.exit(f"compare_base_layers: FAIL {error}")


if __name__ == "__main__":
    main()
