# ----------------------------------------------------------------------
# test_handoff.py
# Hand-off read-back checks on good and bad views
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "handoff"
SCRIPTS = ROOT / "scripts"
DOC = ROOT / "doc" / "integration.rst"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def changed(text, old, new):
    assert old in text
    return text.replace(old, new)


def written(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


# ----------------------------------------------------------------------
# Abstract pins
# ----------------------------------------------------------------------

PINS = (CASES / "top.pins").read_text()


def check_pins(tmp_path, pins=PINS, netlist=CASES / "top.v", liberty=CASES / "top.lib"):
    return run("handoff_pins.py", "--level", "xeng_top", "--pins", written(tmp_path, "top.pins", pins),
               "--doc", DOC, "--table", "Pin sides", "--netlist", netlist, "--liberty", liberty, "--keepout")


def test_pins_pass(tmp_path):
    status, output = check_pins(tmp_path)
    assert status == 0, output
    assert "xeng_top abstract pins: PASS" in output
    assert "held by case analysis (1): test_mode" in output


PIN_FAULTS = {
    "port removed": ("pin in_valid Metal3 100.000 160.000 100.720 160.200\n", "",
                     "port in_valid is missing from the LEF"),
    "wrong edge": ("pin out_valid Metal3 299.280 150.000 300.000 150.200",
                   "pin out_valid Metal3 100.000 170.000 100.720 170.200", "pin out_valid is on west, not east"),
    "wrong layer": ("pin clk Metal3 100.000 150.000 100.720 150.200",
                    "pin clk Metal2 100.000 150.000 100.720 150.200", "pin clk is on Metal2, not Metal3"),
    "pin of no row": ("origin", "pin spare Metal3 100.000 140.000 100.720 140.200\norigin",
                      "pin spare is in no row of the table"),
    "keep-out blocked": ("obstruction Metal1 100.000 180.000 280.000 200.000",
                         "obstruction Metal1 100.000 180.000 300.000 200.000", "reaches into the keep-out"),
    "no block size": ("block xeng_top 200.000 100.000\n", "", "no block size"),
    "supply on one edge": ("pin VSS TopMetal2 290.000 130.000 300.000 133.000\n", "",
                           "pin VSS is on west, not east/west"),
}


@pytest.mark.parametrize("fault", PIN_FAULTS)
def test_pins_fail(tmp_path, fault):
    old, new, message = PIN_FAULTS[fault]
    status, output = check_pins(tmp_path, changed(PINS, old, new))
    assert status == 1, output
    assert message in output
    assert "xeng_top abstract pins: FAIL" in output


def test_pins_fail_on_liberty_without_port(tmp_path):
    liberty = written(tmp_path, "top.lib", changed((CASES / "top.lib").read_text(), 'pin("out_ready")', 'pin("out_spare")'))
    status, output = check_pins(tmp_path, liberty=liberty)
    assert status == 1, output
    assert "port out_ready is missing from top.lib" in output


def test_pins_fail_on_missing_table(tmp_path):
    status, output = run("handoff_pins.py", "--level", "xeng_top", "--pins", written(tmp_path, "top.pins", PINS),
                         "--doc", DOC, "--table", "Pin corners", "--netlist", CASES / "top.v")
    assert status == 1, output
    assert "no table 'Pin corners'" in output


# ----------------------------------------------------------------------
# Read-back timing
# ----------------------------------------------------------------------

READBACK = (CASES / "readback.log").read_text()
FIGURES = (CASES / "flow.figures").read_text()
REPORT = (CASES / "final_timing.rpt").read_text()
REPORT_FIGURES = (CASES / "report.figures").read_text()


def check_timing(tmp_path, readback=READBACK, figures=FIGURES, report=REPORT, report_figures=REPORT_FIGURES):
    mode = f"func:{written(tmp_path, 'readback.log', readback)}:{written(tmp_path, 'flow.figures', figures)}"
    return run("handoff_timing.py", "--level", "xeng_top", "--mode", mode,
               "--report", written(tmp_path, "final_timing.rpt", report),
               "--report-figures", written(tmp_path, "report.figures", report_figures))


def test_timing_pass(tmp_path):
    status, output = check_timing(tmp_path)
    assert status == 0, output
    lines = [line for line in output.splitlines() if "(flow " in line]
    assert len(lines) == 2
    assert all(line.endswith("agree") for line in lines)
    assert "xeng_top read-back timing: PASS" in output


def test_timing_explains_output_reference(tmp_path):
    readback = changed(READBACK, "readback setup fast 3.2412", "readback setup fast 3.2900")
    readback = changed(readback, "readback output setup fast 3.6200", "readback output setup fast 3.2900")
    figures = changed(FIGURES, "output setup fast 3.6238", "output setup fast 3.2412")
    status, output = check_timing(tmp_path, readback, figures)
    assert status == 0, output
    assert "explained" in output
    assert "ends at an output" in output


def test_timing_explains_report_reading(tmp_path):
    report = changed(REPORT, "worst slack max 0.104", "worst slack max 0.180")
    report_figures = changed(REPORT_FIGURES, "report setup slow 0.1040", "report setup slow 0.1810")
    status, output = check_timing(tmp_path, report=report, report_figures=report_figures)
    assert status == 0, output
    assert "the report's own constraints give +0.181" in output


TIMING_FAULTS = {
    "slack apart": ("readback setup slow 0.1045", "readback setup slow 0.0700", "agree", "FAIL"),
    "inner paths apart": ("readback inner setup slow 0.1045", "readback inner setup slow 0.0500", "", "FAIL"),
    "partition views": ("readback block hold fast 0.3313", "readback block hold fast 0.2689", "",
                        "paths through the partitions"),
    "spef not matched": ("readback unannotated 0", "Warning 1650: top.spef line 48591, net net9935 not found.\n"
                         "readback unannotated 0", "", "warnings or errors in reading the views"),
    "drivers without parasitics": ("readback unannotated 0", "readback unannotated 12", "",
                                   "12 loaded drivers without parasitics"),
    "figure missing": ("readback hold fast 0.0479\n", "", "", "figure not read"),
    "count missing": ("readback unannotated 0\n", "", "", "no count of unannotated drivers"),
    "session ended": ("readback inner hold fast 0.0479\n", "readback inner hold fast 0.0479\n"
                      "readback session ended with 1\n", "", "warnings or errors"),
}


@pytest.mark.parametrize("fault", TIMING_FAULTS)
def test_timing_fail(tmp_path, fault):
    old, new, _, message = TIMING_FAULTS[fault]
    status, output = check_timing(tmp_path, changed(READBACK, old, new))
    assert status == 1, output
    assert message in output
    assert "xeng_top read-back timing: FAIL" in output


def test_timing_fails_on_report_when_reading_differs_too(tmp_path):
    readback = changed(READBACK, "readback hold slow 0.0670", "readback hold slow -0.5780")
    readback = changed(readback, "readback inner hold slow 0.0670", "readback inner hold slow -0.5780")
    status, output = check_timing(tmp_path, readback)
    assert status == 1, output
    assert "differs from the flow's reading of the same constraints too" in output


def test_timing_fails_on_report_of_another_database(tmp_path):
    report = changed(REPORT, "worst slack min 0.048", "worst slack min 0.120")
    status, output = check_timing(tmp_path, report=report)
    assert status == 1, output
    assert "not of this database" in output


def test_timing_fails_without_report(tmp_path):
    mode = f"func:{written(tmp_path, 'readback.log', READBACK)}:{written(tmp_path, 'flow.figures', FIGURES)}"
    status, output = run("handoff_timing.py", "--level", "xeng_top", "--mode", mode,
                         "--report", tmp_path / "none.rpt", "--report-figures", tmp_path / "none.figures")
    assert status == 1, output
    assert "figure not read" in output


# ----------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------

def write_sdc(tmp_path, raw=(CASES / "written.sdc").read_text(), figures=FIGURES):
    out = tmp_path / "xeng_top.func.sdc"
    status, output = run("handoff_sdc.py", "--raw", written(tmp_path, "written.sdc", raw),
                         "--figures", written(tmp_path, "flow.figures", figures), "--level", "xeng_top",
                         "--mode", "func", "--run", "top-05", "--out", out)
    return status, output, out.read_text() if out.exists() else ""


def test_sdc_stands_alone(tmp_path):
    status, output, text = write_sdc(tmp_path)
    assert status == 0, output
    assert not [line for line in text.splitlines() if line.startswith("source")]
    assert "-library" not in text
    assert "set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {" in text
    assert "#   core_clk   slow      2.925  3.233" in text
    assert "set_clock_latency -source 0.0000 [all_clocks]" in text
    assert "in_data[0] in_data[1]" in text


def test_sdc_fails_without_arrival(tmp_path):
    figures = "\n".join(line for line in FIGURES.splitlines() if "core_clk" not in line)
    status, output, _ = write_sdc(tmp_path, figures=figures)
    assert status == 1
    assert "no clock arrival for reference pin" in output


def test_sdc_fails_on_helper_left(tmp_path):
    raw = (CASES / "written.sdc").read_text() + "source /opt/signoff/sdc.tcl\n"
    status, output, _ = write_sdc(tmp_path, raw=raw)
    assert status == 1
