#!/usr/bin/env python3
"""Technology set-up for the layout stages, generated from the installed IHP SG13G2 kit."""

import argparse
import os
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

MACROS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]

MAX_TRANSITION_NS = 1.2

# cells that no netlist step may take
BARRED = [
    "sg13g2_sighold",
    "sg13g2_lgcp_1",
    "sg13g2_slgcp_1",
    "sg13g2_dfrbp_2",
    "sg13g2_ebufn_*",
    "sg13g2_einvn_*",
    "sg13g2_dlh*",
    "sg13g2_dll*",
]
DELAY_CELLS = ["sg13g2_dlygate4sd*"]
SCAN_FLOPS = ["sg13g2_sdf*"]

CLOCK_BUFFERS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
CLOCK_INVERTERS = ["sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"]

# plain flip-flop to scan twin, used by the swap after the floorplan
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

SIGNAL_LAYERS = ("Metal2", "TopMetal1")
CLOCK_LAYERS = ("Metal3", "TopMetal1")
SUPPLY_LAYERS = ("Metal1", "Metal5", "TopMetal1")


def fail(message):
    sys.exit(f"kit_setup: {message}")


def find(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def tighten_liberty(source, target):
    text = source.read_text()
    count = 0

    def cap(match):
        nonlocal count
        value = float(match.group(2))
        if value <= MAX_TRANSITION_NS:
            return match.group(0)
        count += 1
        return f"{match.group(1)}{MAX_TRANSITION_NS}{match.group(3)}"

    text = re.sub(r"(\b(?:default_)?max_transition\s*:\s*\"?)([0-9.eE+-]+)(\"?\s*;)", cap, text)
    if count == 0:
        fail(f"{source} has no max_transition above {MAX_TRANSITION_NS} ns to tighten")
    target.write_text(text)
    return count


def layer_rc(tech_lef, layer):
    """Per-um resistance (kohm) and capacitance (pF) of a minimum-width wire, from the LEF's own figures."""
    text = tech_lef.read_text()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M)
    if not block:
        fail(f"{tech_lef} has no layer {layer}")
    body = block.group(1)
    width = float(re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M).group(1))
    rsheet = float(re.search(r"RESISTANCE RPERSQ\s+([0-9.eE+-]+)", body).group(1))
    carea = float(re.search(r"CPERSQDIST\s+([0-9.eE+-]+)", body).group(1))
    cedge = float(re.search(r"EDGECAPACITANCE\s+([0-9.eE+-]+)", body).group(1))
    return rsheet / width / 1000.0, carea * width + 2 * cedge


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="build folder for the set-up, such as build/kit")
    args = parser.parse_args()

    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            fail(f"{name} is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = pdk / "libs.ref" / "sg13g2_sram"

    out = args.out
    (out / "lib").mkdir(parents=True, exist_ok=True)

    tech_lef = find(platform / "lef" / "sg13g2_tech.lef")
    cell_lef = find(platform / "lef" / "sg13g2_stdcell.lef")
    cell_gds = find(platform / "gds" / "sg13g2_stdcell.gds")

    # The kit's own macro views. The platform's copy of the 256x48 Liberty gives A_DOUT a capacitance limit of
    # 6.4e-14 pF, which repair then meets with a buffer on every SRAM read path.
    macro_lefs, macro_gds, macro_libs = [], [], {corner: [] for corner in CORNERS}
    for macro in MACROS:
        home = sram
        macro_lefs.append(find(home / "lef" / f"{macro}.lef"))
        macro_gds.append(find(home / "gds" / f"{macro}.gds"))
        for corner, (_, sram_corner) in CORNERS.items():
            macro_libs[corner].append(find(home / "lib" / f"{macro}_{sram_corner}.lib"))

    # cell Liberty with the core's transition limit
    cell_libs = {}
    for corner, (cell_corner, _) in CORNERS.items():
        source = find(platform / "lib" / f"sg13g2_stdcell_{cell_corner}.lib")
        target = out / "lib" / source.name
        count = tighten_liberty(source, target)
        cell_libs[corner] = target
        print(f"kit_setup: {target.name}: {count} limits tightened to {MAX_TRANSITION_NS} ns")

    # routing tracks on the cells' grid
    tracks = out / "tracks.tcl"
    lines = [f"make_tracks Metal{level} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42" for level in range(1, 6)]
    lines.append("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28")
    tracks.write_text("\n".join(lines) + "\n")

    # wire parasitics: the platform's fitted values, TopMetal1 from the LEF
    rc_lines = []
    for line in find(platform / "setRC.tcl").read_text().splitlines():
        line = line.strip()
        if line.startswith("set_layer_rc") or line.startswith("set_wire_rc"):
            rc_lines.append(line)
    if not any("-layer Metal5" in line for line in rc_lines):
        fail("the platform's setRC.tcl has no Metal5 entry")
    resistance, capacitance = layer_rc(tech_lef, "TopMetal1")
    rc_lines.append(f"set_layer_rc -layer TopMetal1 -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    rc = out / "rc.tcl"
    rc.write_text("\n".join(rc_lines) + "\n")

    rcx_rules = find(pdk / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules")

    dont_use = BARRED + DELAY_CELLS
    kit = out / "kit.tcl"
    body = [
        f"set kit(platform) {platform}",
        f"set kit(tech_lef) {tech_lef}",
        f"set kit(cell_lef) {cell_lef}",
        f"set kit(macro_lefs) {tcl_list(macro_lefs)}",
        f"set kit(gds) {tcl_list([cell_gds] + macro_gds)}",
        f"set kit(macros) {tcl_list(MACROS)}",
        "",
    ]
    for corner in CORNERS:
        body.append(f"set kit(lib,{corner}) {tcl_list([cell_libs[corner]] + macro_libs[corner])}")
    body += [
        f"set kit(corner,slow) {CORNERS['slow'][0]}",
        f"set kit(corner,typ) {CORNERS['typ'][0]}",
        f"set kit(corner,fast) {CORNERS['fast'][0]}",
        "",
        f"set kit(dont_use) {tcl_list(dont_use)}",
        f"set kit(dont_use_synthesis) {tcl_list(dont_use + SCAN_FLOPS)}",
        f"set kit(dont_use_hold) {tcl_list(BARRED)}",
        f"set kit(hold_cells) {tcl_list(DELAY_CELLS)}",
        f"set kit(scan_twins) {tcl_list(f'{plain} {scan}' for plain, scan in SCAN_TWINS.items())}",
        f"set kit(clock_buffers) {tcl_list(CLOCK_BUFFERS)}",
        f"set kit(clock_inverters) {tcl_list(CLOCK_INVERTERS)}",
        "set kit(tie_high) {sg13g2_tiehi L_HI}",
        "set kit(tie_low) {sg13g2_tielo L_LO}",
        "set kit(fill_cells) {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}",
        f"set kit(max_transition) {MAX_TRANSITION_NS}",
        "",
        "set kit(site) CoreSite",
        f"set kit(tracks) {tracks}",
        f"set kit(rc) {rc}",
        f"set kit(rcx_rules) {rcx_rules}",
        f"set kit(signal_layers) {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        f"set kit(clock_layers) {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        f"set kit(top_layer) {SIGNAL_LAYERS[1]}",
        f"set kit(supply_layers) {tcl_list(SUPPLY_LAYERS)}",
        "set kit(pin_layer_horizontal) Metal3",
        "set kit(pin_layer_vertical) {Metal2 Metal4}",
        "",
    ]
    kit.write_text("\n".join(body) + "\n")

    # the same for make and Python readers
    (out / "kit.mk").write_text(
        f"KIT_LIB_SLOW := {' '.join(str(path) for path in [cell_libs['slow']] + macro_libs['slow'])}\n"
        f"KIT_TECH_LEF := {tech_lef}\n"
        f"KIT_DONT_USE_SYNTHESIS := {' '.join(dont_use + SCAN_FLOPS)}\n"
    )
    print(f"kit_setup: wrote {kit}")


if __name__ == "__main__":
    main()
