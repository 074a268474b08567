#!/usr/bin/env python3
"""Holds the routed flow's slack and router DRC count to signoff/pending."""

import argparse
import pathlib
import sys


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, prefix):
    return any(key.startswith(prefix) for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", required=True, help="the detailed route's slack table")
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", default="lonato_rvr", help="the sign-off configuration's name in pending keys")
    args = parser.parse_args()

    keys = pending_keys(args.pending) if pathlib.Path(args.pending).exists() else []
    misses = []
    rows = 0

    # slack per corner and check
    for line in pathlib.Path(args.slack).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "corner":
            continue
        if len(fields) != 4:
            sys.exit(f"check_flow_results: unparsed slack line: {line!r}")
        corner, check, worst, total = fields[0], fields[1], float(fields[2]), float(fields[3])
        rows += 1
        print(f"{corner:5} {check:6} worst {worst:+.3f} ns total {total:+.3f} ns")
        if worst < 0 and not listed(keys, f"{args.name}:slack"):
            misses.append(f"{check} slack {worst:+.3f} ns at the {corner} corner")
    if rows == 0:
        sys.exit("check_flow_results: no slack rows read")

    # router DRC markers, one report entry per violation
    text = pathlib.Path(args.drc).read_text()
    markers = text.count("violation type")
    print(f"router DRC markers {markers}")
    if markers and not listed(keys, f"{args.name}:routing"):
        misses.append(f"{markers} router DRC markers")

    for miss in misses:
        print(f"MISS {miss} (not in {args.pending})")
    print(f"{rows + 1 - len(misses)} passed, {len(misses)} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
