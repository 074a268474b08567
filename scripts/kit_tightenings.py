#!/usr/bin/env python3
"""The kit set-up's tightenings as seen in a routed DEF.

- delay cells stand only where hold repair put them (named hold*, or port and repair buffers it resized), or as
  the spare groups' own (spare_gNNN_dlygate4sd3_1);
- every clock net is driven by a clock buffer, a clock inverter, a clock gate, an SRAM tap buffer or a port;
- nothing is drawn on TopMetal2, signal or supply;
- the tightened Liberty files carry no transition limit above 1.2 ns.
"""

import argparse
import re
import sys
from pathlib import Path

TCL_LIST = r"set kit\({name}\) \{{([^}}]*)\}}"


def kit_list(kit, name):
    match = re.search(TCL_LIST.format(name=re.escape(name)), kit)
    if not match:
        sys.exit(f"kit_tightenings: FAIL kit set-up has no {name}")
    return match.group(1).split()


def read_def(path):
    """Instance masters, clock nets with their driving instances, and TopMetal2 shapes."""
    masters = {}
    clock_drivers = {}
    topmetal2 = 0
    section = None
    net = None
    statement = []
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if " TopMetal2 " in f" {stripped} ":
                topmetal2 += 1
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                fields = text.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[fields[1]] = fields[2]
            elif section == "NETS" and "+ USE CLOCK" in text:
                net = text.split()[1]
                clock_drivers[net] = re.findall(r"\( (\S+) (\S+) \)", text)
    if not masters:
        sys.exit(f"kit_tightenings: FAIL {path} has no components")
    return masters, clock_drivers, topmetal2


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--kit", type=Path, default=Path("build/kit/kit.tcl"))
    args = parser.parse_args()
    for path in (args.def_file, args.kit):
        if not path.is_file():
            sys.exit(f"kit_tightenings: FAIL missing {path}")
    kit = args.kit.read_text()
    failures = 0

    masters, clock_nets, topmetal2 = read_def(args.def_file)

    # delay cells
    delay_patterns = [re.compile(pattern.replace("*", ".*") + "$") for pattern in kit_list(kit, "hold_cells")]
    delay = [name for name, master in masters.items() if any(p.match(master) for p in delay_patterns)]
    prefixes = {}
    for name in delay:
        prefix = "spare" if re.fullmatch(r"spare_g\d{3}_dlygate4sd3_1", name) else re.sub(r"\d+$", "", name.split(".")[-1])
        prefixes[prefix] = prefixes.get(prefix, 0) + 1
    print(f"delay cells: {len(delay)}, by name: " + ", ".join(f"{p}* {n}" for p, n in sorted(prefixes.items())))
    stray = {p: n for p, n in prefixes.items() if p not in ("hold", "input", "rebuffer", "spare")}
    if stray:
        print(f"kit_tightenings: FAIL delay cells not placed or resized by hold repair: {stray}")
        failures += 1

    # clock nets
    allowed = set(kit_list(kit, "clock_buffers") + kit_list(kit, "clock_inverters"))
    gate_cells = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
    tap_buffers = set()
    settings = Path("flow/settings.tcl").read_text() if Path("flow/settings.tcl").is_file() else ""
    for key in ("macro_tap_buffer", "clock_balance_buffer", "clock_root_buffer"):
        match = re.search(rf"^set {key} (\S+)", settings, re.M)
        if match:
            tap_buffers.add(match.group(1))
    used = {}
    wrong = []
    for net, pins in clock_nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                continue
            if pin in ("X", "Y", "GCLK"):
                used[master] = used.get(master, 0) + 1
                if master not in allowed | gate_cells | tap_buffers:
                    wrong.append(f"{net} driven by {instance} ({master})")
    print(f"clock nets: {len(clock_nets)}, drivers: " + ", ".join(f"{m} {n}" for m, n in sorted(used.items())))
    if not clock_nets:
        print("kit_tightenings: FAIL no net carries USE CLOCK")
        failures += 1
    if wrong:
        print(f"kit_tightenings: FAIL {len(wrong)} clock nets driven by other cells, first: {wrong[0]}")
        failures += 1

    # TopMetal2
    print(f"TopMetal2 shapes: {topmetal2}")
    if topmetal2:
        print("kit_tightenings: FAIL shapes on TopMetal2")
        failures += 1

    # transition limit
    limit = float(re.search(r"set kit\(max_transition\) (\S+)", kit).group(1))
    worst = 0.0
    for path in kit_list(kit, "lib,slow") + kit_list(kit, "lib,typ") + kit_list(kit, "lib,fast"):
        if "stdcell" not in path:
            continue
        text = Path(path).read_text()
        values = [float(v) for v in re.findall(r"\bmax_transition\s*:\s*\"?([0-9.eE+-]+)", text)]
        if not values:
            print(f"kit_tightenings: FAIL {path} has no max_transition")
            failures += 1
            continue
        worst = max(worst, max(values))
    print(f"largest max_transition in the cell libraries: {worst} ns (limit {limit} ns)")
    if worst > limit:
        print("kit_tightenings: FAIL a cell library allows more than the limit")
        failures += 1

    if failures:
        sys.exit(1)
    print("kit_tightenings: pass")


if __name__ == "__main__":
    main()
