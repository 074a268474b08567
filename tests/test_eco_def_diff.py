"""The ECO's DEF comparison on small DEFs: a rerouted net passes, a moved cell fails."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

START = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_and sg13g2_and2_1 + PLACED ( 1000 2000 ) N ;
    - spare_inv sg13g2_inv_2 + FIXED ( 9000 2000 ) FS ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_and X ) ( spare_inv A )
      + ROUTED Metal2 ( 1500 2500 ) ( 9500 * ) ;
END NETS
END DESIGN
"""


def compare(tmp_path, eco_text):
    (tmp_path / "start.def").write_text(START)
    (tmp_path / "eco.def").write_text(eco_text)
    return subprocess.run([sys.executable, str(ROOT / "scripts/eco_def_diff.py"), str(tmp_path / "start.def"),
                           str(tmp_path / "eco.def")], capture_output=True, text=True)


def test_rerouted_net_passes(tmp_path):
    eco = START.replace("( 1500 2500 ) ( 9500 * )", "( 1500 2500 ) ( 1500 4500 ) ( 9500 * )")
    result = compare(tmp_path, eco)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "net n1: changed, 8.0 um -> 10.0 um" in result.stdout
    assert "0 changed in master, place or orientation; 1 nets changed" in result.stdout


def test_moved_cell_fails(tmp_path):
    result = compare(tmp_path, START.replace("( 1000 2000 ) N", "( 1200 2000 ) N"))
    assert result.returncode == 1
    assert "cell u_and" in result.stdout
