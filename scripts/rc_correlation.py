#!/usr/bin/env python3
"""Holds the flow's per-layer wire values and its global-route delays to OpenRCX extraction of the routed layout.

Resistance is fitted per layer against the routed wire lengths. Capacitance is fitted against the lengths that
the global-route estimate itself counts on each layer (one estimate per layer with a unit value there), by
least squares of each signal net's relative error, so that the estimate of a net's wire capacitance matches its
extraction. The check then compares the data path delays of the 1,000 worst global-route setup paths, estimated
with the committed values in a session of its own on the saved global-route database, with the same paths on
OpenRCX parasitics. The global-route stage's own list must agree with that session within 1 ps a path. The 20
worst correlated paths are then written stage by stage, with each net's estimated and extracted R and C, its
lengths by layer in the global and the detailed route, its vias and its driver (rc/worst_paths.txt).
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
# the stage's list and a new session's on the same database, per path (ns)
SESSION_LIMIT_NS = 0.001
# paths written stage by stage, and of these the ones written net by net in full
TABLE_PATHS = 20
FULL_PATHS = 3
# a stage whose driver is of size 1 on this much routed wire or more turns an error in capacitance into the most delay
LONG_WIRE_UM = 150.0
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


def spef_nets(path, wanted=None):
    """Total capacitance (fF) and summed resistance (ohm) of each net, or of the wanted ones."""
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
                section = None
                if wanted is not None and net not in wanted:
                    net = None
                    continue
                nets[net] = [float(words[2]) * c_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*END", "*CAP", "*CONN", "*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                section = None
            elif section == "names" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif section == "res" and net is not None and line.strip():
                nets[net][1] += float(line.split()[3])
    return nets


def wire_lengths(path, tool="drt:"):
    """Length by layer (um) and via count of each net, of the detailed routes (drt:) or the global routes (grt:)."""
    lines = Path(path).read_text().splitlines()
    header = lines[0].split()
    layers = [name[:-3] for name in header if name.endswith("_wl") and name != "total_wl"]
    nets = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(header) or words[0] != tool:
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


def session_check(stage, new):
    """The global-route stage's own list of worst paths against a new session's on the stage's saved database."""
    stage_delay = {(start, end): delay for start, end, slack, delay in stage}
    new_delay = {(start, end): delay for start, end, slack, delay in new}
    common = [key for key in stage_delay if key in new_delay]
    if not common:
        sys.exit("rc_correlation: FAIL the stage's list and a new session's have no path in common")
    largest = max(abs(stage_delay[key] - new_delay[key]) for key in common)
    worst_stage = min(stage, key=lambda path: path[2])
    worst_new = min(new, key=lambda path: path[2])
    print(f"rc_correlation: the global-route stage's estimate against a new session's: {len(common)} of "
          f"{len(stage)} paths in common, largest difference {1000.0 * largest:.1f} ps; worst path "
          f"{worst_stage[3]:.4f} ns in the stage and {new_delay.get(worst_stage[:2], float('nan')):.4f} ns in the "
          f"new session")
    if len(common) != len(stage) or len(new) != len(stage) or worst_stage[:2] != worst_new[:2] \
            or largest > SESSION_LIMIT_NS:
        return (f"the stage's estimate and a new session's differ by more than {1000.0 * SESSION_LIMIT_NS:.0f} ps "
                "a path, or in their paths")
    return None


def read_stages(path):
    """Points of each pair's path: (pin, direction, cell, net, arrival)."""
    paths = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("#") or not words:
            continue
        if len(words) != 6:
            sys.exit(f"rc_correlation: FAIL unread line in {path}: {line}")
        paths.setdefault(int(words[0]), []).append((words[1], words[2], words[3], words[4], float(words[5])))
    return paths


def stages(points):
    """Each driving pin's stage: cell delay and wire delay, from the cell's input point to the next point."""
    result = {}
    for index, (pin, direction, cell, net, arrival) in enumerate(points):
        if index == 0 or direction != "output":
            continue
        following = points[index + 1][4] if index + 1 < len(points) else arrival
        key = (points[index - 1][0], pin, points[index + 1][0] if index + 1 < len(points) else "")
        result[key] = (following - points[index - 1][4], pin, cell, net.replace("\\", ""))
    return result


def short(by_layer):
    names = {"Metal": "M", "TopMetal": "TM"}
    words = []
    for layer, length in by_layer.items():
        if length >= 0.5:
            for long_name, short_name in names.items():
                if layer.startswith(long_name):
                    layer = short_name + layer[len(long_name):]
                    break
            words.append(f"{layer} {length:.0f}")
    return " ".join(words) or "-"


def worst_paths(args, folder, spef, compared):
    """The worst correlated paths, stage by stage, with each net's estimated and extracted R and C, lengths and driver."""
    table = sorted(compared, key=lambda row: -abs(row[0]))[:TABLE_PATHS]
    pairs = folder / "worst_pairs.txt"
    pairs.write_text("".join(f"{start} {end}\n" for error, start, end, estimate, extracted in table))
    estimate_spef = folder / "worst_estimate.spef"
    run(shlex.split(args.pnr) + ["scripts/rc_path_stages.tcl"],
        {"FLOW_DIR": str(args.flow), "DATABASE": str(args.flow / f"{args.global_route}.odb"), "PAIRS": str(pairs),
         "OUT": str(folder / "worst_stages_estimate.txt"), "NETS": str(folder / "worst_nets_global.txt"),
         "ESTIMATE_SPEF": str(estimate_spef)}, folder / "worst_stages_estimate.log")
    run(shlex.split(args.pnr) + ["scripts/rc_path_stages.tcl"],
        {"FLOW_DIR": str(args.flow), "DATABASE": str(args.flow / f"{args.database}.odb"), "SPEF": str(spef),
         "PAIRS": str(pairs), "OUT": str(folder / "worst_stages_extracted.txt")}, folder / "worst_stages_extracted.log")
    on_estimate = read_stages(folder / "worst_stages_estimate.txt")
    on_extraction = read_stages(folder / "worst_stages_extracted.txt")
    if len(on_estimate) != len(table) or len(on_extraction) != len(table):
        sys.exit("rc_correlation: FAIL the worst paths could not all be traced again")
    wanted = {point[3].replace("\\", "") for points in on_estimate.values() for point in points}
    slow_spef = folder / "worst_estimate_slow.spef"
    if not slow_spef.is_file():
        sys.exit(f"rc_correlation: FAIL missing {slow_spef}")
    estimated_rc = spef_nets(slow_spef, wanted)
    for path in folder.glob("worst_estimate_*.spef"):
        path.unlink()
    extracted_rc = spef_nets(spef, wanted)
    layers, routed = wire_lengths(folder / "wire_length.txt")
    layers, global_routes = wire_lengths(folder / "worst_nets_global.txt", "grt:")

    lines = [f"# The {len(table)} worst correlated of the {PATHS:,} worst global-route setup paths, stage by stage: "
             "delay of the driver and its wire (ps) on the estimate and on OpenRCX,",
             "# the net's capacitance (fF) and summed resistance (ohm) on both, its lengths by layer (um) in the "
             "global and the detailed route, and its vias in the detailed route.",
             f"# Paths 1 to {FULL_PATHS} in full, the others by their {FULL_PATHS} stages that differ most. "
             "Written by scripts/rc_correlation.py."]
    for index, (error, start, end, estimate, extracted) in enumerate(table):
        lines.append("")
        lines.append(f"path {index + 1}: {error:+.2f}%, {estimate:.4f} ns estimated, {extracted:.4f} ns extracted")
        lines.append(f"  {start} -> {end}")
        mine = stages(on_estimate[index])
        theirs = stages(on_extraction[index])
        rows = []
        for key, (delay, pin, cell, net) in mine.items():
            other = theirs.get(key)
            difference = delay - other[0] if other else float("nan")
            rows.append((difference, delay, other[0] if other else float("nan"), pin, cell, net))
        if index >= FULL_PATHS:
            rows = sorted(rows, key=lambda row: -abs(row[0]) if row[0] == row[0] else 0.0)[:FULL_PATHS]
        if len(mine) != len(theirs) or any(key not in theirs for key in mine):
            lines.append("  the estimate and the extraction take different paths through this cone; "
                         "stages of one only are marked nan")
        lines.append(f"  {'diff':>6} {'est':>5} {'ext':>5}  {'driver pin':44} {'cell':18} {'C est/ext':>13} "
                     f"{'R est/ext':>13}  global route / detailed route (um), vias")
        for difference, delay, other, pin, cell, net in rows:
            c_est, r_est = estimated_rc.get(net, (float("nan"), float("nan")))
            c_ext, r_ext = extracted_rc.get(net, (float("nan"), float("nan")))
            global_route = global_routes.get(net, ({}, 0))[0]
            detailed, vias = routed.get(net, ({}, 0))
            lines.append(f"  {1000 * difference:+6.1f} {1000 * delay:5.0f} {1000 * other:5.0f}  {pin:44} {cell:18} "
                         f"{c_est:6.1f}/{c_ext:6.1f} {r_est:6.0f}/{r_ext:6.0f}  "
                         f"{short(global_route)} / {short(detailed)}, {vias}")
    (folder / "worst_paths.txt").write_text("\n".join(lines) + "\n")
    print(f"rc_correlation: the {len(table)} worst correlated paths stage by stage in {folder / 'worst_paths.txt'}")


def weak_drivers(args, folder, compared, lengths):
    """Stages of the compared paths that drive long wires, and those of them whose driver is of size 1."""
    pairs = folder / "compared_pairs.txt"
    pairs.write_text("".join(f"{start} {end}\n" for error, start, end, estimate, extracted in compared))
    run(shlex.split(args.pnr) + ["scripts/rc_path_stages.tcl"],
        {"FLOW_DIR": str(args.flow), "DATABASE": str(args.flow / f"{args.global_route}.odb"), "PAIRS": str(pairs),
         "OUT": str(folder / "compared_stages.txt")}, folder / "compared_stages.log")
    paths = read_stages(folder / "compared_stages.txt")
    if len(paths) != len(compared):
        sys.exit("rc_correlation: FAIL the compared paths could not all be traced again")
    long_stages, weak_stages, weak_paths, most = 0, 0, 0, 0
    for points in paths.values():
        weak = 0
        for index, (pin, direction, cell, net, arrival) in enumerate(points):
            if index == 0 or direction != "output":
                continue
            if sum(lengths.get(net.replace("\\", ""), ({}, 0))[0].values()) >= LONG_WIRE_UM:
                long_stages += 1
                weak += cell.endswith("_1")
        weak_stages += weak
        weak_paths += weak > 0
        most = max(most, weak)
    print(f"rc_correlation: on the {len(paths)} compared paths, {long_stages} stages drive {LONG_WIRE_UM:.0f} um of "
          f"routed wire or more, {weak_stages} of them from a cell of size 1, on {weak_paths} paths ({most} at most "
          "on one path)")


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
    global_route = args.flow / f"{args.global_route}.odb"
    stage_list = args.flow / f"{args.global_route}_paths.txt"
    for path in (layout, global_route, stage_list, args.kit):
        if not path.is_file():
            sys.exit(f"rc_correlation: FAIL missing {path}")
    kit = dict(re.findall(r"^set kit\(([\w,]+)\)\s+(.*)$", args.kit.read_text(), re.M))
    spef = folder / "openrcx.spef"
    pnr_env = {"FLOW_DIR": str(args.flow)}

    # the estimate of the worst paths, in a session of its own on the saved global-route database
    estimated = folder / "estimated_paths.txt"
    run(shlex.split(args.pnr) + ["scripts/rc_estimated_paths.tcl"],
        {**pnr_env, "DATABASE": str(global_route), "PATHS": str(estimated)}, folder / "rc_estimated_paths.log")
    failures = [failure for failure in [session_check(read_paths(stage_list), read_paths(estimated))] if failure]

    run(shlex.split(args.openroad) + ["-exit", "-no_init", "scripts/rc_extract.tcl"],
        {"LAYOUT": str(layout), "SPEF": str(spef)}, folder / "rc_extract.log")
    run(shlex.split(args.pnr) + ["scripts/rc_correlation.tcl"],
        {**pnr_env, "DATABASE": str(args.flow / f"{args.database}.odb"), "SPEF": str(spef), "PATHS": str(estimated),
         "RC_DIR": str(folder)}, folder / "rc_correlation.log")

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
    errors, missing, compared = [], [], []
    for start, end, slack, delay in worst:
        if (start, end) not in routed:
            missing.append(f"{start} -> {end}")
            continue
        errors.append(100.0 * (delay - routed[(start, end)]) / routed[(start, end)])
        compared.append((errors[-1], start, end, delay, routed[(start, end)]))
    print(f"rc_correlation: {len(errors)} of the {len(worst)} worst global-route setup paths found again after routing")
    if len(worst) < PATHS or missing:
        for line in missing[:5]:
            print(f"rc_correlation: not found after routing: {line}")
        sys.exit(f"rc_correlation: FAIL {PATHS - len(errors)} paths could not be compared")
    spread = numpy.abs(numpy.array(errors))
    worst_paths(args, folder, spef, compared)
    weak_drivers(args, folder, compared, lengths)
    print(f"rc_correlation: data path delay of global route against extraction, error: max {spread.max():.2f}%, "
          f"mean {spread.mean():.2f}%, 95th percentile {numpy.percentile(spread, 95):.2f}%, "
          f"mean signed {numpy.mean(errors):+.2f}% (positive: the estimate is slower)")
    if spread.max() > LIMIT_PCT:
        failures.append(f"{int((spread > LIMIT_PCT).sum())} paths are off by more than {LIMIT_PCT}%")
    if failures:
        sys.exit("\n".join(f"rc_correlation: FAIL {failure}" for failure in failures))
    print("rc_correlation: pass")


if __name__ == "__main__":
    main()
