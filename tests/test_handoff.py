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


def test_pins_pass_on_derivative_table(tmp_path):
    status, output = run("handoff_pins.py", "--level", "xeng_top8", "--pins", written(tmp_path, "top.pins", PINS),
                         "--doc", DOC, "--table", "Pin sides of xeng_top8", "--netlist", CASES / "top.v",
                         "--liberty", CASES / "top.lib", "--keepout")
    assert status == 0, output
    assert "xeng_top8 abstract pins: PASS" in output


def test_pins_fail_on_missing_table(tmp_path):
    status, output = run("handoff_pins.py", "--level", "xeng_top", "--pins", written(tmp_path, "top.pins", PINS),
                         "--doc", DOC, "--table", "Pin corners", "--netlist", CASES / "top.v")
    assert status == 1, output
    assert "no table 'Pin corners'" in output


# ----------------------------------------------------------------------
# View names of both builds
# ----------------------------------------------------------------------

def view_names(cells):
    result = subprocess.run(["make", "-s", "--no-print-directory", "handoff-names", f"CELLS={cells}"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout.split()


def expected_names(part, top):
    corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
    names = []
    for level in (part, top):
        names += [f"{level}.gds", f"{level}.lef", f"{level}.v"]
        for corner in corners:
            names += [f"{level}_{corner}.lib", f"{level}_shift_{corner}.lib", f"{level}_{corner}.spef"]
        names += [f"{level}.func.sdc", f"{level}.shift.sdc"]
    return names


def test_released_view_names_unchanged():
    assert view_names(6) == expected_names("xeng_part", "xeng_top")


def test_derivative_view_names_carry_the_level():
    derivative = view_names(8)
    assert derivative == expected_names("xeng_part8", "xeng_top8")
    assert not set(derivative) & set(view_names(6))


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


def test_timing_explains_output_reference_of_the_flow(tmp_path):
    figures = changed(FIGURES, "\nsetup fast 3.2412", "\nsetup fast 3.1900")
    figures = changed(figures, "output setup fast 3.6238", "output setup fast 3.1900")
    readback = changed(READBACK, "readback output setup fast 3.6200", "readback output setup fast 3.3000")
    status, output = check_timing(tmp_path, readback, figures)
    assert status == 0, output
    assert "the flow's worst path ends at an output" in output


def test_timing_fails_on_flow_output_beyond_the_spread(tmp_path):
    figures = changed(FIGURES, "\nsetup fast 3.2412", "\nsetup fast 2.9000")
    figures = changed(figures, "output setup fast 3.6238", "output setup fast 2.9000")
    status, output = check_timing(tmp_path, figures=figures)
    assert status == 1, output
    assert "paths to outputs" in output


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


# ----------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------

FACTS = (CASES / "access.facts").read_text()


def check_access(tmp_path, facts=FACTS, drc=""):
    return run("handoff_access.py", "check", "--level", "xeng_top", "--facts", written(tmp_path, "access.facts", facts),
               "--drc", written(tmp_path, "access.drc", drc))


def test_access_pass(tmp_path):
    status, output = check_access(tmp_path)
    assert status == 0, output
    assert "2 of    2 wired from outside the outline (Metal2 1, Metal3 1)" in output
    assert "1 of    1 VDD on TopMetal2 west" in output
    assert "1 of    1 VSS on TopMetal2 east" in output
    assert "xeng_top pin access: PASS" in output


ACCESS_FAULTS = {
    "wire short of the pin": ("wire in_valid 3 Metal3 0.380 70.000 50.580", "wire in_valid 3 Metal3 0.380 70.000 49.580",
                              "net in_valid is open between its port and the block's pin"),
    "via left out": ("wire s_axi_awvalid 8 Via2 110.005 119.905 110.195 120.095\n"
                     "wire s_axi_awvalid 8 Metal3 109.900 119.900 110.300 120.100\n", "",
                     "net s_axi_awvalid is open"),
    "no wire": ("wire in_valid 3 Metal3 0.380 70.000 50.580 70.200\n", "", "net in_valid has no wire"),
    "no port": ("port in_valid 1 Metal3 0.000 70.000 0.720 70.200\n", "", "net in_valid lacks its port"),
    "strap short of the pin": ("strap VDD 13 TopMetal2 20.000 60.000 60.000", "strap VDD 13 TopMetal2 20.000 60.000 50.000",
                               "supply pin VDD on TopMetal2 at 50.00 60.00 60.00 66.00 is reached by no strap"),
    "strap on another net": ("strap VSS 16 TopMetal2 140.000", "strap VDD 16 TopMetal2 140.000",
                             "supply pin VSS on TopMetal2 at 140.00"),
    "straps apart": ("strap VDD 14 TopVia2 21.000 61.000 25.000 65.000\n", "strap VDD 18 TopVia2 21.000 61.000 25.000 65.000\n",
                     "the chip's straps of VDD fall into 2 parts"),
    "grid open": ("grid VSS whole", "grid VSS open PSM-0069", "the grid check finds VSS open PSM-0069"),
    "grid verdict missing": ("grid VSS whole\n", "", "no verdict of the grid check on VSS"),
    "no supply pins": ("supply_pin VDD 10 TopMetal2 50.000 60.000 60.000 66.000\n"
                       "supply_pin VSS 11 TopMetal2 140.000 80.000 150.000 86.000\n", "", "the block has no supply pins"),
    "line not understood": ("net in_valid\n", "net in_valid Metal3\n", "line not understood"),
    "no outline": ("block xeng_top 50.000 50.000 150.000 100.000\n", "", "no block outline"),
}


@pytest.mark.parametrize("fault", ACCESS_FAULTS)
def test_access_fail(tmp_path, fault):
    old, new, message = ACCESS_FAULTS[fault]
    status, output = check_access(tmp_path, changed(FACTS, old, new))
    assert status == 1, output
    assert message in output
    assert "xeng_top pin access: FAIL" in output


def test_access_fails_on_rule_violation(tmp_path):
    status, output = check_access(tmp_path, drc=(CASES / "short.drc").read_text())
    assert status == 1, output
    assert "rule check       1 violations" in output
    assert "Short of net:in_valid inst:u_block on Metal3" in output


def test_access_fails_on_violation_not_understood(tmp_path):
    status, output = check_access(tmp_path, drc="violation type: Short\n\tsrcs: net:in_valid\n")
    assert status == 1, output
    assert "a violation not understood" in output


def test_access_fails_without_facts(tmp_path):
    status, output = run("handoff_access.py", "check", "--level", "xeng_top", "--facts", tmp_path / "none",
                         "--drc", written(tmp_path, "access.drc", ""))
    assert status == 1, output
    assert "not read" in output


def test_bury_moves_pins_in_from_their_edge(tmp_path):
    out = tmp_path / "bad.lef"
    status, output = run("handoff_access.py", "bury", "--lef", CASES / "block.lef", "--out", out,
                         "--pin", "VDD", "--pin", "in_valid")
    assert status == 0, output
    text = out.read_text()
    assert "RECT  1 10 11 16 ;" in text
    assert "RECT  90 10 100 16 ;" in text
    assert "RECT  1 20 1.72 20.2 ;" in text


def test_bury_refuses_pin_off_the_edge(tmp_path):
    status, output = run("handoff_access.py", "bury", "--lef", CASES / "block.lef", "--out", tmp_path / "bad.lef",
                         "--pin", "spare")
    assert status == 1
    assert "touches no edge" in output


# ----------------------------------------------------------------------
# Timing views at the ports
# ----------------------------------------------------------------------

def test_port_constraints_count_from_clock_ports(tmp_path):
    out = tmp_path / "slow.sdc"
    status, output = run("handoff_ports.py", "sdc", "--sdc", CASES / "ports.sdc", "--corner", "slow",
                         "--free", "scan_en", "--out", out)
    assert status == 0, output
    text = out.read_text()
    assert "-reference_pin" not in text
    assert "set_driving_cell" not in text
    assert "set_case_analysis 1 [get_ports {scan_en}]" not in text
    assert "set_case_analysis 1 [get_ports {test_mode}]" in text
    assert "set_timing_derate -late 1.0500" in text
    assert "set_input_delay 12.6780 -clock [get_clocks {core_clk}] -max -add_delay [get_ports { in_data[0]" in text
    assert "set_input_delay 2.4230 -clock [get_clocks {core_clk}] -min" in text
    assert "set_output_delay 7.5770 -clock [get_clocks {core_clk}] -max" in text
    assert "set_output_delay -2.6780 -clock [get_clocks {core_clk}] -min" in text


def test_port_constraints_need_the_corner(tmp_path):
    status, output = run("handoff_ports.py", "sdc", "--sdc", CASES / "ports.sdc", "--corner", "typ",
                         "--out", tmp_path / "typ.sdc")
    assert status == 1
    assert "no arrival of core_clk at typ" in output


def test_port_constraints_need_the_header_reference(tmp_path):
    sdc = changed((CASES / "ports.sdc").read_text(), "#   reference of core_clk", "#   register of core_clk")
    status, output = run("handoff_ports.py", "sdc", "--sdc", written(tmp_path, "ports.sdc", sdc), "--corner", "slow",
                         "--out", tmp_path / "slow.sdc")
    assert status == 1
    assert "is not the header's reference of core_clk" in output


def test_wrapper_holds_one_instance(tmp_path):
    out = tmp_path / "wrapper.v"
    status, output = run("handoff_ports.py", "wrapper", "--netlist", CASES / "top.v", "--out", out)
    assert status == 0, output
    text = out.read_text()
    assert text.startswith("module xeng_top_view (clk, rst_n, in_valid, in_data,")
    assert "  input [1:0] in_data;" in text
    assert "  output in_ready;" in text
    assert "xeng_top u_view (.clk(clk), .rst_n(rst_n)," in text


VIEW_PORTS = (CASES / "view.ports").read_text()
FLOW_PORTS = (CASES / "flow.ports").read_text()


def check_ports(tmp_path, view=VIEW_PORTS, flow=FLOW_PORTS):
    corner = f"slow:{written(tmp_path, 'view.ports', view)}:{written(tmp_path, 'flow.ports', flow)}"
    return run("handoff_ports.py", "check", "--level", "xeng_top", "--mode", "shift", "--sdc", CASES / "ports.sdc",
               "--corner", corner)


def test_ports_pass(tmp_path):
    status, output = check_ports(tmp_path)
    assert status == 0, output
    assert "xeng_top  shift slow    3 ports  worst setup   -3 ps (in_data[0], +27.692 against +27.695)" in output
    assert "setup of asynchronous input rst_n: +3.945 in the view against +3.310 (+635 ps)" in output
    assert "xeng_top shift view ports: PASS" in output


PORT_FAULTS = {
    "slack apart": ("port in_ready output setup 28.1470", "port in_ready output setup 28.1100",
                    "setup of port in_ready: +28.110 in the view against +28.149 (-39 ps)"),
    "reset beyond the tree": ("port rst_n input setup 3.9450", "port rst_n input setup 6.5000",
                              "setup of port rst_n: +6.500 in the view against +3.310"),
    "reset pessimistic": ("port rst_n input setup 3.9450", "port rst_n input setup 3.0000",
                          "setup of port rst_n: +3.000 in the view against +3.310"),
    "check only in the view": ("port scan_en input setup none", "port scan_en input setup 30.0000",
                               "setup of port scan_en is timed only in the view"),
    "port missing": ("port in_data[1] input setup 27.7010 hold 0.3160\n", "",
                     "port in_data[1] is timed only on the database"),
    "session cut short": ("ports done\n", "", "did not finish its list of ports"),
    "warning in the view": ("ports done\n", "Warning: view.lib line 12, unknown attribute.\nports done\n",
                            "warnings or errors in reading the view"),
    "line not understood": ("port in_ready output setup 28.1470 hold 0.9300", "port in_ready output 28.1470",
                            "line not understood"),
}


@pytest.mark.parametrize("fault", PORT_FAULTS)
def test_ports_fail(tmp_path, fault):
    old, new, message = PORT_FAULTS[fault]
    status, output = check_ports(tmp_path, view=changed(VIEW_PORTS, old, new))
    assert status == 1, output
    assert message in output
    assert "xeng_top shift view ports: FAIL" in output
