# ----------------------------------------------------------------------
# test_pair_constraints.py
# Tests of the constraint pairing script
# ----------------------------------------------------------------------

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "pair_constraints.py"
REFERENCE = ROOT / "constraints" / "sky130" / "xeng_top.func.sdc"
TARGET = ROOT / "constraints" / "xeng_top.func.sdc"

pytestmark = pytest.mark.skipif(shutil.which("tclsh") is None, reason="the pairing reads SDC with tclsh")


def pair(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, cwd=ROOT)


def edited_copy(tmp_path, old, new):
    text = TARGET.read_text()
    assert old in text
    copy = tmp_path / TARGET.name
    copy.write_text(text.replace(old, new, 1))
    return copy


def test_project_constraints_pair():
    run = pair()
    assert run.returncode == 0, run.stdout
    assert "constraint pairing passed" in run.stdout


def test_removed_exception_fails(tmp_path):
    copy = edited_copy(tmp_path, "set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]\n", "")
    run = pair("--pair", str(REFERENCE), str(copy))
    assert run.returncode == 1
    assert "UNPAIRED exception" in run.stdout
    assert "set_false_path -hold" in run.stdout


def test_changed_budget_fails(tmp_path):
    copy = edited_copy(tmp_path, "-max 3.800 $ingress_inputs", "-max 3.700 $ingress_inputs")
    run = pair("--pair", str(REFERENCE), str(copy))
    assert run.returncode == 1
    assert run.stdout.count("UNPAIRED I/O delay") == 2


def test_changed_driver_fails(tmp_path):
    copy = edited_copy(tmp_path, "-lib_cell sg13g2_buf_4", "-lib_cell sg13g2_buf_2")
    run = pair("--pair", str(REFERENCE), str(copy))
    assert run.returncode == 1
    assert "UNPAIRED environment" in run.stdout


def test_case_analysis_pairs_in_signoff_mode_only(tmp_path):
    copy = edited_copy(tmp_path, "    set_case_analysis 0 [get_ports scan_en]\n", "")
    run = pair("--pair", str(REFERENCE), str(copy))
    assert run.returncode == 1
    unpaired = [line for line in run.stdout.splitlines() if "UNPAIRED" in line]
    assert len(unpaired) == 1
    assert unpaired[0].endswith("(SIGNOFF_MODE=func)")


def test_changed_window_uncertainty_fails(tmp_path):
    copy = edited_copy(tmp_path, "-to [get_clocks core_clk] -hold  0.550", "-to [get_clocks core_clk] -hold  0.050")
    run = pair("--pair", str(REFERENCE), str(copy))
    assert run.returncode == 1
    unpaired = [line for line in run.stdout.splitlines() if "UNPAIRED clock" in line]
    assert len(unpaired) == 2
    assert all("set_clock_uncertainty -hold -from @get_clocks[]{axi_clk}" in line for line in unpaired)
