# ----------------------------------------------------------------------
# test_spef_compare.py
# Net-by-net SPEF comparison on equal and broken files
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spef_compare.py"

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "case"
*DATE "{date}"
*VENDOR "{vendor}"
*PROGRAM "{program}"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT {unit} PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 {first}
*2 {second}
*3 u1
*4 u2

*PORTS
a I

*D_NET *1 0.002

*CONN
*P a I
*I *3:A I

*CAP
1 *1:1 0.001
2 *3:A 0.001

*RES
1 *1:1 *3:A {ohms}
*END

*D_NET *2 0.003

*CONN
*I *3:Y O
*I *4:A I

*CAP
1 *3:Y 0.0015
2 *4:A 0.0015

*RES
1 *3:Y *4:A 12.5
*END
"""


def spef(**changes):
    values = dict(date="today", vendor="one", program="extractor", unit="1.12", first="a", second="n1",
                  ohms="20.0")
    values.update(changes)
    return SPEF.format(**values)


def compare(tmp_path, first, second):
    (tmp_path / "first.spef").write_text(first)
    (tmp_path / "second.spef").write_text(second)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "first.spef"), str(tmp_path / "second.spef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_equal_apart_from_program_and_date(tmp_path):
    status, output = compare(tmp_path, spef(), spef(date="tomorrow", vendor="other", program="another"))
    assert status == 0, output
    assert "nets: 2 and 2, 2 equal" in output


def test_name_map_order_does_not_matter(tmp_path):
    swapped = spef().replace("*1 a\n*2 n1", "*1 n1\n*2 a").replace("*D_NET *1 0.002", "*D_NET *9 0.002")
    swapped = swapped.replace("*D_NET *2 0.003", "*D_NET *1 0.003").replace("*D_NET *9 0.002", "*D_NET *2 0.002")
    swapped = swapped.replace("*P a I\n*I *3:A I", "*P a I\n*I *3:A I").replace("1 *1:1 0.001", "1 *2:1 0.001")
    swapped = swapped.replace("1 *1:1 *3:A 20.0", "1 *2:1 *3:A 20.0")
    status, output = compare(tmp_path, spef(), swapped)
    assert status == 0, output


def test_resistance_differs(tmp_path):
    status, output = compare(tmp_path, spef(), spef(ohms="2.0"))
    assert status == 1
    assert "nets differing: 1, such as a" in output


def test_corner_unit_differs(tmp_path):
    status, output = compare(tmp_path, spef(), spef(unit="0.88"))
    assert status == 1
    assert "header differs: *C_UNIT 1.12 PF | *C_UNIT 0.88 PF" in output


def test_missing_net(tmp_path):
    cut = spef().split("*D_NET *2")[0]
    status, output = compare(tmp_path, spef(), cut)
    assert status == 1
    assert "nets only in the first: 1, such as n1" in output


def test_unreadable_line(tmp_path):
    status, output = compare(tmp_path, spef(), spef().replace("*3 u1", "*3 u1 extra"))
    assert status == 1
    assert "unreadable name map line" in output
