#!/usr/bin/env python3
"""Holds rebuilt layouts to a release's record: the routed DEF's sha256 and, for each GDS layer below Metal1, a
digest of the layout's shapes on it.

A layer's digest is taken over the GDS hierarchy: each cell's own shapes and texts on the layer, sorted, with
the digests and placements of the child cells that hold shapes on it. Equal digests mean equal masks on that
layer; a cell moved by one site, a swapped cell or an edited cell layout changes the digest of each layer that
the cell draws on. The GDS file's own bytes are not compared, since its header holds the time it was written.

--write records the digests of the named layouts (the generator of the committed record); --check compares
the rebuilt layouts with the record and fails on any difference. --self-test first writes a copy of the first
layout's GDS with one logic cell moved by one site and a copy of its DEF with that cell's placement changed,
and fails unless the check rejects both.
"""

import argparse
import hashlib
import json
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_base_layers import CompareError, layer_map, layer_names, metal_numbers, moved_copy, read  # noqa: E402

SITE_UM = 0.48


def file_sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def shape_words(cell, index):
    """The cell's own shapes on one layer, each as a canonical string, sorted."""
    words = []
    for shape in cell.shapes(index).each():
        if shape.is_text():
            text = shape.text
            words.append(f"T {text.string} {text.trans}")
        elif shape.is_polygon() or shape.is_box() or shape.is_path() or shape.is_simple_polygon():
            words.append(f"P {shape.polygon}")
        elif shape.is_edge():
            words.append(f"E {shape.edge}")
        else:
            words.append(f"S {shape}")
    words.sort()
    return words


def layer_digests(path, top_name, metal_set):
    """{'layer/datatype': digest} of every layer below Metal1 in the GDS, with shape and placement counts."""
    layout, top = read(path, top_name)
    layers = layer_map(layout)
    base = {key: index for key, index in layers.items() if key[0] not in metal_set}
    if not base:
        raise CompareError(f"{path} has no layer below Metal1")
    digests = {}
    counts = {}
    for key, index in sorted(base.items()):
        memo = {}

        def digest(cell_index):
            if cell_index in memo:
                return memo[cell_index]
            cell = layout.cell(cell_index)
            if cell.bbox_per_layer(index).empty():
                memo[cell_index] = None
                return None
            hasher = hashlib.sha256()
            own = shape_words(cell, index)
            for word in own:
                hasher.update(word.encode())
                hasher.update(b"\n")
            children = []
            for instance in cell.each_inst():
                child = digest(instance.cell_index)
                if child is None:
                    continue
                array = instance.cell_inst
                for trans in array.each_trans() if array.is_regular_array() else [array.trans]:
                    children.append(f"I {child[0]} {trans}")
            children.sort()
            for word in children:
                hasher.update(word.encode())
                hasher.update(b"\n")
            memo[cell_index] = (hasher.hexdigest(), len(own), len(children))
            return memo[cell_index]

        result = digest(top.cell_index())
        label = f"{key[0]}/{key[1]}"
        if result is None:
            digests[label] = "empty"
            counts[label] = (0, 0)
        else:
            digests[label] = result[0]
            counts[label] = (result[1], result[2])
    return digests, counts


def measure(name, def_path, gds_path, metal_set, top_name):
    start = time.time()
    for path in (def_path, gds_path):
        if not Path(path).is_file():
            raise CompareError(f"{name}: missing {path}")
    record = {"def_sha256": file_sha256(def_path)}
    digests, counts = layer_digests(gds_path, top_name, metal_set)
    record["gds_base_layers"] = digests
    placed = max((placements for _, placements in counts.values()), default=0)
    print(f"released_layouts: {name}: DEF sha256 {record['def_sha256'][:16]}..., {len(digests)} layers below "
          f"Metal1, up to {placed} placements on a layer of the top cell, {time.time() - start:.1f} s")
    return record


def compare(name, wanted, found):
    """The differences between a recorded layout and a rebuilt one, as lines."""
    differences = []
    if wanted["def_sha256"] != found["def_sha256"]:
        differences.append(f"{name}: routed DEF sha256 {found['def_sha256'][:16]}..., "
                           f"release {wanted['def_sha256'][:16]}...")
    for layer in sorted(set(wanted["gds_base_layers"]) | set(found["gds_base_layers"])):
        before = wanted["gds_base_layers"].get(layer, "absent")
        after = found["gds_base_layers"].get(layer, "absent")
        if before != after:
            differences.append(f"{name}: GDS layer {layer} {after[:16]}..., release {before[:16]}...")
    return differences


def moved_def(source, target):
    """A copy of the DEF with the first placed logic cell moved by one site."""
    text = Path(source).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^(\s*-\s+\S+\s+sg13g2_(?!fill|decap|tie|antenna)\S+.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))",
                         re.M)
    match = pattern.search(text)
    if not match:
        raise CompareError(f"{source} places no logic cell")
    moved = match.group(1) + str(int(match.group(2)) + round(SITE_UM * units)) + match.group(3)
    Path(target).write_text(text[:match.start()] + moved + text[match.end():])
    return match.group(0).split()[1]


def parse_layout(text):
    name, def_path, gds_path = text.split(":")
    return name, Path(def_path), Path(gds_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layouts", nargs="+", type=parse_layout, metavar="NAME:DEF:GDS")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", type=Path, metavar="RECORD", help="record the layouts' digests")
    action.add_argument("--check", type=Path, metavar="RECORD", help="compare the layouts with the record")
    parser.add_argument("--release", help="the release's name, written into the record")
    parser.add_argument("--source", help="the build that the record was taken from, written into the record")
    parser.add_argument("--self-test", type=Path, metavar="FOLDER",
                        help="first require the check to reject copies of the first layout with a moved cell")
    parser.add_argument("--top", default="lonato_rvr")
    parser.add_argument("--layer-properties", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    args = parser.parse_args()

    try:
        if not args.layer_properties.is_file():
            raise CompareError(f"missing {args.layer_properties}")
        metal_set = set(metal_numbers(layer_names(args.layer_properties)).values())

        if args.write:
            record = {"generator": "scripts/released_layouts.py --write", "release": args.release or "",
                      "source": args.source or "", "layouts": {}}
            for name, def_path, gds_path in args.layouts:
                record["layouts"][name] = measure(name, def_path, gds_path, metal_set, args.top)
            args.write.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
            print(f"released_layouts: wrote {args.write}")
            return

        if not args.check.is_file():
            raise CompareError(f"missing record {args.check}")
        record = json.loads(args.check.read_text())
        recorded = record.get("layouts", {})
        names = [name for name, _, _ in args.layouts]
        missing = sorted(set(recorded) - set(names))
        unknown = sorted(set(names) - set(recorded))
        if missing or unknown:
            raise CompareError(f"layouts not given: {missing}; not in the record: {unknown}")
        for name in recorded:
            if not recorded[name].get("gds_base_layers") or len(recorded[name].get("def_sha256", "")) != 64:
                raise CompareError(f"the record of {name} is incomplete")

        failed = False
        if args.self_test:
            args.self_test.mkdir(parents=True, exist_ok=True)
            name, def_path, gds_path = args.layouts[0]
            bad_gds = args.self_test / "moved_cell.gds"
            bad_def = args.self_test / "moved_cell.def"
            what = moved_copy(gds_path, bad_gds, args.top)
            cell = moved_def(def_path, bad_def)
            print(f"released_layouts: self-test copies of {name}: GDS with {what}; DEF with {cell} moved by a site")
            differences = compare(name, recorded[name], measure(f"{name} (moved cell)", bad_def, bad_gds, metal_set,
                                                                args.top))
            def_caught = any("DEF" in line for line in differences)
            gds_caught = any("GDS layer" in line for line in differences)
            if def_caught and gds_caught:
                print(f"released_layouts: self-test rejected: {len(differences)} differences, such as "
                      f"{[line for line in differences if 'GDS layer' in line][0]}")
            else:
                print(f"released_layouts: FAIL self-test: the moved cell was not seen (DEF {def_caught}, "
                      f"GDS {gds_caught})")
                failed = True

        differences = []
        for name, def_path, gds_path in args.layouts:
            differences += compare(name, recorded[name], measure(name, def_path, gds_path, metal_set, args.top))
        for line in differences:
            print(f"released_layouts: differs: {line}")
        if differences:
            print(f"released_layouts: FAIL {len(differences)} differences from release {record.get('release')}")
            sys.exit(1)
        if failed:
            sys.exit(1)
        print(f"released_layouts: PASS {', '.join(names)} equal release {record.get('release')}: routed DEFs "
              f"byte for byte, GDS layers below Metal1 shape for shape")
    except (CompareError, OSError, RuntimeError, ValueError, KeyError) as error:
        sys.exit(f"released_layouts: FAIL {error}")


if __name__ == "__main__":
    main()
