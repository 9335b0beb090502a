import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
RESULTS = pathlib.Path(os.environ.get("FLOW_WORK", ROOT / "build" / "flow")) / "results"


def check(config, placed=RESULTS / "3_3_place_gp.def"):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--config", str(config),
               "--floorplan-def", str(RESULTS / "2_floorplan.def"), "--placed-def", str(placed)]
    return subprocess.run(command, capture_output=True, text=True)


def test_flow_passes():
    result = check(ROOT / "flow" / "config.mk")
    assert result.returncode == 0, result.stdout + result.stderr


def test_signal_routing_on_m9_fails():
    result = check(ROOT / "tests" / "cases" / "config_signal_on_m9.mk")
    assert result.returncode == 1
    assert "MAX_ROUTING_LAYER is M9, not M7" in result.stdout


def test_moved_fill_pin_fails(tmp_path):
    text = (RESULTS / "3_3_place_gp.def").read_text()
    statement = re.search(r"- fill_out\[0\] .*?;", text, re.S).group(0)
    moved = re.sub(r"(PLACED|FIXED) \( (\d+) ", lambda match: f"{match.group(1)} ( {int(match.group(2)) + 5000} ", statement)
    placed = tmp_path / "moved_pin.def"
    placed.write_text(text.replace(statement, moved))
    result = check(ROOT / "flow" / "config.mk", placed)
    assert result.returncode == 1
    assert "fill bit 0 has its pins at" in result.stdout
