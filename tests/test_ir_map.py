import csv
import json
import pathlib
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ir"


def ir_map(tmp_path, voltages=CASES, report=CASES / "report.json", supply="0.70"):
    output = tmp_path / "out"
    command = [sys.executable, str(ROOT / "scripts" / "ir_map.py"), "--voltages", str(voltages), "--report", str(report),
               "--limits", str(ROOT / "signoff" / "mou.limits.toml"), "--supply", supply, "--output", str(output)]
    return subprocess.run(command, capture_output=True, text=True), output


def test_worst_points_and_picture(tmp_path):
    result, output = ir_map(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = list(csv.DictReader(open(output / "ir_worst.csv")))
    vdd = [row for row in rows if row["rail"] == "VDD"]
    vss = [row for row in rows if row["rail"] == "VSS"]
    assert (vdd[0]["instance"], vdd[0]["drop_mv"], vdd[0]["drop_pct"]) == ("i1", "18.00", "2.571")
    assert (vss[0]["instance"], vss[0]["x_um"], vss[0]["drop_mv"], vss[0]["drop_pct"]) == ("i2", "20.000", "21.00", "3.000")
    # i2 of VDD shares i1's 5 um square, so it is not listed
    assert [row["instance"] for row in vdd] == ["i1", "macro0", "i4", "i3", "i0"]
    assert "Estimate: Register files at 5.0 mW of 20.0 mW in all" in result.stdout
    assert "<!-- Written by scripts/ir_map.py" in (output / "ir_map.svg").read_text()
    picture = ElementTree.parse(output / "ir_map.svg").getroot()
    text = " ".join(element.text or "" for element in picture.iter("{http://www.w3.org/2000/svg}text"))
    assert "estimate" in text and "Register files at 5.0 mW" in text and "limit 2.4%" in text
    assert text.count("VDD") >= 6 and text.count("VSS") >= 6


def test_voltages_above_the_supply_fail(tmp_path):
    result, _ = ir_map(tmp_path, supply="0.63")
    assert result.returncode == 1
    assert "FAIL IR map: VDD has a node 69.0 mV beyond the 0.63 V supply" in result.stdout


def test_voltages_of_another_supply_fail(tmp_path):
    result, _ = ir_map(tmp_path, supply="0.77")
    assert result.returncode == 1
    assert "every VDD node is at least 71.0 mV from the rail, so" in result.stdout
    assert "was not made at 0.77 V" in result.stdout


def test_report_without_macro_power_fails(tmp_path):
    report = tmp_path / "report.json"
    figures = json.load(open(CASES / "report.json"))
    del figures["figures"]["macro_power_mw"]
    report.write_text(json.dumps(figures))
    result, _ = ir_map(tmp_path, report=report)
    assert result.returncode == 1
    assert "has no macro_power_mw" in result.stdout


def test_missing_rail_fails(tmp_path):
    voltages = tmp_path / "ir"
    voltages.mkdir()
    shutil.copy(CASES / "VDD.voltage.csv", voltages)
    result, _ = ir_map(tmp_path, voltages=voltages)
    assert result.returncode == 1
    assert "VSS.voltage.csv does not exist" in result.stdout
