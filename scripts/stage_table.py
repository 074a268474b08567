#!/usr/bin/env python3
"""Table of the layout stages: slack, utilization, global-route overflow and router DRC, as reStructuredText.

Reads the stage logs and slack reports of a flow folder. Every figure it prints comes from a line it parsed;
a missing file or line stops it with an error.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import route_rounds  # noqa: E402  the router's per-round overflow lines

STAGES = [
    ("placement", "8_place_report", "8_detail_place", "placement"),
    ("clock tree", "10_cts", "10_cts", "placement"),
    ("global route", "11_global_route", "11_global_route", "global routes"),
    ("detailed route", "12_detail_route", "11_global_route", "extracted"),
]


def fail(text):
    sys.exit(f"stage_table: FAIL {text}")


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def slack(path):
    """{(corner, check): (worst, total)} of a stage's slack report."""
    table = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 4 and words[1] in ("setup", "hold"):
            table[(words[0], words[1])] = (float(words[2]), float(words[3]))
    for key in (("slow", "setup"), ("slow", "hold"), ("fast", "hold")):
        if key not in table:
            fail(f"{path} has no {key[0]} {key[1]} row")
    return table


def utilization(path):
    """Last legal placement's utilization (%) and movable cell area (um2) in a stage log."""
    text = read(path)
    percent = re.findall(r"DPL-0009\] Utilization: ([0-9.]+)%", text)
    area = re.findall(r"DPL-0007\] Movable instances area: ([0-9.]+) um\^2", text)
    if not percent or not area:
        fail(f"{path} has no legal placement report")
    return float(percent[-1]), float(area[-1])


def overflow(path):
    """Overflow tracks of the first global route's final congestion report, and the rounds before it."""
    text = read(path)
    match = re.search(r"GRT-0096\] Final congestion report:.*?\n(Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) / +(\d+) / +(\d+))",
                      text, re.S)
    if not match:
        fail(f"{path} has no final congestion report")
    try:
        rounds = route_rounds.rounds(text)
    except ValueError as error:
        fail(str(error))
    if not rounds:
        fail(f"{path} reports no global-route round")
    return int(match.group(4)), rounds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--title", default="Layout stages")
    parser.add_argument("--source", required=True, help="what the table was made from, such as a commit")
    args = parser.parse_args()

    total_overflow, rounds = overflow(args.flow / "11_global_route.log")
    drc_text = read(args.flow / "12_detail_route_drc.rpt")
    drc = drc_text.count("violation type")
    if drc == 0 and drc_text.strip():
        fail("the router's DRC report is not empty but names no violation type")
    route_log = read(args.flow / "12_detail_route.log")
    if not re.search(r"detail_route: (\d+) router DRC violations", route_log):
        fail("the detailed route log has no DRC count")

    lines = [args.title, "=" * len(args.title), "",
             f"Made by scripts/stage_table.py from the flow's stage logs and slack reports; {args.source}.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    header = ["Stage", "Parasitics", "Setup WNS slow (ns)", "Setup TNS slow (ns)", "Hold WNS slow (ns)",
              "Hold WNS fast (ns)", "Utilization", "Cell area (um2)", "GR overflow", "Router DRC"]
    rows = [header]
    for label, report, log, parasitics in STAGES:
        table = slack(args.flow / f"{report}_slack.txt")
        percent, area = utilization(args.flow / f"{log}.log")
        rows.append([
            label, parasitics,
            f"{table[('slow', 'setup')][0]:+.3f}", f"{table[('slow', 'setup')][1]:+.3f}",
            f"{table[('slow', 'hold')][0]:+.3f}", f"{table[('fast', 'hold')][0]:+.3f}",
            f"{percent:.1f}%", f"{area:,.0f}",
            f"{total_overflow}" if report == "11_global_route" else "",
            f"{drc}" if report == "12_detail_route" else "",
        ])
    for row in rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    lines += ["",
              f"Global route: overflow of {rounds[0]} tracks after the first routes, then "
              f"{', '.join(str(tracks) for tracks in rounds[1:]) or 'no further rounds'} by round of rerouting, "
              f"and {total_overflow} in the final "
              "congestion report; the router stops with an error on overflow left at the end.",
              "Placement slack is read with ideal clocks before the tree's useful skew and repair."]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
