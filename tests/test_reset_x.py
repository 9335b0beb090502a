import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def check(tmp_path, *replacements):
    command = [sys.executable, str(ROOT / "scripts" / "reset_x_check.py"), "--work", str(tmp_path / "work")]
    for original, text in replacements:
        copy = tmp_path / pathlib.Path(original).name
        copy.write_text(text)
        command += ["--replace", f"{original}={copy}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout.strip().splitlines()[-1], result.stdout


def without(original, line):
    text = (ROOT / original).read_text()
    assert text.count(line) == 1, line
    return original, text.replace(line, "")


def test_rtl_passes(tmp_path):
    code, last, output = check(tmp_path)
    assert code == 0, output
    assert last == "RESET X PASS 5 runs"


def test_occupancy_without_reset_fails(tmp_path):
    code, last, output = check(tmp_path, without("rtl/mou_ingress.sv", "      stored <= 3'd0;\n"))
    assert code == 1
    assert "ch0_req_valid is x after both resets ended" in output
    assert last.startswith("RESET X FAIL 5 of 5 runs")


def test_ready_without_reset_fails(tmp_path):
    code, last, output = check(tmp_path, without("rtl/mou_ingress.sv", "      req_ready <= 1'b0;\n"))
    assert code == 1
    assert "req0_ready is x, not low, while its domain is in reset" in output
    assert last.startswith("RESET X FAIL 5 of 5 runs")


def test_apb_ready_without_reset_fails(tmp_path):
    code, last, output = check(tmp_path, without("rtl/mou_apb.sv", "      apb_pready <= 1'b0;\n"))
    assert code == 1
    assert "apb_pready is x, not low, while its domain is in reset" in output
    assert last.startswith("RESET X FAIL 5 of 5 runs")


def test_copy_that_does_not_compile_fails(tmp_path):
    code, last, output = check(tmp_path, ("rtl/mou_fill.sv", "module mou_fill (\n"))
    assert code == 1
    assert last.startswith("RESET X FAIL iverilog failed")
