#!/usr/bin/env python3
"""Runs a command and records its wall time and the peak memory of its whole process tree.

The resident memory of the command and every process below it is summed every two seconds, from /proc, so
tools that run side by side inside one run count together.
"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        try:
            with open(f"/proc/{pid}/statm") as handle:
                total += int(handle.read().split()[1]) * PAGE
        except OSError:
            pass
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--record", type=Path, required=True, help="file that gets the figures")
    parser.add_argument("--label", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("measure_run: no command given")

    start = time.monotonic()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss(process.pid))
        time.sleep(2.0)
    wall = time.monotonic() - start
    line = (f"{args.label} exit {process.returncode} wall {wall:.0f} s ({wall / 60:.1f} min) "
            f"peak memory {peak / 2**30:.1f} GiB")
    args.record.parent.mkdir(parents=True, exist_ok=True)
    args.record.write_text(line + "\n")
    print(f"measure_run: {line}")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
