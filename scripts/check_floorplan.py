#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE = (1.25, 1.35)
CHAIN_SPREAD = 0.02
EDGE_OF = {"pins_west": "west", "pins_east": "east", "pins_north": "north"}
DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Checks:
    def __init__(self):
        self.missed = 0

    def report(self, ok, what, figure):
        print(f"{'ok  ' if ok else 'MISS'} {what}: {figure}")
        if not ok:
            self.missed += 1


def tcl_settings(path):
    """The 'set name value' lines of a Tcl settings file, values as Tcl words."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)\s*$", text, re.M | re.S):
        name, value = match.groups()
        settings[name] = value
    return settings


def tcl_words(text):
    """Splits a Tcl list, one level of braces deep."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(current)
                current = ""
                continue
        if depth == 0 and char.isspace():
            if current:
                words.append(current)
            current = ""
            continue
        current += char
    if current:
        words.append(current)
    return words


def kit_settings(path):
    kit = {}
    for match in re.finditer(r"^set kit\(([\w,]+)\)\s+(.*)$", Path(path).read_text(), re.M):
        kit[match.group(1)] = match.group(2).strip()
    return kit


def lef_cells(paths):
    """Size and pin directions of every cell and macro."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "block": bool(kind and kind.group(1) == "BLOCK"), "pins": pins,
            }
    return cells


def read_def(path):
    text = Path(path).read_text()
    layout = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout["units"] = units
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) / units for value in die.groups())
    layout["rows"] = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name] = {
            "master": master,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layers = re.findall(r"LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        pins[name] = {
            "net": net, "layers": layers, "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }
    layout["pins"] = pins

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    layout["net_layers"] = set()
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
    layout["nets"] = nets

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1))) if section else set()
    return layout


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, type=Path, help="placed layout")
    parser.add_argument("--floorplan-def", type=Path, help="layout of the floorplan stage, for its utilization")
    parser.add_argument("--settings", required=True, type=Path, action="append",
                        help="a settings file; a later one's values replace an earlier one's (a derivative's own)")
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--synchronizers", type=Path, help="synchronizer instances from synthesis")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(tcl_settings(path))
    kit = kit_settings(args.kit)
    lefs = [kit["tech_lef"], kit["cell_lef"]] + tcl_words(kit["macro_lefs"])
    cells = lef_cells(lefs)
    layout = read_def(args.placed)
    checks = Checks()

    rows = layout["rows"]
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    die = layout["die"]
    margin_x = float(settings["die_margin_x"])
    margin_y = float(settings["die_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height

    # outline
    aspect = width / height
    checks.report(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "core aspect",
                  f"{width:.2f} x {height:.2f} um, {aspect:.3f} (target {settings['aspect']})")
    checks.report(core_x0 >= core[0] - 1e-6 and core_y0 >= core[1] - 1e-6, "rows inside the core",
                  f"lowest row at ({core_x0:.2f}, {core_y0:.2f})")

    twins = dict(zip(tcl_words(kit["scan_twins"])[0::2], tcl_words(kit["scan_twins"])[1::2]))
    scan_extra = float(settings["scan_extra_um2"])
    target = float(settings["utilization"])
    if args.floorplan_def:
        floorplan = read_def(args.floorplan_def)
        area = 0.0
        for component in floorplan["components"].values():
            cell = cells[component["master"]]
            area += cell["width"] * cell["height"]
            if component["master"] in twins:
                area += scan_extra
        utilization = area / core_area
        checks.report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization at floorplan, scan counted",
                      f"{100 * utilization:.1f}% (target {100 * target:.0f}%)")
    placed_area = sum(cells[component["master"]]["width"] * cells[component["master"]]["height"]
                      for component in layout["components"].values())
    print(f"info utilization as placed: {100 * placed_area / core_area:.1f}%")

    # macros
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in layout["components"].items() if cells[component["master"]]["block"]}
    expected = {"south": DEF_ORIENT[settings["orient_south"]], "north": DEF_ORIENT[settings["orient_north"]],
                "centre": DEF_ORIENT[settings["orient_centre"]]}
    boxes = []
    for name, macro in sorted(macros.items()):
        cell = cells[macro["master"]]
        box = (macro["x"], macro["y"], macro["x"] + cell["width"], macro["y"] + cell["height"])
        boxes.append((name, box))
        if abs(box[1] - core[1]) < 1e-3:
            strip = "south"
        elif abs(box[3] - core[3]) < 1e-3:
            strip = "north"
        else:
            strip = "centre"
        checks.report(macro["orient"] == expected[strip], f"orientation of {plain(name)}",
                      f"{strip} strip, {macro['orient']} (wanted {expected[strip]})")
        inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
        checks.report(inside, f"{plain(name)} inside the core", f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
    strips = defaultdict(int)
    for name, box in boxes:
        strips["south" if abs(box[1] - core[1]) < 1e-3 else "north" if abs(box[3] - core[3]) < 1e-3 else "centre"] += 1
    checks.report(strips["south"] == 4 and strips["north"] == 4 and strips["centre"] == 3, "macros by strip",
                  f"south {strips['south']}, north {strips['north']}, centre {strips['centre']} (wanted 4, 4, 3)")

    intruders = 0
    closest = None
    for name, component in layout["components"].items():
        cell = cells[component["master"]]
        if cell["block"] or component["x"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + cell["width"], y0 + cell["height"]
        for macro, box in boxes:
            if x1 > box[0] - halo + 1e-3 and x0 < box[2] + halo - 1e-3 and y1 > box[1] - halo + 1e-3 and y0 < box[3] + halo - 1e-3:
                intruders += 1
                if closest is None:
                    closest = f"{plain(name)} by {plain(macro)}"
    checks.report(intruders == 0, f"cells inside a {halo:g} um macro halo", f"{intruders}" + (f", such as {closest}" if closest else ""))
    overlaps = sum(1 for i, (_, a) in enumerate(boxes) for _, b in boxes[i + 1:]
                   if a[2] > b[0] and a[0] < b[2] and a[3] > b[1] and a[1] < b[3])
    checks.report(overlaps == 0, "overlapping macros", str(overlaps))

    # pins by edge
    south_top = max((box[3] for _, box in boxes if abs(box[1] - core[1]) < 1e-3), default=core[1])
    north_bottom = min((box[1] for _, box in boxes if abs(box[3] - core[3]) < 1e-3), default=core[3])
    north_east = max((box[2] for _, box in boxes if abs(box[3] - core[3]) < 1e-3), default=core[0])
    centre_top = max((box[3] for _, box in boxes if abs(box[1] - core[1]) > 1e-3 and abs(box[3] - core[3]) > 1e-3), default=core[1])
    regions = {
        "west": lambda pin: abs(pin["x"] - die[0]) < 1.0 and south_top <= pin["y"] <= north_bottom,
        "east": lambda pin: abs(pin["x"] - die[2]) < 1.0 and centre_top <= pin["y"] <= north_bottom,
        "north": lambda pin: abs(pin["y"] - die[3]) < 1.0 and north_east <= pin["x"] <= die[2],
    }
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for key, edge in EDGE_OF.items():
        patterns = tcl_words(settings[key])
        names = [name for name in signal_pins if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)]
        wrong = [plain(name) for name in names if signal_pins[name]["x"] is None or not regions[edge](signal_pins[name])]
        checks.report(bool(names) and not wrong, f"pins on the {edge} edge",
                      f"{len(names)} ports, {len(wrong)} out of place" + (f" ({', '.join(wrong[:5])})" if wrong else ""))
    everyone = set()
    for key in EDGE_OF:
        for pattern in tcl_words(settings[key]):
            everyone.update(name for name in signal_pins if fnmatch.fnmatchcase(plain(name), pattern))
    stray = sorted(plain(name) for name in signal_pins if name not in everyone)
    checks.report(not stray, "ports without an edge", f"{len(stray)}" + (f" ({', '.join(stray[:5])})" if stray else ""))

    # layers
    top = kit["top_layer"]
    stack = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    above = set(stack[stack.index(top) + 1:])
    pin_layers = {layer for pin in layout["pins"].values() for layer in pin["layers"]}
    supply_pin_layers = {layer for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    checks.report(not (pin_layers & above), f"pin layers above {top}", ", ".join(sorted(pin_layers & above)) or "none")
    checks.report(supply_pin_layers == {top}, "supply pin layers", ", ".join(sorted(supply_pin_layers)) or "none")
    checks.report(not (layout["special_layers"] & above), f"supply wires above {top}",
                  ", ".join(sorted(layout["special_layers"] & above)) or "none")
    checks.report(not (layout["net_layers"] & above), f"signal wires above {top}",
                  ", ".join(sorted(layout["net_layers"] & above)) or "none")
    signal_top = kit["signal_layers"].split("-")[-1]
    checks.report(signal_top == top, "top routing layer of the flow", signal_top)

    # scan chains
    scan_masters = set(twins.values())
    driver_of = {}
    loads_of = defaultdict(list)
    net_of = {}
    port_net = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
                else:
                    loads_of[net].append(("PIN", pin))
                continue
            master = layout["components"][inst]["master"]
            direction = cells[master]["pins"].get(pin, "INPUT")
            net_of[(inst, pin)] = net
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))

    def master_of(inst):
        return layout["components"][inst]["master"]

    def through_buffers(net, inverted=False, depth=0):
        """The loads of a net that see its value, through buffers, delay cells and pairs of inverters."""
        found = []
        for inst, pin in loads_of.get(net, []):
            if inst != "PIN" and depth < 32:
                master = master_of(inst)
                if re.match(r"sg13g2_(buf|dlygate)", master):
                    out = net_of.get((inst, "X"))
                    if out:
                        found.extend(through_buffers(out, inverted, depth + 1))
                    continue
                if master.startswith("sg13g2_inv"):
                    out = net_of.get((inst, "Y"))
                    if out:
                        found.extend(through_buffers(out, not inverted, depth + 1))
                    continue
            if not inverted:
                found.append((inst, pin))
        return found

    roots = {}

    def clock_root(net):
        if net in roots:
            return roots[net]
        driver = driver_of.get(net)
        if driver is None:
            root = None
        elif driver[0] == "PIN":
            root = driver[1]
        else:
            inst = driver[0]
            master = master_of(inst)
            source = "CLK" if "lgcp" in master else "A"
            upstream = net_of.get((inst, source))
            root = clock_root(upstream) if upstream and re.match(r"sg13g2_(buf|inv|s?lgcp)", master) else None
        roots[net] = root
        return root

    first_stages = set()
    if args.synchronizers and args.synchronizers.is_file():
        prefixes = [line.split()[0] + "." for line in args.synchronizers.read_text().splitlines() if line.strip()]
        members = defaultdict(list)
        for name, component in layout["components"].items():
            if component["master"] in scan_masters:
                for prefix in prefixes:
                    if plain(name).startswith(prefix):
                        members[prefix].append(name)
        for prefix, names in members.items():
            fed = set()
            for name in names:
                q = net_of.get((name, "Q"))
                for inst, pin in through_buffers(q) if q else []:
                    if pin == "D" and inst in names:
                        fed.add(inst)
            first_stages.update(name for name in names if name not in fed)

    scan_flops = {name for name, component in layout["components"].items() if component["master"] in scan_masters}
    core_chains = int(settings["core_chains"])
    axi_chain = int(settings["axi_chain"])
    seen = set()
    lengths = {}
    impure = 0
    broken = []
    ends_on_first_stage = []
    for index in range(core_chains + 1):
        wanted_clock = "s_axi_aclk" if index == axi_chain else "clk"
        net = port_net.get(f"scan_in[{index}]")
        length = 0
        last = None
        while net:
            loads = [(inst, pin) for inst, pin in through_buffers(net) if inst == "PIN" or pin == "SCD"]
            scan_loads = [(inst, pin) for inst, pin in loads if inst != "PIN"]
            if any(inst == "PIN" and pin == f"scan_out[{index}]" for inst, pin in loads) and not scan_loads:
                break
            if len(scan_loads) != 1:
                broken.append(f"chain {index} after {length} registers")
                net = None
                break
            inst = scan_loads[0][0]
            if inst in seen:
                broken.append(f"chain {index} loops at {plain(inst)}")
                net = None
                break
            seen.add(inst)
            length += 1
            last = inst
            if clock_root(net_of.get((inst, "CLK"))) != wanted_clock:
                impure += 1
            net = net_of.get((inst, "Q"))
        if net is None and not broken:
            broken.append(f"chain {index} has no path from scan_in[{index}]")
        if last in first_stages:
            ends_on_first_stage.append(plain(last))
        lengths[index] = length
    print("info chain lengths: " + ", ".join(f"{index}:{length}" for index, length in lengths.items()))
    checks.report(not broken and len(lengths) == core_chains + 1, "scan chains from scan_in to scan_out",
                  f"{len(lengths)} traced" + (f", broken: {'; '.join(broken[:4])}" if broken else ""))
    checks.report(len(seen) == len(scan_flops), "scan registers on a chain", f"{len(seen)} of {len(scan_flops)}")
    checks.report(impure == 0, "registers on a chain of another clock", str(impure))
    checks.report(not ends_on_first_stage, "chains ending on a synchronizer's first stage",
                  ", ".join(ends_on_first_stage) or "none")
    core_lengths = [lengths[index] for index in range(core_chains) if index in lengths]
    if core_lengths and max(core_lengths):
        spread = (max(core_lengths) - min(core_lengths)) / max(core_lengths)
        checks.report(spread <= CHAIN_SPREAD, "balance of the clk chains",
                      f"{min(core_lengths)} to {max(core_lengths)} registers ({100 * spread:.1f}%)")
    plain_left = sum(1 for component in layout["components"].values() if component["master"] in twins)
    checks.report(plain_left == 0, "flip-flops without scan", str(plain_left))

    print(f"check_floorplan: {checks.missed} missed")
    sys.exit(1 if checks.missed else 0)


if __name__ == "__main__":
    main()
