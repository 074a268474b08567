#!/usr/bin/env python3
"""Spare-cell groups of a final layout, the state of each spare, and the distance from every site to a group."""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

ROLES = {
    "inv_2": "sg13g2_inv_2",
    "inv_4": "sg13g2_inv_4",
    "nand2_2": "sg13g2_nand2_2",
    "nor2_2": "sg13g2_nor2_2",
    "and2_2": "sg13g2_and2_2",
    "or2_2": "sg13g2_or2_2",
    "a21oi_2": "sg13g2_a21oi_2",
    "o21ai_1": "sg13g2_o21ai_1",
    "xnor2_1_a": "sg13g2_xnor2_1",
    "xnor2_1_b": "sg13g2_xnor2_1",
    "mux2_2": "sg13g2_mux2_2",
    "buf_4": "sg13g2_buf_4",
    "dlygate4sd3_1": "sg13g2_dlygate4sd3_1",
    "sdfrbp_1": "sg13g2_sdfrbp_1",
}
FLOP_ROLE = "sdfrbp_1"
TIES = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
TIE_FANOUT = 8
SPARE_NAME = re.compile(r"spare_g(\d{3})_(\w+)$")
TIE_ROLE = re.compile(r"(tielo|tiehi)_\d+$")

# Repair may put buffers, delay cells and inverter pairs on a scan path, so the spare flip-flop's Q is followed
# through them to the next scan data pin.
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PASS_CELL = re.compile(r"sg13g2_(buf_|dlygate|inv_)")
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?$")
PASS_DEPTH = 8

PLACEMENT = ("PLACED", "FIXED", "COVER")
SECTIONS = ("COMPONENTS", "NETS")
ROUTE_START = ("+", "N", "(")


class DefError(Exception):
    pass


def read_lef(path):
    """Macro sizes, signal pin directions and site sizes of a cell LEF, in um."""
    sizes, pins, sites = {}, {}, {}
    macro = pin = site = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and len(words) == 2:
            macro, pin = words[1], None
            pins[macro] = {}
        elif key == "SITE" and macro is None and len(words) == 2:
            site = words[1]
        elif key == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
            if site:
                sites[site] = size
            elif macro and not pin:
                sizes[macro] = size
        elif key == "PIN" and macro:
            pin = words[1]
            pins[macro][pin] = None
        elif key == "DIRECTION" and pin:
            pins[macro][pin] = words[1]
        elif key == "USE" and pin and words[1] in ("POWER", "GROUND"):
            del pins[macro][pin]
            pin = None
        elif key == "END" and len(words) == 2:
            if words[1] == site:
                site = None
            elif words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = pin = None
    return sizes, pins, sites


def kit_cell_lef(kit):
    match = re.search(r"set kit\(cell_lef\) (\S+)", Path(kit).read_text())
    if not match:
        raise DefError(f"{kit} names no cell LEF")
    return match.group(1)


class Layout:
    """The parts of a DEF that the listing needs, read line by line."""

    def __init__(self, path, pin_directions):
        self.path = path
        self.units = None
        self.rows = []
        self.masters = {}
        self.places = {}
        self.nets = {}
        self.pin_nets = defaultdict(dict)
        self.pin_directions = pin_directions
        self.read()

    def fail(self, number, text):
        raise DefError(f"{self.path}:{number}: {text}")

    def read(self):
        section = None
        declared = {}
        statement = []
        start = 0
        skip_route = False
        with open(self.path) as lines:
            for number, line in enumerate(lines, 1):
                if skip_route:
                    if line.lstrip()[:1] not in ROUTE_START:
                        self.fail(number, f"unexpected line in a net's routes: {line.strip()[:80]}")
                    if line.rstrip().endswith(";"):
                        skip_route = False
                    continue
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in SECTIONS:
                        section = words[0]
                        declared[section] = int(words[1])
                        self.counted = 0
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        self.read_row(words, number)
                    continue
                if words[0] == "END" and not statement:
                    if words[1] != section:
                        self.fail(number, f"END {words[1]} inside {section}")
                    if self.counted != declared[section]:
                        self.fail(number, f"{section} declares {declared[section]} entries, {self.counted} found")
                    section = None
                    continue
                if not statement:
                    if words[0] != "-":
                        self.fail(number, f"unexpected line in {section}: {line.strip()[:80]}")
                    start = number
                if section == "COMPONENTS":
                    statement.extend(words)
                    if words[-1] == ";":
                        self.read_component(statement, start)
                        statement = []
                    continue

                # net: connections come first, routes after the first "+"
                for index, word in enumerate(words):
                    if word == "+" or word == ";":
                        statement.extend(words[:index])
                        self.read_net(statement, start)
                        statement = []
                        skip_route = word == "+" and words[-1] != ";"
                        break
                else:
                    statement.extend(words)
        if section or statement:
            raise DefError(f"{self.path}: ends inside {section}")
        missing = [name for name in SECTIONS if name not in declared]
        if missing or self.units is None or not self.rows:
            raise DefError(f"{self.path}: no {', '.join(missing + ['UNITS'] * (self.units is None) + ['ROW'] * (not self.rows))}")

    def read_row(self, words, number):
        try:
            name, site, x, y, orient = words[1], words[2], int(words[3]), int(words[4]), words[5]
            if len(words) == 7 and words[6] == ";":
                columns, lines, step_x, step_y = 1, 1, 0, 0
            elif words[6] == "DO" and words[8] == "BY" and words[10] == "STEP" and words[13] == ";":
                columns, lines = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
            else:
                raise ValueError
        except (ValueError, IndexError):
            self.fail(number, "unreadable ROW")
        self.rows.append((name, site, x, y, orient, columns, lines, step_x, step_y))

    def read_component(self, words, number):
        if len(words) < 4 or words[0] != "-":
            self.fail(number, "unreadable component")
        name, master = words[1], words[2]
        self.masters[name] = master
        self.counted += 1
        if not name.startswith("spare_g"):
            return
        for index, word in enumerate(words):
            if word in PLACEMENT:
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    self.places[name] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (ValueError, IndexError):
                    self.fail(number, f"unreadable placement of {name}")
                return
        self.places[name] = None

    def read_net(self, words, number):
        if len(words) < 2:
            self.fail(number, "unreadable net")
        name = words[1]
        connections = words[2:]
        if len(connections) % 4 or any(word != "(" for word in connections[0::4]) \
                or any(word != ")" for word in connections[3::4]):
            self.fail(number, f"unreadable connections of net {name}")
        self.counted += 1
        pairs = list(zip(connections[1::4], connections[2::4]))
        keep = False
        for instance, pin in pairs:
            if instance == "PIN":
                keep = keep or bool(SCAN_OUT.match(pin))
                continue
            master = self.masters.get(instance)
            if master is None:
                self.fail(number, f"net {name} connects {instance}, which is no component")
            if instance.startswith("spare_g") or PASS_CELL.match(master):
                keep = True
                self.pin_nets[instance][pin] = name
        if keep:
            self.nets[name] = pairs


class Listing:
    def __init__(self, layout, sizes, pins, sites, expect, max_distance):
        self.layout = layout
        self.sizes = sizes
        self.pins = pins
        self.sites = sites
        self.expect = expect
        self.max_distance = max_distance
        self.failures = []
        self.groups = defaultdict(lambda: {"spares": {}, "ties": {}})
        self.rows = []
        self.used = []
        self.tie_loads = 0
        self.sort_cells()
        for index in sorted(self.groups):
            self.check_group(index)
        self.measure()

    def um(self, value):
        return value / self.layout.units

    def sort_cells(self):
        for name, place in self.layout.places.items():
            match = SPARE_NAME.match(name)
            master = self.layout.masters[name]
            if not match:
                self.failures.append(f"{name} does not follow the spare naming")
                continue
            if place is None:
                self.failures.append(f"{name} is not placed")
                continue
            index, role = match.groups()
            tie = TIE_ROLE.match(role)
            if role in ROLES:
                expected = ROLES[role]
                self.groups[index]["spares"][role] = name
            elif tie:
                expected = TIES[tie.group(1)][0]
                self.groups[index]["ties"][name] = tie.group(1)
            else:
                self.failures.append(f"{name} has no known spare role")
                continue
            if master != expected:
                self.failures.append(f"{name} is a {master}, {expected} expected")
        if not self.groups:
            self.failures.append("no spare group in the layout")

    def loads(self, net, instance, pin):
        return [pair for pair in self.layout.nets.get(net, []) if pair != (instance, pin)]

    def pins_text(self, instance):
        master = self.layout.masters[instance]
        nets = self.layout.pin_nets.get(instance, {})
        return " ".join(f"{pin}={nets.get(pin, '-')}" for pin in sorted(self.pins.get(master, {})))

    def scan_stops(self, net, depth=0):
        """Splits the loads of a net into scan data stops and other loads, through pass cells."""
        stops, others = [], []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                (stops if SCAN_OUT.match(pin) else others).append(f"port {pin}")
                continue
            master = self.layout.masters[instance]
            direction = self.pins.get(master, {}).get(pin)
            if direction == "OUTPUT":
                continue
            if SCAN_FLOP.match(master) and pin == "SCD":
                stops.append(f"{instance} SCD")
            elif PASS_CELL.match(master) and not instance.startswith("spare_g") and depth < PASS_DEPTH:
                outputs = [out for out, direction in self.pins[master].items() if direction == "OUTPUT"]
                out_net = self.layout.pin_nets.get(instance, {}).get(outputs[0])
                if out_net is None:
                    others.append(f"{instance} {pin}")
                else:
                    more_stops, more_others = self.scan_stops(out_net, depth + 1)
                    stops += more_stops
                    others += more_others
            else:
                others.append(f"{instance} {pin}")
        return stops, others

    def check_group(self, index):
        group = self.groups[index]
        tie_nets = {}
        boxes = []
        for name, kind in sorted(group["ties"].items()):
            pin = TIES[kind][1]
            net = self.layout.pin_nets.get(name, {}).get(pin)
            loads = self.loads(net, name, pin) if net else []
            if net:
                tie_nets[net] = kind
            self.tie_loads += len(loads)
            foreign = [f"{instance} {load_pin}" for instance, load_pin in loads
                       if not instance.startswith(f"spare_g{index}_")]
            if len(loads) > TIE_FANOUT:
                self.failures.append(f"{name} drives {len(loads)} pins, more than {TIE_FANOUT}")
            if foreign and self.expect == "tied":
                self.failures.append(f"{name} drives {', '.join(foreign[:3])}, outside its group's spares")
            boxes.append(self.box(name))
            note = f"loads={len(loads)}" + (f" outside group: {' '.join(foreign)}" if foreign else "")
            self.rows.append((index, name, TIES[kind][0], "tie", *self.place_um(name), f"{pin}={net or '-'}", note))

        missing = [role for role in ROLES if role not in group["spares"]]
        kinds = set(group["ties"].values())
        missing += [kind for kind in TIES if kind not in kinds]
        if missing:
            self.failures.append(f"group {index} lacks {', '.join(missing)}")

        group["tied"] = group["used"] = 0
        for role, name in sorted(group["spares"].items()):
            boxes.append(self.box(name))
            if role == FLOP_ROLE:
                reasons, note = self.flop_state(name, index, tie_nets)
            else:
                reasons, note = self.logic_state(name, tie_nets), ""
            state = "used" if reasons else "tied"
            group[state] += 1
            if reasons:
                self.used.append((name, reasons))
                note = "; ".join(reasons) + (f"; {note}" if note else "")
            self.rows.append((index, name, ROLES[role], state, *self.place_um(name), self.pins_text(name), note))

        boxes = np.array(boxes)
        group["centre"] = ((boxes[:, 0].min() + boxes[:, 2].max()) / 2, (boxes[:, 1].min() + boxes[:, 3].max()) / 2)
        group["cells"] = Counter(self.layout.masters[name] for name in list(group["spares"].values()) + list(group["ties"]))

    def logic_state(self, name, tie_nets):
        master = self.layout.masters[name]
        nets = self.layout.pin_nets.get(name, {})
        reasons = []
        for pin, direction in sorted(self.pins[master].items()):
            net = nets.get(pin)
            if direction == "INPUT":
                if net is None:
                    reasons.append(f"{pin} open")
                elif net not in tie_nets:
                    reasons.append(f"{pin} on {net}")
            elif net and self.loads(net, name, pin):
                reasons.append(f"{pin} drives {len(self.loads(net, name, pin))} pins")
        return reasons

    def flop_state(self, name, index, tie_nets):
        nets = self.layout.pin_nets.get(name, {})
        reasons = []
        for pin, kind in (("D", "tielo"), ("RESET_B", "tiehi")):
            net = nets.get(pin)
            if tie_nets.get(net) != kind:
                reasons.append(f"{pin} on {net or 'nothing'}, not the group's {kind}")
        if nets.get("Q_N") and self.loads(nets["Q_N"], name, "Q_N"):
            reasons.append(f"Q_N drives {len(self.loads(nets['Q_N'], name, 'Q_N'))} pins")
        stops, others = self.scan_stops(nets["Q"]) if nets.get("Q") else ([], [])
        if others:
            reasons.append(f"Q drives {', '.join(others[:3])}")

        # The base connects clock, scan enable and chain whatever the state.
        unconnected = [pin for pin in ("CLK", "SCE", "SCD") if not nets.get(pin)]
        if unconnected:
            self.failures.append(f"{name} has no net on {', '.join(unconnected)}")
        if not stops:
            self.failures.append(f"{name} is on no scan chain (Q reaches no scan data pin)")
        return reasons, f"clock={nets.get('CLK', '-')} scan_next={','.join(stops) or '-'}"

    def box(self, name):
        x, y, orient = self.layout.places[name]
        width, height = self.sizes[self.layout.masters[name]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.um(x), self.um(y), self.um(x) + width, self.um(y) + height)

    def place_um(self, name):
        x, y, _ = self.layout.places[name]
        return f"{self.um(x):.2f}", f"{self.um(y):.2f}"

    def measure(self):
        """Manhattan distance from the centre of every site to the nearest group centre."""
        self.largest = None
        if not self.groups:
            return
        indexes = sorted(self.groups)
        centres = np.array([self.groups[index]["centre"] for index in indexes])
        loss = np.zeros(len(indexes))
        largest = -1.0
        where = None
        sites = 0
        for name, site, x, y, _, columns, lines, step_x, step_y in self.layout.rows:
            if site not in self.sites:
                self.failures.append(f"row {name} has site {site}, which the cell LEF does not define")
                continue
            width, height = self.sites[site]
            xs = self.um(x + step_x * np.arange(columns)) + width / 2
            for line in range(lines):
                y_site = self.um(y + step_y * line) + height / 2
                distance = np.abs(xs[:, None] - centres[None, :, 0]) + np.abs(y_site - centres[None, :, 1])
                sites += len(xs)
                if len(indexes) > 1:
                    two = np.partition(distance, 1, axis=1)
                    owner = distance.argmin(axis=1)
                    np.maximum.at(loss, owner, two[:, 1])
                nearest = distance.min(axis=1)
                worst = int(nearest.argmax())
                if nearest[worst] > largest:
                    largest = float(nearest[worst])
                    where = (name, float(xs[worst]), y_site, indexes[int(distance[worst].argmin())])
        self.sites_measured = sites
        self.largest = largest
        self.where = where
        self.largest_if_lost = {index: max(float(loss[position]), largest)
                                for position, index in enumerate(indexes)}
        if largest > self.max_distance:
            self.failures.append(f"largest distance {largest:.1f} um from a site to a group centre is above "
                                 f"{self.max_distance:g} um (site at {where[1]:.2f} {where[2]:.2f} in {where[0]})")

    def report(self, path):
        with open(path, "w") as table:
            table.write("group\tinstance\tmaster\tstate\tx_um\ty_um\tpins\tnote\n")
            for row in self.rows:
                table.write("\t".join(str(field) for field in row) + "\n")
            for index in sorted(self.groups):
                group = self.groups[index]
                cells = " ".join(f"{master}={count}" for master, count in sorted(group["cells"].items()))
                table.write(f"{index}\tgroup\t-\tcentre\t{group['centre'][0]:.2f}\t{group['centre'][1]:.2f}\t"
                            f"{cells}\ttied={group['tied']} used={group['used']}\n")

    def summary(self):
        print(f"spare_list: {self.layout.path}")
        contents = Counter(tuple(sorted(group["cells"].items())) for group in self.groups.values())
        common = contents.most_common(1)[0][0] if contents else ()
        if common:
            cells = ", ".join(f"{master.removeprefix('sg13g2_')} {count}" for master, count in common)
            print(f"spare_list: {contents[common]} groups hold {cells}")
        for index in sorted(self.groups):
            group = self.groups[index]
            content = tuple(sorted(group["cells"].items()))
            other = "" if content == common else " (" + ", ".join(
                f"{master.removeprefix('sg13g2_')} {count}" for master, count in content) + ")"
            print(f"spare_list: group {index} at ({group['centre'][0]:.1f}, {group['centre'][1]:.1f}) um: "
                  f"{sum(group['cells'].values())} cells{other}, {group['tied']} tied, {group['used']} used")
        for name, reasons in self.used:
            print(f"spare_list: used {name}: {'; '.join(reasons)}")
        spares = sum(len(group["spares"]) for group in self.groups.values())
        ties = sum(len(group["ties"]) for group in self.groups.values())
        tied = sum(group["tied"] for group in self.groups.values())
        print(f"spare_list: {len(self.groups)} groups, {spares} spares, {tied} tied, {len(self.used)} used, "
              f"{ties} ties driving {self.tie_loads} pins")
        if self.largest is not None:
            name, x, y, nearest = self.where
            print(f"spare_list: largest distance {self.largest:.1f} um (Manhattan, limit {self.max_distance:g}) over "
                  f"{self.sites_measured} sites, from the site centred at ({x:.2f}, {y:.2f}) um in {name} "
                  f"to group {nearest}")
            index, distance = max(self.largest_if_lost.items(), key=lambda item: item[1])
            print(f"spare_list: without group {index} it would be {distance:.1f} um")


def check(args):
    sizes, pins, sites = read_lef(kit_cell_lef(args.kit))
    layout = Layout(args.def_file, pins)
    for name in layout.places:
        if layout.masters[name] not in sizes:
            raise DefError(f"{name} is a {layout.masters[name]}, which the cell LEF does not define")
    listing = Listing(layout, sizes, pins, sites, args.expect, args.max_distance)
    if args.expect == "tied":
        listing.failures += [f"{name} is used ({'; '.join(reasons)}), every spare must be tied"
                             for name, reasons in listing.used]
    return listing


# Self-test: broken copies of a good DEF, each made by text edits in one pass

CONNECTION = r" \( {name} \S+ \)"


def broken_copies(listing, directory):
    layout = listing.layout
    directory.mkdir(parents=True, exist_ok=True)

    # a: one input of a tied logic spare moved onto a functional net
    moved = None
    for index in sorted(listing.groups):
        group = listing.groups[index]
        for role in ("nand2_2", "nor2_2", "and2_2", "or2_2"):
            name = group["spares"].get(role)
            if name and not any(used == name for used, _ in listing.used):
                moved = (name, "A", layout.pin_nets[name]["A"])
                break
        if moved:
            break
    if moved is None:
        raise DefError("self-test: no tied two-input spare to move")

    # b: the group whose loss raises the distance most, and more until it exceeds the limit
    lost = [max(listing.largest_if_lost.items(), key=lambda item: item[1])[0]]
    remaining = {index: group for index, group in listing.groups.items() if index not in lost}
    while remaining and largest_distance(listing, remaining) <= listing.max_distance:
        lost.append(farthest_group(listing, remaining))
        del remaining[lost[-1]]

    cases = {
        "moved_input": {"drop": [], "move": moved},
        "lost_group": {"drop": [f"spare_g{index}_" for index in lost], "move": None},
        "no_spare": {"drop": ["spare_g"], "move": None},
    }
    outputs = {case: open(directory / f"{case}.def", "w") for case in cases}
    patterns = {case: re.compile("|".join(CONNECTION.format(name=re.escape(prefix) + r"\S*")
                                          for prefix in spec["drop"]))
                for case, spec in cases.items() if spec["drop"]}
    dropped = {case: sum(1 for name in layout.places if any(name.startswith(prefix) for prefix in spec["drop"]))
               for case, spec in cases.items()}
    name, pin, tie_net = moved
    moved_text = f" ( {name} {pin} )"
    section = None
    target = current = None
    removed = False
    with open(layout.path) as source:
        for line in source:
            stripped = line.lstrip()
            if stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                section = stripped.split()[0]
                declared = int(stripped.split()[1])
            elif stripped.startswith("END "):
                section = None
            elif section == "NETS" and stripped.startswith("- "):
                current = stripped.split()[1]
            for case, output in outputs.items():
                text = line
                spec = cases[case]
                if stripped.startswith("COMPONENTS ") and dropped[case]:
                    text = f"COMPONENTS {declared - dropped[case]} ;\n"
                elif section == "COMPONENTS" and stripped.startswith("- spare_g"):
                    if any(stripped.startswith(f"- {prefix}") for prefix in spec["drop"]):
                        if not line.rstrip().endswith(";"):
                            raise DefError("self-test: a spare component takes more than one line")
                        continue
                elif section == "NETS" and "spare_g" in line and case in patterns:
                    text = patterns[case].sub("", line)
                elif section == "NETS" and spec["move"]:
                    if current == tie_net and moved_text in line:
                        text = line.replace(moved_text, "")
                        removed = True
                    elif target is None and stripped.startswith("- ") and "spare_g" not in line \
                            and current not in layout.nets:
                        target = current
                        text = line.replace(f"- {current} ", f"- {current}{moved_text} ", 1)
                output.write(text)
    for output in outputs.values():
        output.close()
    if target is None or not removed:
        raise DefError(f"self-test: {name} {pin} not found on {tie_net}, or no functional net to move it onto")

    return cases, moved, target, lost


def largest_distance(listing, groups):
    if not groups:
        return float("inf")
    centres = np.array([group["centre"] for group in groups.values()])
    return max(nearest.max() for nearest in site_distances(listing, centres))


def farthest_group(listing, groups):
    """The group nearest the worst site of the remaining set, whose loss makes that site worse."""
    indexes = list(groups)
    centres = np.array([groups[index]["centre"] for index in indexes])
    worst, owner = -1.0, indexes[0]
    for xs, y_site in listing_sites(listing):
        distance = np.abs(xs[:, None] - centres[None, :, 0]) + np.abs(y_site - centres[None, :, 1])
        nearest = distance.min(axis=1)
        position = int(nearest.argmax())
        if nearest[position] > worst:
            worst, owner = float(nearest[position]), indexes[int(distance[position].argmin())]
    return owner


def listing_sites(listing):
    for _, site, x, y, _, columns, lines, step_x, step_y in listing.layout.rows:
        width, height = listing.sites[site]
        xs = listing.um(x + step_x * np.arange(columns)) + width / 2
        for line in range(lines):
            yield xs, listing.um(y + step_y * line) + height / 2


def site_distances(listing, centres):
    for xs, y_site in listing_sites(listing):
        yield (np.abs(xs[:, None] - centres[None, :, 0]) + np.abs(y_site - centres[None, :, 1])).min(axis=1)


def self_test(listing, args):
    directory = Path(args.self_test)
    cases, moved, target, lost = broken_copies(listing, directory)
    expected = {
        "moved_input": (f"FAIL {moved[0]} is used ({moved[1]} on {target}", "tied"),
        "lost_group": ("FAIL largest distance", args.expect),
        "no_spare": ("FAIL no spare group", args.expect),
    }
    print(f"spare_list: self-test moves {moved[0]} {moved[1]} from {moved[2]} onto {target}, "
          f"drops group {', '.join(lost)}, and drops every spare")

    def run(case):
        command = [sys.executable, __file__, "--def", str(directory / f"{case}.def"), "--kit", args.kit,
                   "--expect", expected[case][1], "--max-distance", str(args.max_distance)]
        result = subprocess.run(command, capture_output=True, text=True)
        (directory / f"{case}.log").write_text(result.stdout + result.stderr)
        return case, result

    problems = []
    with ThreadPoolExecutor(max_workers=3) as pool:
        for case, result in pool.map(run, cases):
            message = expected[case][0]
            found = [line for line in (result.stdout + result.stderr).splitlines() if message in line]
            if result.returncode == 0:
                problems.append(f"self-test {case}: passed")
            elif not found:
                problems.append(f"self-test {case}: failed without '{message}'")
            else:
                print(f"spare_list: self-test {case} rejected: {found[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--max-distance", type=float, default=200.0, metavar="UM")
    parser.add_argument("--expect", choices=("tied", "any"), default="tied")
    parser.add_argument("--report", metavar="TSV")
    parser.add_argument("--self-test", metavar="DIR",
                        help="first build broken copies of the DEF here and require each to be rejected")
    args = parser.parse_args()

    try:
        listing = check(args)
        problems = self_test(listing, args) if args.self_test else []
    except (DefError, OSError) as error:
        sys.exit(f"spare_list: FAIL {error}")

    listing.summary()
    if args.report:
        listing.report(args.report)
    for failure in problems + listing.failures:
        print(f"spare_list: FAIL {failure}")
    if problems or listing.failures:
        sys.exit(1)
    print(f"spare_list: PASS ({'every spare tied' if args.expect == 'tied' else 'spares tied or used'})")


if __name__ == "__main__":
    main()
