#!/usr/bin/env python3
"""Pins of the start layout's cells that an ECO moved to another net, from the two routed DEFs."""

import argparse
import re
import sys
from collections import Counter

PIN = re.compile(r"\( (\S+) (\S+) \)")


def pin_nets(path):
    nets = {}
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
            if net and (text.startswith("- ") or text.startswith("(")):
                for instance, pin in PIN.findall(text):
                    if instance != "PIN":
                        nets[(instance, pin)] = net
    if not nets:
        sys.exit(f"eco_rewired: no net read from {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start, final = pin_nets(args.start), pin_nets(args.final)
    rewired = sorted((key, net, final.get(key)) for key, net in start.items() if final.get(key) != net)
    for (instance, pin), old, new in rewired:
        print(f"{instance}/{pin}: {old} -> {new}")
    counts = Counter(pin for (_, pin), _, _ in rewired)
    print(f"eco_rewired: {len(rewired)} pins of start cells on another net "
          f"({', '.join(f'{pin} {count}' for pin, count in counts.most_common())})")


if __name__ == "__main__":
    main()
