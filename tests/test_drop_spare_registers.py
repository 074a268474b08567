"""The spare flip-flops leave the proof's netlist copy only while nothing but scan data pins reads them."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "drop_spare_registers.py"

NETLIST = """module lonato_rvr (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;
  wire spare_g000_lo0;
  wire spare_g000_hi0;
  wire spare_q;
  wire chain;
  sg13g2_tielo spare_g000_tielo_0 (.L_LO(spare_g000_lo0));
  sg13g2_tiehi spare_g000_tiehi_0 (.L_HI(spare_g000_hi0));
  sg13g2_sdfrbp_1 spare_g000_sdfrbp_1 (.RESET_B(spare_g000_hi0),
    .SCD(d),
    .Q(spare_q),
    .CLK(clk),
    .D(spare_g000_lo0),
    .SCE(scan_en));
  sg13g2_dlygate4sd1_1 hold1 (.A(spare_q),
    .X(chain));
  sg13g2_sdfrbpq_1 functional (.RESET_B(spare_g000_hi0),
    .SCD(chain),
    .Q(q),
    .CLK(clk),
    .D(LOAD),
    .SCE(scan_en));
endmodule
"""


def run(tmp_path, text):
    source = tmp_path / "in.v"
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), "-o", str(tmp_path / "out.v")],
                            capture_output=True, text=True, check=True)
    return result.stdout, (tmp_path / "out.v").read_text()


def test_spare_on_the_chain_is_taken_out(tmp_path):
    report, copy = run(tmp_path, NETLIST.replace("LOAD", "d"))
    assert "1 spare flip-flops taken out, 0 in use kept" in report
    assert "spare_g000_sdfrbp_1 (" not in copy
    assert "assign spare_q = 1'b0;" in copy


def test_spare_in_use_stays(tmp_path):
    report, copy = run(tmp_path, NETLIST.replace("LOAD", "chain"))
    assert "spare_g000_sdfrbp_1 is in use" in report
    assert "0 spare flip-flops taken out, 1 in use kept" in report
    assert "spare_g000_sdfrbp_1 (" in copy
