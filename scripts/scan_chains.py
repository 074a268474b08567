#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_CELL = re.compile(r"sg13g2_sdf")
# Repair puts buffers, inverter pairs and hold delay cells on scan paths, so a path is followed through them
# and its inversions are counted.
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER_CELL = re.compile(r"sg13g2_inv_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), from the statements of the netlist."""
    with open(path) as netlist:
        text = netlist.read()
    instances = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        instances.append((cell, net_name(name), pins))
    return instances


def trace(instances):
    scan_loads = defaultdict(list)
    pass_loads = defaultdict(list)
    scan_cells = set()
    for cell, name, pins in instances:
        if SCAN_CELL.match(cell):
            scan_cells.add(name)
            if "SCD" in pins:
                scan_loads[pins["SCD"]].append((name, pins.get("Q")))
        elif BUFFER_CELL.match(cell) and "A" in pins and "X" in pins:
            pass_loads[pins["A"]].append((pins["X"], 0))
        elif INVERTER_CELL.match(cell) and "A" in pins and "Y" in pins:
            pass_loads[pins["A"]].append((pins["Y"], 1))

    def next_stops(net):
        """Scan flip-flops and ports reached from a net through buffers and inverters, with their inversion."""
        stops, nets = [], [(net, 0)]
        while nets:
            current, parity = nets.pop()
            stops.extend((name, q_net, parity) for name, q_net in scan_loads.get(current, []))
            if re.fullmatch(r"scan_out\[\d+\]", current):
                stops.append((current, None, parity))
            nets.extend((load, parity ^ flip) for load, flip in pass_loads.get(current, []))
        return stops

    chains, inversions, problems = [], [], []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        seen = set()
        inverted = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                found = ", ".join(stop for stop, _, _ in stops) or "nothing"
                problems.append(f"chain {index}: after {where} the path reaches {found}")
                break
            stop, q_net, parity = stops[0]
            inverted ^= parity
            if q_net is None:
                if stop != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends on {stop}")
                break
            if stop in seen:
                problems.append(f"chain {index}: loops at {stop}")
                break
            flops.append(stop)
            seen.add(stop)
            net = q_net
        chains.append(flops)
        inversions.append(inverted)

    chained = set()
    for flops in chains:
        chained.update(flops)
    missing = scan_cells - chained
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are on no chain, such as {sorted(missing)[0]}")
    return chains, inversions, len(scan_cells), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", help="chain report of the stitcher, whose lengths must match")
    parser.add_argument("--plusargs", help="file for the lengths as simulator plusargs")
    args = parser.parse_args()

    chains, inversions, total, problems = trace(read_netlist(args.netlist))
    for index, flops in enumerate(chains):
        print(f"chain {index}: {len(flops)} scan flip-flops{', inverting' if inversions[index] else ''}")
    print(f"chains hold {sum(len(flops) for flops in chains)} of {total} scan flip-flops")

    if args.report:
        with open(args.report) as report:
            rows = [line.split() for line in report if line[:1].isdigit()]
        for row in rows:
            index, length = int(row[0]), int(row[2])
            if index >= len(chains) or len(chains[index]) != length:
                problems.append(f"chain {index}: the stitcher reported {length} scan flip-flops")
        if len(rows) != CHAINS:
            problems.append(f"the stitcher reported {len(rows)} chains")

    for problem in problems:
        print(f"error: {problem}")
    if problems or total == 0:
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            for index, flops in enumerate(chains):
                plusargs.write(f"+length{index}={len(flops)} +inverted{index}={inversions[index]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
