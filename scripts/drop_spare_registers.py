#!/usr/bin/env python3
"""Copies a flat netlist without the spare groups' flip-flops, for a proof in functional mode.

A spare flip-flop that is still as the spare stage left it reaches nothing but the scan data pins of other
flip-flops or a scan output, through the buffers and delay cells that repair put on the chain, so with scan_en held at 0 it cannot change any compared point. Its Q net is held
at 0 in the copy. A spare flip-flop whose Q reaches anything else has been taken into use and stays.
"""

import argparse
import re
import sys

SPARE = re.compile(r"spare_g\d{3}_sdfrbp_1")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_name(text):
    return text.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        sys.exit(f"drop_spare_registers: no module in {args.netlist}")

    loads = {}
    spares = {}
    outputs = {}
    for match in INSTANCE.finditer(text, body.start(1), body.end(1)):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        if SPARE.fullmatch(name):
            if master != "sg13g2_sdfrbp_1":
                sys.exit(f"drop_spare_registers: {name} is a {master}")
            spares[name] = (match.span(), connections)
        if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", master) and "X" in connections:
            outputs[name] = connections["X"]
        for pin, net in connections.items():
            if pin not in ("Q", "Q_N", "X", "Y", "L_HI", "L_LO"):
                loads.setdefault(net, []).append((name, pin))
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        loads.setdefault(match.group(2), []).append(("assign", match.group(1)))

    dropped, kept = [], []
    for name, (span, connections) in spares.items():
        reached = []
        nets = [connections[pin] for pin in ("Q", "Q_N") if connections.get(pin)]
        while nets:
            for load in loads.get(nets.pop(), []):
                if load[0] in outputs and load[1] == "A":
                    nets.append(outputs[load[0]])
                elif load[1] != "SCD" or load[0] == name:
                    reached.append(load)
        if reached:
            kept.append((name, reached[:3]))
        else:
            dropped.append((span, connections))

    pieces, position = [], 0
    held = []
    for span, connections in sorted(dropped):
        pieces.append(text[position:span[0]])
        position = span[1]
        for pin in ("Q", "Q_N"):
            if connections.get(pin):
                held.append(connections[pin])
    pieces.append(text[position:])
    copy = "".join(pieces)
    ending = copy.rfind("endmodule")
    copy = copy[:ending] + "".join(f"  assign {net} = 1'b0;\n" for net in held) + copy[ending:]

    with open(args.output, "w") as handle:
        handle.write(copy)
    for name, reached in kept:
        print(f"drop_spare_registers: {name} is in use (reaches {reached}) and stays")
    print(f"drop_spare_registers: {len(dropped)} spare flip-flops taken out, {len(kept)} in use kept")


if __name__ == "__main__":
    main()
