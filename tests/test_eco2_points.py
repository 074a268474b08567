"""ECO 2's point finder on ECO 1's routed netlist, and on a copy that it must refuse."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NETLIST = Path(os.environ.get("ECO2_NETLIST", ROOT / "build/eco/flow/final.v"))
REGISTERS = Path(os.environ.get("ECO2_REGISTERS", ROOT / "build/flow/synth/registers.tsv"))
LIBERTY = ROOT / "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
GROUP = ("sg13g2_inv_2 sg13g2_inv_4 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_and2_2 sg13g2_or2_2 sg13g2_a21oi_2 "
         "sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_xnor2_1 sg13g2_mux2_2 sg13g2_buf_4")


def run_points(netlist, plan):
    return subprocess.run([sys.executable, str(ROOT / "scripts/eco2_points.py"), "--netlist", str(netlist),
                           "--liberty", str(LIBERTY), "--registers", str(REGISTERS), "--spares", GROUP,
                           "-o", str(plan)], capture_output=True, text=True)


def register_instance(name):
    for line in REGISTERS.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0].replace("/", ".") == name and fields[1] == "kept":
            return fields[2]
    raise AssertionError(f"no register {name}")


def test_points_and_proofs(tmp_path):
    result = run_points(NETLIST, tmp_path / "plan.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "proved recover_d and not equal" in result.stdout
    assert "proved s_axi_rdata[0] of revision 3" in result.stdout
    kinds = [line.split("\t")[0] for line in (tmp_path / "plan.tsv").read_text().splitlines()]
    assert kinds.count("cell") == 2
    assert kinds.count("connect") == 3


def test_swapped_decision_registers_are_refused(tmp_path):
    """With the D pins of recover and weak_censored swapped, no change on the cone gives revision 3."""
    text = NETLIST.read_text()
    pins = {}
    for register in ("u_sequencer.u_decision.recover", "u_sequencer.u_decision.weak_censored"):
        instance = "\\" + register_instance(register) + " "
        start = text.index(instance)
        end = text.index(");", start)
        pins[register] = (start, end, re.search(r"\.D\(([^()]*)\)", text[start:end]).group(1))
    recover, censored = pins["u_sequencer.u_decision.recover"], pins["u_sequencer.u_decision.weak_censored"]
    for (start, end, _), net in sorted([(recover, censored[2]), (censored, recover[2])], reverse=True):
        body = re.sub(r"\.D\([^()]*\)", lambda match: f".D({net})", text[start:end])
        text = text[:start] + body + text[end:]
    bad = tmp_path / "swapped.v"
    bad.write_text(text)
    result = run_points(bad, tmp_path / "plan.tsv")
    assert result.returncode != 0
    assert "misses revision 3" in result.stderr + result.stdout
