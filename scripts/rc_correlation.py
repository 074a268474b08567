#!/usr/bin/env python3
"""Holds the flow's per-layer wire values and its global-route delays to OpenRCX extraction of the routed layout.

Resistance is fitted per layer against the routed wire lengths. Capacitance is fitted against the lengths that
the global-route estimate itself counts on each layer (one estimate per layer with a unit value there), by
least squares of each signal net's relative error, so that the estimate of a net's wire capacitance matches its
extraction. The check then compares the data path delays of the 1,000 worst global-route setup paths, estimated
with the committed values, with the same paths on OpenRCX parasitics.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import numpy

LIMIT_PCT = 5.0
PATHS = 1000
SHORTEST_NET_UM = 20.0
# nets below this extracted capacitance (fF) count as this much in the relative fit
SMALLEST_NET_FF = 0.1
ESTIMATED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def run(command, env, log):
    with log.open("w") as handle:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.stdout.write("".join(log.read_text().splitlines(True)[-20:]))
        sys.exit(f"rc_correlation: FAIL {' '.join(command)} ended with {result.returncode}, see {log}")


def flow_values(path):
    """Per-layer resistance (ohm/um) and capacitance (fF/um) that the flow's estimates use."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line.strip())
        if match:
            layer, resistance, capacitance = match.groups()
            values[layer] = (float(resistance) * 1e3, float(capacitance) * 1e3)
    return values


def spef_nets(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names, nets = {}, {}
    section, net = None, None
    c_scale = 1e3
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()
                c_scale = float(unit[1]) * {"PF": 1e3, "FF": 1.0}[unit[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*END", "*CAP", "*CONN", "*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = None
            elif section == "names" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3])
    return nets


def wire_lengths(path):
    """Length by layer (um) and via count of each routed net."""
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    layers = [name[:-3] for name in header if name.endswith("_wl") and name != "total_wl"]
    nets = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(header) or words[0] != "drt:":
            continue
        record = dict(zip(header, words))
        nets[record["net"].replace("\\", "")] = (
            {layer: float(record[f"{layer}_wl"]) for layer in layers},
            int(record["#vias"]),
        )
    return layers, nets


def positive_fit(matrix, values):
    """Least squares with no negative value: a column that fits below zero is held at zero and the rest fitted again."""
    free = list(range(matrix.shape[1]))
    while True:
        solution = numpy.zeros(matrix.shape[1])
        solution[free] = numpy.linalg.lstsq(matrix[:, free], values, rcond=None)[0]
        if solution.min() >= 0:
            return solution
        free.remove(int(numpy.argmin(solution)))


def read_paths(path):
    paths = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#"):
            paths.append((words[0], words[1], float(words[2]), float(words[3])))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--flow", type=Path, default=Path("build/flow"))
    parser.add_argument("--kit", type=Path, default=Path("build/kit/kit.tcl"))
    parser.add_argument("--database", default="12_detail_route", help="the first routed stage")
    parser.add_argument("--global-route", default="11_global_route", help="the global-route stage before it")
    args = parser.parse_args()

    folder = args.flow / "rc"
    folder.mkdir(parents=True, exist_ok=True)
    layout = args.flow / f"{args.database}.def"
    estimated = args.flow / f"{args.global_route}_paths.txt"
    for path in (layout, estimated, args.kit):
        if not path.is_file():
            sys.exit(f"rc_correlation: FAIL missing {path}")
    kit = dict(re.findall(r"^set kit\(([\w,]+)\)\s+(.*)$", args.kit.read_text(), re.M))
    spef = folder / "openrcx.spef"

    run(shlex.split(args.openroad) + ["-exit", "-no_init", "scripts/rc_extract.tcl"],
        {"LAYOUT": str(layout), "SPEF": str(spef)}, folder / "rc_extract.log")
    run(shlex.split(args.pnr) + ["scripts/rc_correlation.tcl"],
        {"DATABASE": str(args.flow / f"{args.database}.odb"), "SPEF": str(spef), "PATHS": str(estimated),
         "RC_DIR": str(folder), "FLOW_DIR": str(args.flow)}, folder / "rc_correlation.log")

    # resistance per layer: a net's summed resistance against its routed length on each layer
    layers, lengths = wire_lengths(folder / "wire_length.txt")
    extracted = spef_nets(spef)
    special = set(name.replace("\\", "") for name in (folder / "special_nets.txt").read_text().split())
    rows, resistance = [], []
    for name, (by_layer, vias) in lengths.items():
        total = sum(by_layer.values())
        if name in special or name not in extracted or total < SHORTEST_NET_UM:
            continue
        weight = 1.0 / total
        rows.append([by_layer[layer] * weight for layer in layers] + [vias * weight])
        resistance.append(extracted[name][1] * weight)
    if len(rows) < 1000:
        sys.exit(f"rc_correlation: FAIL only {len(rows)} nets could be fitted")
    used = [index for index, layer in enumerate(layers) if sum(row[index] for row in rows) > 0]
    matrix = numpy.array(rows)
    fit_r = positive_fit(matrix[:, used + [len(layers)]], numpy.array(resistance))
    r_by_layer = {layers[index]: fit_r[position] for position, index in enumerate(used)}

    # capacitance per layer: each net's extracted capacitance against the lengths that the estimate counts
    counted = {}
    for layer in ESTIMATED_LAYERS:
        unit_spef = folder / f"estimate_{layer}.spef"
        run(shlex.split(args.pnr) + ["scripts/rc_estimate.tcl"],
            {"DATABASE": str(args.flow / f"{args.global_route}.odb"), "SPEF": str(unit_spef), "UNIT_LAYER": layer,
             "LAYERS": " ".join(ESTIMATED_LAYERS)}, folder / f"estimate_{layer}.log")
        counted[layer] = spef_nets(unit_spef)
        unit_spef.unlink()
    names = [name for name in extracted
             if name not in special and all(name in counted[layer] for layer in ESTIMATED_LAYERS)]
    if len(names) < 1000:
        sys.exit(f"rc_correlation: FAIL only {len(names)} nets have both an estimate and an extraction")
    matrix = numpy.array([[counted[layer][name][0] for layer in ESTIMATED_LAYERS] for name in names])
    target = numpy.array([extracted[name][0] for name in names])
    weight = 1.0 / numpy.maximum(target, SMALLEST_NET_FF)
    fit_c = positive_fit(matrix * weight[:, None], target * weight)
    c_by_layer = dict(zip(ESTIMATED_LAYERS, fit_c))
    fitted_error = 100.0 * (matrix @ fit_c - target) / numpy.maximum(target, SMALLEST_NET_FF)

    values = flow_values(kit["rc"].strip())
    values.update(flow_values("flow/layer_rc.tcl") if Path("flow/layer_rc.tcl").is_file() else {})
    table = ["layer R_flow R_openrcx C_flow C_fitted"]
    fitted = []
    print(f"rc_correlation: R of {len(rows)} routed nets and C of {len(names)} estimated nets fitted; "
          "R in ohm/um, C in fF/um of estimated length (coupling counted to ground)")
    print(f"{'layer':10} {'R flow':>9} {'R OpenRCX':>10} {'error':>7} {'C flow':>8} {'C fitted':>9} {'error':>7}")
    for layer in ESTIMATED_LAYERS:
        flow_r, flow_c = values.get(layer, (float("nan"), float("nan")))
        resistance, capacitance = r_by_layer.get(layer, 0.0), c_by_layer[layer]
        error_r = f"{100.0 * (flow_r - resistance) / resistance:6.1f}%" if resistance > 0 else "   n/a"
        error_c = f"{100.0 * (flow_c - capacitance) / capacitance:6.1f}%" if capacitance > 0 else "   n/a"
        print(f"{layer:10} {flow_r:9.3f} {resistance:10.3f} {error_r} {flow_c:8.4f} {capacitance:9.4f} {error_c}")
        table.append(f"{layer} {flow_r:.4f} {resistance:.4f} {flow_c:.5f} {capacitance:.5f}")
        kept_r = resistance if resistance > 0 else flow_r
        fitted.append(f"set_layer_rc -layer {layer} -resistance {kept_r / 1e3:.3E} -capacitance {capacitance / 1e3:.4E}")
    print(f"{'via':10} {'':9} {fit_r[-1]:10.3f}   ohm a cut, one value for Via1 to Via4")
    spread = numpy.abs(fitted_error)
    print(f"rc_correlation: net capacitance of the fitted estimate against extraction: mean error {spread.mean():.1f}%, "
          f"median {numpy.median(spread):.1f}%")
    (folder / "layer_rc.txt").write_text("\n".join(table) + "\n")
    (folder / "fitted_rc.tcl").write_text("\n".join(fitted) + "\n")
    print(f"rc_correlation: fitted values in {folder / 'fitted_rc.tcl'}")

    # path delays: global-route estimate against the same start and end on OpenRCX parasitics
    worst = sorted(read_paths(estimated), key=lambda path: path[2])[:PATHS]
    routed = {(start, end): delay for start, end, slack, delay in read_paths(folder / "extracted_paths.txt")}
    errors, missing = [], []
    for start, end, slack, delay in worst:
        if (start, end) not in routed:
            missing.append(f"{start} -> {end}")
            continue
        errors.append(100.0 * (delay - routed[(start, end)]) / routed[(start, end)])
    print(f"rc_correlation: {len(errors)} of the {len(worst)} worst global-route setup paths found again after routing")
    if len(worst) < PATHS or missing:
        for line in missing[:5]:
            print(f"rc_correlation: not found after routing: {line}")
        sys.exit(f"rc_correlation: FAIL {PATHS - len(errors)} paths could not be compared")
    spread = numpy.abs(numpy.array(errors))
    print(f"rc_correlation: data path delay of global route against extraction, error: max {spread.max():.2f}%, "
          f"mean {spread.mean():.2f}%, 95th percentile {numpy.percentile(spread, 95):.2f}%, "
          f"mean signed {numpy.mean(errors):+.2f}% (positive: the estimate is slower)")
    if spread.max() > LIMIT_PCT:
        sys.exit(f"rc_correlation: FAIL {int((spread > LIMIT_PCT).sum())} paths are off by more than {LIMIT_PCT}%")
    print("rc_correlation: pass")


if __name__ == "__main__":
    main()
