# ----------------------------------------------------------------------
# test_antenna_strict.py
# Judge of the strict antenna check on small reports
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "antenna_strict.py"

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
CATEGORIES = [f"Ant.b_{name}" for name in METALS] + [f"Ant.d_{name}" for name in VIAS] + ["Ant.a"]


def item(category, values, cell="xeng_top"):
    lines = "".join(f"<value>{text}</value>" for text in values)
    return (f"<item><category>'{category}'</category><cell>{cell}</cell>"
            f"<values><value>polygon: (0,0;0,1;0.13,1;0.13,0)</value>{lines}</values></item>")


def report(items, categories=CATEGORIES):
    heads = "".join(f"<category><name>'{name}'</name></category>" for name in categories)
    return (f"<?xml version='1.0' encoding='utf-8'?><report-database><categories>{heads}</categories>"
            f"<items>{''.join(items)}</items></report-database>")


def judge(tmp_path, text):
    path = tmp_path / "antenna.lyrdb"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), "judge", "--report", str(path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_empty_report_passes(tmp_path):
    code, output = judge(tmp_path, report([]))
    assert code == 0, output
    assert "antenna strict: PASS" in output


def test_ratio_within_the_bound_passes(tmp_path):
    code, output = judge(tmp_path, report([item("Ant.b_Metal3", ["[#sum_m1_m3] float: 212.5"])]))
    assert code == 0, output
    assert "worst ratio 212.5" in output


def test_ratio_over_the_bound_fails(tmp_path):
    code, output = judge(tmp_path, report([item("Ant.b_Metal2", ["[#sum_m1_m2] float: 220.1"])]))
    assert code == 1
    assert "antenna strict: FAIL" in output


def test_via_marker_fails(tmp_path):
    code, output = judge(tmp_path, report([item("Ant.d_Via2", ["[#sum_v1_v2] float: 21"])]))
    assert code == 1, output


def test_other_category_fails(tmp_path):
    code, output = judge(tmp_path, report([item("Ant.a", ["[#ratio] float: 1"])]))
    assert code == 1, output


def test_marker_without_its_ratio_fails(tmp_path):
    code, output = judge(tmp_path, report([item("Ant.b_Metal4", ["[#sum_m1_m3] float: 10"])]))
    assert code == 1
    assert "unreadable: 1" in output


def test_missing_category_fails(tmp_path):
    code, output = judge(tmp_path, report([], CATEGORIES[1:]))
    assert code == 1
    assert "lacks the categories Ant.b_Metal1" in output


def test_unreadable_report_fails(tmp_path):
    code, output = judge(tmp_path, "<report-database><items>")
    assert code == 1
    assert "unreadable" in output
