# ----------------------------------------------------------------------
# test_check_floorplan.py
# Floorplan check on good and broken placed layouts
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"

TOP_DEF = (CASES / "top.def").read_text()
PARTITION_DEF = (CASES / "partition.def").read_text()


def run_check(tmp_path, level, def_text, lef=CASES / "cells.lef"):
    layout = tmp_path / f"{level}.def"
    layout.write_text(def_text)
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--level", level, "--def", str(layout), "--lef", str(lef),
         "--settings", str(CASES / f"{level}.mk")],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def failed_items(output):
    return {line[:18].strip() for line in output.splitlines() if line[19:23] == "FAIL"}


def changed(text, old, new):
    assert old in text
    return text.replace(old, new)


# Good layouts
def test_top_passes(tmp_path):
    status, output = run_check(tmp_path, "top", TOP_DEF)
    assert status == 0, output
    assert "floorplan check passed" in output


def test_fill_is_not_counted(tmp_path):
    filled = changed(TOP_DEF, "COMPONENTS 12 ;", "COMPONENTS 13 ;\n    - fill_0 case_fill + PLACED ( 2400000 1190000 ) N ;")
    status, output = run_check(tmp_path, "top", filled)
    assert status == 0, output


def test_partition_passes(tmp_path):
    status, output = run_check(tmp_path, "partition", PARTITION_DEF)
    assert status == 0, output


# Broken top layouts, each with the item that must catch it
TOP_FAULTS = {
    "turned SRAM": (
        "( 10080 351540 ) N ;", "( 10080 351540 ) W ;", "macro orientation"),
    "north partition not mirrored": (
        "u_part1 xeng_part + FIXED ( 2315120 1179580 ) FS", "u_part1 xeng_part + FIXED ( 2315120 1179580 ) N",
        "macro orientation"),
    "cell in the keep-out": (
        "u_merger.valid case_scan_flop + PLACED ( 4300000 1250000 )",
        "u_merger.valid case_scan_flop + PLACED ( 4500000 2100000 )", "keep-out cells"),
    "Metal1 rail into the keep-out": (
        "( 10080 2305800 ) ( 4273660 2305800 )", "( 10080 2305800 ) ( 4400000 2305800 )", "keep-out metal"),
    "no routing blockage on Metal3": (
        "    - LAYER Metal3 RECT ( 4283520 1856280 ) ( 4748160 2320920 ) ;\n", "", "keep-out blockage"),
    "output on the north edge": (
        "+ PLACED ( 4747800 1500000 ) N ;", "+ PLACED ( 4000000 2320560 ) N ;", "pin sides"),
    "wide channel between the rows": (
        "u_part0 xeng_part + FIXED ( 346720 1179580 )", "u_part0 xeng_part + FIXED ( 346720 1190000 )", "channels"),
    "plain flop": (
        "u_ingress.valid case_scan_flop", "u_ingress.valid case_flop", "scan flops"),
    "wire on a layer the kit lacks": (
        "NEW TopMetal1 2200", "NEW TopMetal3 2200", "routing layers"),
}


@pytest.mark.parametrize("fault", sorted(TOP_FAULTS))
def test_top_fault_is_caught(tmp_path, fault):
    old, new, item = TOP_FAULTS[fault]
    status, output = run_check(tmp_path, "top", changed(TOP_DEF, old, new))
    assert status == 1, output
    assert item in failed_items(output), output


def test_partition_bank_must_be_mirrored(tmp_path):
    broken = changed(PARTITION_DEF, "u_bank1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1258990 11340 ) FS",
                     "u_bank1.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1258990 11340 ) N")
    status, output = run_check(tmp_path, "partition", broken)
    assert status == 1
    assert "macro orientation" in failed_items(output)


def test_partition_pin_off_the_north_edge(tmp_path):
    broken = changed(PARTITION_DEF, "+ PLACED ( 1900000 1031580 ) N ;", "+ PLACED ( 1954200 500000 ) N ;")
    status, output = run_check(tmp_path, "partition", broken)
    assert status == 1
    assert "pin sides" in failed_items(output)


def test_partition_strap_above_its_layers(tmp_path):
    broken = changed(PARTITION_DEF, "+ ROUTED TopMetal1 2200", "+ ROUTED TopMetal2 2200")
    status, output = run_check(tmp_path, "partition", broken)
    assert status == 1
    assert "routing layers" in failed_items(output)


# Inputs that cannot be read
def test_missing_lef_is_an_error(tmp_path):
    status, output = run_check(tmp_path, "top", TOP_DEF, lef=tmp_path / "absent.lef")
    assert status == 2
    assert "cannot read" in output


def test_unknown_master_is_an_error(tmp_path):
    status, output = run_check(tmp_path, "top", changed(TOP_DEF, "case_logic_wide", "case_logic_unknown"))
    assert status == 2
    assert "no LEF for case_logic_unknown" in output
