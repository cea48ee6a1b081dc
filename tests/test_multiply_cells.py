# ----------------------------------------------------------------------
# test_multiply_cells.py
# Multiply cell count of flat and partition netlists
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "multiply_cells.py"


def partition_netlist(cells):
    lines = ["module xeng_part (clk);", "  input clk;"]
    for index in range(cells):
        lines.append(f"  sg13g2_nand2_1 \\g_cell[{index}].u_cell._1_  (.A(clk));")
        lines.append(f"  sg13g2_inv_1 \\g_cell[{index}].u_cell._2_  (.A(clk));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top_netlist(partitions):
    lines = ["module xeng_top (clk);", "  input clk;"]
    for index in range(partitions):
        lines.append(f"  xeng_part u_part{index} (.clk(clk));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def flat_netlist(cells):
    lines = ["module xeng_top (clk);", "  input clk;"]
    for part in range(4):
        for index in range(cells):
            lines.append(f"  sg13g2_inv_1 \\u_part{part}.g_cell[{index}].u_cell._3_  (.A(clk));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(*options):
    return subprocess.run([sys.executable, str(SCRIPT), "--check", "test", *options],
                          capture_output=True, text=True)


@pytest.mark.parametrize("cells", [6, 8])
def test_partition_count(tmp_path, cells):
    netlist = tmp_path / "part.v"
    netlist.write_text(partition_netlist(cells))
    assert run("--netlist", str(netlist), "--expect", str(cells)).returncode == 0


def test_six_cell_partition_fails_at_eight(tmp_path):
    netlist = tmp_path / "part.v"
    netlist.write_text(partition_netlist(6))
    result = run("--netlist", str(netlist), "--expect", "8")
    assert result.returncode == 1
    assert "6 of 8 expected" in result.stdout and "FAIL" in result.stdout


def test_flat_count(tmp_path):
    netlist = tmp_path / "flat.v"
    netlist.write_text(flat_netlist(8))
    assert run("--netlist", str(netlist), "--expect", "32").returncode == 0
    netlist.write_text(flat_netlist(6))
    assert run("--netlist", str(netlist), "--expect", "32").returncode == 1


def test_hierarchical_count(tmp_path):
    top = tmp_path / "top.v"
    part = tmp_path / "part.v"
    top.write_text(top_netlist(4))
    part.write_text(partition_netlist(8))
    assert run("--netlist", str(top), "--partition-netlist", str(part), "--expect", "32").returncode == 0
    part.write_text(partition_netlist(6))
    result = run("--netlist", str(top), "--partition-netlist", str(part), "--expect", "32")
    assert result.returncode == 1 and "24 of 32" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run("--netlist", str(tmp_path / "none.v"), "--expect", "8")
    assert result.returncode == 1 and "ERROR" in result.stdout


def test_top_without_partitions_fails(tmp_path):
    top = tmp_path / "top.v"
    part = tmp_path / "part.v"
    top.write_text(top_netlist(0))
    part.write_text(partition_netlist(8))
    result = run("--netlist", str(top), "--partition-netlist", str(part), "--expect", "32")
    assert result.returncode == 1 and "no instance" in result.stdout
