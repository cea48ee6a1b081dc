# ----------------------------------------------------------------------
# test_rc_compare.py
# Estimate comparison on a small case and broken inputs
# ----------------------------------------------------------------------

import csv
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "rc_compare"
SCRIPT = ROOT / "scripts" / "rc_compare.py"

EXTRACTED = (CASES / "extracted.spef").read_text()
ESTIMATE = (CASES / "estimate.spef").read_text()
KINDS = (CASES / "kinds.csv").read_text()


def run(tmp_path, command, extracted=EXTRACTED, estimate=ESTIMATE, kinds=KINDS):
    (tmp_path / "extracted.spef").write_text(extracted)
    (tmp_path / "estimate.spef").write_text(estimate)
    (tmp_path / "kinds.csv").write_text(kinds)
    arguments = [sys.executable, str(SCRIPT), command, "--lef", str(CASES / "tech.lef"),
                 "--platform", str(CASES / "setRC.tcl"), "--kinds", str(tmp_path / "kinds.csv"),
                 "--extracted", str(tmp_path / "extracted.spef"), "--routed", str(CASES / "routed_lengths.csv")]
    if command == "sets":
        arguments += ["--out", str(tmp_path)]
    else:
        arguments += ["--global-route", str(CASES / "global_route_lengths.txt"),
                      "--loads", str(CASES / "pin_loads.csv"),
                      "--estimate", f"platform={tmp_path / 'estimate.spef'}", "--nets", str(tmp_path / "nets.csv")]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def without_net(spef, index):
    """The SPEF text with one D_NET taken out."""
    return re.sub(rf"\*D_NET \*{index} .*?\*END\n", "", spef, flags=re.S)


def changed(text, old, new):
    assert old in text
    return text.replace(old, new, 1)


# Good case
def test_case_passes(tmp_path):
    status, output = run(tmp_path, "compare")
    assert status == 0, output
    assert "Signal nets compared 4, left out without wires 1" in output
    assert "Clock nets left out 1" in output
    row = next(line.split() for line in output.splitlines() if line.startswith("platform  1.000"))
    assert row[1:5] == ["1.000", "0.000", "-", "0.500"], output


def test_elmore_of_a_chain(tmp_path):
    status, output = run(tmp_path, "compare")
    assert status == 0, output
    with open(tmp_path / "nets.csv") as handle:
        rows = {row["net"]: row for row in csv.DictReader(handle)}
    # 22.2 ohm into 3 fF, then 22.2 ohm into the sink's 0.5 fF and its 2 fF pin
    assert float(rows["n1"]["ext_elmore_ps"]) == 0.1221
    # The estimate has half the resistance, so half the delay
    assert float(rows["n1"]["elmore_ps"]) == 0.061
    assert float(rows["n3"]["ext_cap_ff"]) == 6.1


def test_fit_gives_the_case_values(tmp_path):
    status, output = run(tmp_path, "sets")
    assert status == 0, output
    fitted = (tmp_path / "extraction_fit_rc.tcl").read_text()
    assert "set_layer_rc -layer Metal2    -resistance 0.00044 -capacitance 0.00015" in fitted
    assert "set_layer_rc -via   Via2      -resistance 0.02" in fitted
    kit = (tmp_path / "kit_sheet.tcl").read_text()
    assert "set_layer_rc -layer Metal3    -resistance 0.000515\n" in kit


# The bad input that was first seen to fail: a net with wires that the
# estimate lacks
def test_net_missing_from_estimate_fails(tmp_path):
    status, output = run(tmp_path, "compare", estimate=without_net(ESTIMATE, 3))
    assert status == 1, output
    assert "rc compare: FAIL: net n3 has wires but is missing from platform" in output


def test_net_missing_from_extraction_fails(tmp_path):
    status, output = run(tmp_path, "compare", extracted=without_net(EXTRACTED, 4))
    assert status == 1, output
    assert "net n4 has wires but is missing from the extraction" in output


def test_unparsed_line_fails(tmp_path):
    status, output = run(tmp_path, "compare", extracted=changed(EXTRACTED, "*RES\n", "*RES\n*INDUC 1 2\n"))
    assert status == 1, output
    assert "line not understood: *INDUC 1 2" in output


def test_total_unlike_its_entries_fails(tmp_path):
    status, output = run(tmp_path, "compare", estimate=changed(ESTIMATE, "*D_NET *1 0.0015", "*D_NET *1 0.0025"))
    assert status == 1, output
    assert "net n1 totals 0.0025 pF" in output


def test_net_unknown_to_layout_fails(tmp_path):
    status, output = run(tmp_path, "sets", kinds=changed(KINDS, "n4,signal\n", ""))
    assert status == 1, output
    assert "net n4 of the extraction is not in the layout's tables" in output
