#!/usr/bin/env python3
"""Margin schedule: each stage's slack, less its margin, may be no better than the routed block's.

Setup is judged at every corner against the setup margin of each stage, hold against the hold margin that every
repair keeps. The reference is the flow's own extracted slack of the routed block and, where a sign-off report of
the same layout is given, sign-off's slack in the functional mode too.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

STAGES = [
    ("placement", "8_place_report", "setup_margin_place"),
    ("clock tree", "10_cts", "setup_margin_cts"),
    ("global route", "11_global_route", "setup_margin_global_route"),
]
HOLD_STAGES = [
    ("clock tree", "10_cts"),
    ("global route", "11_global_route"),
]
FINAL = ("extracted", "12_detail_route")
ECO_GLOBAL_ROUTE = "eco_4_global_route"
ECO_FINAL = "eco_5_detail_route"


def fail(message):
    print(f"margin_schedule: FAIL {message}")
    sys.exit(1)


def read_slack(path, check):
    """{corner: worst slack} of one check in a stage's slack report."""
    if not path.is_file():
        fail(f"missing {path}")
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[1] == check:
            found[words[0]] = float(words[2])
    if not found:
        fail(f"{path} has no {check} slack")
    return found


def read_signoff(path, layout):
    """{check: {corner: slack}} of the functional mode in a sign-off report of this layout."""
    if not path.is_file():
        fail(f"missing {path}")
    if not layout.is_file():
        fail(f"missing {layout}")
    report = json.loads(path.read_text())
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    judged = [value for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if digest not in judged:
        fail(f"{path} judged another layout than {layout}")
    figures = report.get("figures", {})
    found = {"setup": {}, "hold": {}}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_func_([a-z]+)_\w+_ns", name)
        if match:
            found[match.group(1)][match.group(2)] = float(value)
    if not found["setup"] or not found["hold"]:
        fail(f"{path} has no functional-mode slack figures")
    return found


def judge(label, corner, worst, margin, references, rows):
    """One row: the stage's reading less its margin against each reference."""
    verdicts = []
    for name, value in references:
        if corner not in value:
            fail(f"corner {corner} of {label} has no {name} slack")
        optimistic = worst - margin > value[corner]
        verdicts.append((name, value[corner], optimistic))
    rows.append((label, corner, worst, margin, verdicts))
    return sum(optimistic for _, _, optimistic in verdicts)


def print_rows(title, rows):
    names = [name for name, _, _ in rows[0][4]]
    header = f"{'stage':14} {'corner':7} {'slack':>8} {'margin':>8} {'less':>8}"
    for name in names:
        header += f" {name:>10} {'seen':>7}"
    print(title)
    print(header + "  verdict")
    for label, corner, worst, margin, verdicts in rows:
        line = f"{label:14} {corner:7} {worst:8.3f} {margin:8.3f} {worst - margin:8.3f}"
        for _, value, _ in verdicts:
            line += f" {value:10.3f} {worst - value:7.3f}"
        bad = any(optimistic for _, _, optimistic in verdicts)
        print(line + ("  MORE OPTIMISTIC after its margin" if bad else "  ok"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--settings", type=Path, action="append",
                        help="a settings file (default flow/settings.tcl); a later one's values replace an earlier "
                             "one's, as a derivative's own settings do")
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--signoff", type=Path, help="report.json of a sign-off run of the same layout")
    parser.add_argument("--eco", type=Path, help="an ECO's folder, whose global route and routed block take the "
                        "place of the flow's; placement and the clock tree stay the flow's")
    parser.add_argument("--eco-global-route", default=ECO_GLOBAL_ROUTE, help="the ECO's global-route stage")
    parser.add_argument("--eco-final", default=ECO_FINAL, help="the ECO's routed stage")
    args = parser.parse_args()

    # (label, folder, stage) of each reading
    stages = [(label, args.flow, stage, key) for label, stage, key in STAGES]
    hold_stages = [(label, args.flow, stage) for label, stage in HOLD_STAGES]
    final = (FINAL[0], args.flow, FINAL[1])
    if args.eco:
        stages[-1] = (stages[-1][0], args.eco, args.eco_global_route, stages[-1][3])
        hold_stages[-1] = (hold_stages[-1][0], args.eco, args.eco_global_route)
        final = (FINAL[0], args.eco, args.eco_final)

    settings = {}
    for path in args.settings or [Path("flow/settings.tcl")]:
        settings.update(re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", path.read_text(), re.M))
    for key in [key for _, _, key in STAGES] + ["hold_margin"]:
        if key not in settings:
            fail(f"{' and '.join(str(path) for path in args.settings or ['flow/settings.tcl'])} set no {key}")
    final_report = final[1] / f"{final[2]}_slack.txt"
    references = {
        "setup": [(final[0], read_slack(final_report, "setup"))],
        "hold": [(final[0], read_slack(final_report, "hold"))],
    }
    if args.signoff:
        signoff = read_signoff(args.signoff, final[1] / "final.def")
        references["setup"].append(("sign-off", signoff["setup"]))
        references["hold"].append(("sign-off", signoff["hold"]))

    violations = 0
    setup_rows = []
    for label, folder, stage, key in stages:
        for corner, worst in read_slack(folder / f"{stage}_slack.txt", "setup").items():
            violations += judge(label, corner, worst, float(settings[key]), references["setup"], setup_rows)
    hold_rows = []
    hold_margin = float(settings["hold_margin"])
    for label, folder, stage in hold_stages:
        for corner, worst in read_slack(folder / f"{stage}_slack.txt", "hold").items():
            violations += judge(label, corner, worst, hold_margin, references["hold"], hold_rows)
    if args.signoff:
        for corner, worst in references["hold"][0][1].items():
            violations += judge(final[0], corner, worst, hold_margin, references["hold"][1:], hold_rows)

    print_rows("setup (ns)", setup_rows)
    print_rows("hold (ns)", hold_rows)
    if violations:
        print(f"margin_schedule: FAIL {violations} readings are more optimistic than the routed block after their margin")
        sys.exit(1)
    print("margin_schedule: pass")


if __name__ == "__main__":
    main()
