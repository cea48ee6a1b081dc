# ----------------------------------------------------------------------
# test_current_density.py
# Current density check on good, overloaded and broken grids
# ----------------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "current_density"
SCRIPT = ROOT / "scripts" / "current_density.py"


@pytest.fixture
def grid(tmp_path):
    for name in ("tech.lef", "grid.def", "VDD.current.csv", "VSS.current.csv"):
        shutil.copy(CASES / name, tmp_path / name)
    return tmp_path


def run_check(folder):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--level", "grid", "--ir", str(folder),
         "--def", str(folder / "grid.def"), "--lef", str(folder / "tech.lef")],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def item_line(output, layer, kind, net="VDD"):
    section = output.split(f"net {net}:")[1].split("\nnet ")[0]
    lines = [line for line in section.splitlines() if line.split()[:2] == [layer, kind]]
    assert lines, output
    return lines[0].split()


# Good grid
def test_grid_passes(grid):
    status, output = run_check(grid)
    assert status == 0, output
    assert "current density grid: PASS, 0 items over the limit, worst ratio 0.8333 (VDD Metal2 wire" in output


def test_via_branches_add_up_and_share_the_cuts(grid):
    status, output = run_check(grid)
    fields = item_line(output, "Via1", "via")
    assert fields[4:7] == ["0.6250", "1.0000", "4"], output


def test_width_table_gives_the_wide_limit(grid):
    status, output = run_check(grid)
    fields = item_line(output, "Metal2", "wire")
    assert fields[6:10] == ["2.00", "um", "1.5000", "1.8"], output


# Overloaded grids, each with the item that must fail. The first is the
# overload that was first seen to fail: one rail current scaled up in a
# copy of the partition's current file.
OVERLOADS = {
    "rail current scaled up": (
        "VDD.current.csv", "Metal1,21.0000,10.0000,Metal1,30.0000,10.0000,2.000e-04",
        "Metal1,21.0000,10.0000,Metal1,30.0000,10.0000,6.000e-04", "VDD", "Metal1", "wire"),
    "via array over its cuts": (
        "VDD.current.csv", "Metal1,20.5000,10.0000,Metal2,20.0000,10.0000,4.000e-04",
        "Metal1,20.5000,10.0000,Metal2,20.0000,10.0000,1.100e-03", "VDD", "Via1", "via"),
    "single-cut via": (
        "VDD.current.csv", "Metal1,80.0000,10.0000,Metal2,80.0000,10.0000,1.000e-04",
        "Metal1,80.0000,10.0000,Metal2,80.0000,10.0000,4.100e-04", "VDD", "Via1", "via"),
    "pin segment at minimum width": (
        "VDD.current.csv", "Metal1,30.0000,10.0000,Metal1,30.1000,9.4000,5.000e-05",
        "Metal1,30.0000,10.0000,Metal1,30.1000,9.4000,1.700e-04", "VDD", "Metal1", "pin"),
    "strap under the first table entry": (
        "VDD.current.csv", "Metal2,20.0000,10.0000,Metal2,20.0000,40.0000,3.000e-03",
        "Metal2,20.0000,10.0000,Metal2,20.0000,40.0000,3.700e-03", "VDD", "Metal2", "wire"),
    "ground net": (
        "VSS.current.csv", "Metal2,40.0000,45.0000,TopMetal1,40.0000,45.0000,1.000e-04",
        "Metal2,40.0000,45.0000,TopMetal1,40.0000,45.0000,6.000e-03", "VSS", "TopVia1", "via"),
}


@pytest.mark.parametrize("name", OVERLOADS)
def test_overload_fails(grid, name):
    file_name, old, new, net, layer, kind = OVERLOADS[name]
    edit(grid / file_name, old, new)
    status, output = run_check(grid)
    assert status == 1, output
    assert "FAIL, 1 items over the limit" in output
    assert item_line(output, layer, kind, net)[3] == "1", output


# Inputs that cannot be read must never pass
def remove(path):
    path.unlink()


BROKEN = {
    "missing ground currents": lambda folder: remove(folder / "VSS.current.csv"),
    "missing DEF": lambda folder: remove(folder / "grid.def"),
    "missing LEF": lambda folder: remove(folder / "tech.lef"),
    "unknown layer": lambda folder: edit(folder / "VDD.current.csv", "TopMetal1,20.0000,40.0000,TopMetal1",
                                         "TopMetal1,20.0000,40.0000,TopMetal3"),
    "unparsed current": lambda folder: edit(folder / "VSS.current.csv", "1.000e-04\nMetal1,40", "1.0x-04\nMetal1,40"),
    "short line": lambda folder: edit(folder / "VSS.current.csv", "Metal2,40.0000,20.0000,Metal2,40.0000,45.0000,",
                                      "Metal2,40.0000,20.0000,Metal2,40.0000,"),
    "other header": lambda folder: edit(folder / "VDD.current.csv", "Current", "Current (mA)"),
    "header only": lambda folder: (folder / "VSS.current.csv").write_text(
        (folder / "VSS.current.csv").read_text().splitlines()[0] + "\n"),
    "layer without a limit": lambda folder: edit(folder / "tech.lef", "  DCCURRENTDENSITY AVERAGE 1.4 ;\n", ""),
    "cut-area table": lambda folder: edit(folder / "tech.lef", "DCCURRENTDENSITY AVERAGE 0.4 ;",
                                          "DCCURRENTDENSITY AVERAGE CUTAREA 0.036 ; TABLEENTRIES 0.4 ; ;"),
    "via across two metals": lambda folder: edit(folder / "VSS.current.csv", "Metal2,40.0000,45.0000,TopMetal1",
                                                 "Metal1,40.0000,45.0000,TopMetal1"),
    "net unknown to the DEF": lambda folder: shutil.copy(folder / "VSS.current.csv", folder / "VDDA.current.csv"),
    "unknown via in the DEF": lambda folder: edit(folder / "grid.def", "( 80000 10000 ) Via1_XX", "( 80000 10000 ) Via1_ZZ"),
}


@pytest.mark.parametrize("name", BROKEN)
def test_unreadable_input_is_an_error(grid, name):
    BROKEN[name](grid)
    status, output = run_check(grid)
    assert status == 2, output
    assert "current density grid: ERROR" in output
    assert "PASS" not in output
