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


def run_check(folder, *options):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--level", "grid", "--ir", str(folder),
         "--def", str(folder / "grid.def"), "--lef", str(folder / "tech.lef"), *options],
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
        "Metal1,30.0000,10.0000,Metal1,30.1000,9.4000,1.700e-04", "VDD", "Metal1", "pin?"),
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


# ----------------------------------------------------------------------
# Segments in placed macro pins
# ----------------------------------------------------------------------

# Pin VSS! is named by its net in the DEF. Pin VDD! is not, so it is found by its use.
MACRO_LEF = """\
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  SYMMETRY X Y R90 ;
  PIN VSS!
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal2 ;
        RECT 1 1 4 3 ;
    END
  END VSS!
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal2 ;
        RECT 10 4 10.3 9 ;
    END
  END VDD!
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 12 0 12.2 0.2 ;
    END
  END D
  OBS
    LAYER Metal1 ;
      RECT 0 0 20 10 ;
  END
END ram

END LIBRARY
"""
PLACE = (50.0, 25.0)

# Segment inside the 3 um by 2 um VSS! rectangle, in the macro's frame, for
# each orientation. None of them lies in the rectangle of another orientation.
ORIENTED = {
    "N":  ((3.5, 1.5), (3.9, 1.5)),
    "S":  ((17.0, 8.0), (18.0, 8.0)),
    "FN": ((17.0, 2.0), (18.0, 2.0)),
    "FS": ((2.0, 8.0), (3.0, 8.0)),
    "W":  ((8.0, 2.0), (8.0, 3.0)),
    "E":  ((2.0, 17.0), (2.0, 18.0)),
    "FW": ((8.0, 17.0), (8.0, 18.0)),
    "FE": ((1.5, 3.5), (1.5, 3.9)),
}


def place_macro(folder, orientation):
    (folder / "ram.lef").write_text(MACRO_LEF)
    edit(folder / "grid.def", "COMPONENTS 0 ;\nEND COMPONENTS",
         f"COMPONENTS 1 ;\n    - u_ram ram + FIXED ( {PLACE[0] * 1000:.0f} {PLACE[1] * 1000:.0f} ) {orientation} ;\n"
         "END COMPONENTS")
    edit(folder / "grid.def", "- VSS ( * VSS )", "- VSS ( * VSS ) ( * VSS! )")


def add_segment(folder, net, start, end, current):
    x0, y0 = (PLACE[0] + start[0], PLACE[1] + start[1])
    x1, y1 = (PLACE[0] + end[0], PLACE[1] + end[1])
    with open(folder / f"{net}.current.csv", "a") as stream:
        stream.write(f"Metal2,{x0:.4f},{y0:.4f},Metal2,{x1:.4f},{y1:.4f},{current:.3e}\n")


def run_with_macro(folder):
    return run_check(folder, "--macro-lef", str(folder / "ram.lef"))


@pytest.mark.parametrize("orientation", ORIENTED)
def test_segment_in_a_placed_pin_takes_its_width(grid, orientation):
    place_macro(grid, orientation)
    add_segment(grid, "VSS", *ORIENTED[orientation], 1.0e-3)
    status, output = run_with_macro(grid)
    assert status == 0, output
    fields = item_line(output, "Metal2", "pin", "VSS")
    assert fields[2:8] == ["1", "0", "0.2778", "1.0000", "2.00", "um"], output


def test_segment_in_an_unknown_pin_takes_the_minimum_width(grid):
    place_macro(grid, "FS")
    add_segment(grid, "VSS", *ORIENTED["FS"], 1.0e-3)
    status, output = run_check(grid)
    assert status == 1, output
    fields = item_line(output, "Metal2", "pin?", "VSS")
    assert fields[2:8] == ["1", "1", "2.5000", "1.0000", "0.20", "um"], output


def test_pin_of_the_other_net_is_not_used(grid):
    place_macro(grid, "N")
    add_segment(grid, "VDD", *ORIENTED["N"], 1.0e-5)
    status, output = run_with_macro(grid)
    assert status == 0, output
    assert item_line(output, "Metal2", "pin?", "VDD")[6] == "0.20", output


def test_narrow_pin_over_the_limit_fails(grid):
    place_macro(grid, "N")
    add_segment(grid, "VDD", (10.15, 5.0), (10.15, 8.0), 1.0e-3)
    status, output = run_with_macro(grid)
    assert status == 1, output
    assert "FAIL, 1 items over the limit, worst ratio 1.8519 (VDD Metal2 pin at" in output
    fields = item_line(output, "Metal2", "pin", "VDD")
    assert fields[2:8] == ["1", "1", "1.8519", "1.0000", "0.30", "um"], output


BROKEN_MACROS = {
    "missing macro LEF": lambda folder: remove(folder / "ram.lef"),
    "LEF without a macro": lambda folder: shutil.copy(folder / "tech.lef", folder / "ram.lef"),
    "macro LEF cut short": lambda folder: edit(folder / "ram.lef", "END ram\n\nEND LIBRARY\n", ""),
    "macro without a size": lambda folder: edit(folder / "ram.lef", "  SIZE 20 BY 10 ;\n", ""),
    "unknown orientation": lambda folder: edit(folder / "grid.def", " ) N ;", " ) NE ;"),
}


@pytest.mark.parametrize("name", BROKEN_MACROS)
def test_unreadable_macro_input_is_an_error(grid, name):
    place_macro(grid, "N")
    add_segment(grid, "VSS", *ORIENTED["N"], 1.0e-3)
    BROKEN_MACROS[name](grid)
    status, output = run_with_macro(grid)
    assert status == 2, output
    assert "current density grid: ERROR" in output
    assert "PASS" not in output
