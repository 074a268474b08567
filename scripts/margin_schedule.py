#!/usr/bin/env python3
"""Margin schedule: each stage's setup slack, less its margin, may be no better than the extracted slack."""

import argparse
import re
import sys
from pathlib import Path

STAGES = [
    ("placement", "8_place_report", "setup_margin_place"),
    ("clock tree", "10_cts", "setup_margin_cts"),
    ("global route", "11_global_route", "setup_margin_global_route"),
]
FINAL = ("extracted", "12_detail_route")


def read_slack(path):
    """{corner: worst setup slack} of a stage's slack report."""
    if not path.is_file():
        sys.exit(f"margin_schedule: FAIL missing {path}")
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[1] == "setup":
            found[words[0]] = float(words[2])
    if not found:
        sys.exit(f"margin_schedule: FAIL {path} has no setup slack")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", type=Path, default=Path("flow/settings.tcl"))
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    args = parser.parse_args()

    settings = dict(re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", args.settings.read_text(), re.M))
    final = read_slack(args.flow / f"{FINAL[1]}_slack.txt")
    violations = 0
    print(f"{'stage':14} {'corner':7} {'WNS':>8} {'margin':>8} {'seen':>8} {'WNS-margin':>11} {'final':>8}  verdict")
    for label, stage, key in STAGES:
        if key not in settings:
            sys.exit(f"margin_schedule: FAIL {args.settings} sets no {key}")
        margin = float(settings[key])
        slack = read_slack(args.flow / f"{stage}_slack.txt")
        for corner, worst in slack.items():
            if corner not in final:
                sys.exit(f"margin_schedule: FAIL corner {corner} of {stage} is not in the extracted report")
            optimistic = worst - margin > final[corner]
            violations += optimistic
            print(f"{label:14} {corner:7} {worst:8.3f} {margin:8.3f} {worst - final[corner]:8.3f} "
                  f"{worst - margin:11.3f} {final[corner]:8.3f}  {'MORE OPTIMISTIC than extracted' if optimistic else 'ok'}")
    for corner, worst in final.items():
        print(f"{FINAL[0]:14} {corner:7} {worst:8.3f}")
    if violations:
        print(f"margin_schedule: FAIL {violations} stage readings are more optimistic than extraction after their margin")
        sys.exit(1)
    print("margin_schedule: pass")


if __name__ == "__main__":
    main()
