#!/usr/bin/env python3
"""Copies a flat netlist with one output port turned into an internal wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"drop_output: {args.port} is no port of {args.netlist}")
    ports.remove(args.port)
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(args.port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{args.port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {args.port}")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
