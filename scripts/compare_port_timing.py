#!/usr/bin/env python3
"""Port figures of a timing model against those of the flat layout, within a tolerance."""

import argparse
import math
import sys
from pathlib import Path

CHECKS = ("setup", "hold", "output_late", "output_early")


def read_figures(path):
    if not path.is_file():
        sys.exit(f"compare_port_timing: missing {path}")
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or words[1] not in CHECKS or words[2] not in ("rise", "fall"):
            sys.exit(f"compare_port_timing: {path}:{number}: unreadable line: {line}")
        try:
            figures[tuple(words[:3])] = float(words[3])
        except ValueError:
            sys.exit(f"compare_port_timing: {path}:{number}: unreadable figure: {line}")
    if not figures:
        sys.exit(f"compare_port_timing: {path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, type=Path)
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--tolerance", required=True, type=float, help="ns")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    flat = read_figures(args.flat)
    model = read_figures(args.model)
    faults = []
    for key in sorted(set(flat) ^ set(model)):
        faults.append(f"{' '.join(key)} is only in the {'flat' if key in flat else 'model'} figures")

    # Ports without a path (tied outputs, unused inputs) must have none in the model either.
    worst = {check: (0.0, None) for check in CHECKS}
    counts = {check: 0 for check in CHECKS}
    untimed = 0
    for key in sorted(set(flat) & set(model)):
        expected = flat[key]
        found = model[key]
        if math.isinf(expected) or math.isinf(found):
            if expected != found:
                faults.append(f"{' '.join(key)}: flat {expected}, model {found}")
            else:
                untimed += 1
            continue
        difference = found - expected
        counts[key[1]] += 1
        if abs(difference) > abs(worst[key[1]][0]) or worst[key[1]][1] is None:
            worst[key[1]] = (difference, key)
        if abs(difference) > args.tolerance:
            faults.append(f"{' '.join(key)}: flat {expected:.4f} ns, model {found:.4f} ns")

    print(f"compare_port_timing: {args.label} {len(flat)} figures, {untimed} without a path in both")
    print(f"{'check':<14}{'figures':>8}{'worst difference (ns)':>24}  port")
    for check in CHECKS:
        difference, key = worst[check]
        where = f"{key[0]} {key[2]}" if key else "-"
        print(f"{check:<14}{counts[check]:>8}{difference:>+24.4f}  {where}")
    for fault in faults[:20]:
        print(f"compare_port_timing: {fault}")
    if not all(counts.values()):
        faults.append("a check has no figure")
    if faults:
        sys.exit(f"compare_port_timing: {args.label} {len(faults)} figures differ by more than "
                 f"{args.tolerance * 1000:.0f} ps or are missing")
    print(f"compare_port_timing: {args.label} every figure within {args.tolerance * 1000:.0f} ps")


if __name__ == "__main__":
    main()
