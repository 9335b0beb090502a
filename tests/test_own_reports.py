import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = pathlib.Path(FLOW_HOME) / "platforms" / "asap7" / "lib" / "NLDM"
SLOW_RVT_LIBS = [
    LIB_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    LIB_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    LIB_DIR / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
]


def openroad(script, env, timeout=30):
    command = ["openroad", "-no_splash", "-threads", "1", "-exit", str(script)]
    return subprocess.run(command, env={**os.environ, "FLOW_HOME": FLOW_HOME, **env},
                          capture_output=True, text=True, timeout=timeout)


@pytest.fixture(scope="module")
def database(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    built = {}

    def build(case):
        if case not in built:
            path = folder / f"{case}.odb"
            result = openroad(CASES / "build_report_case.tcl",
                              {"VERILOG_FILE": str(CASES / f"{case}.v"), "TOP": case, "ODB_FILE": str(path)})
            assert result.returncode == 0, result.stdout + result.stderr
            built[case] = path
        return built[case]

    return build


def clock_report(odb):
    return openroad(ROOT / "scripts" / "clock_report.tcl", {
        "ODB_FILE": str(odb),
        "SDC_FILE": str(CASES / "report_cases.sdc"),
        "LIB_FILES": " ".join(str(path) for path in SLOW_RVT_LIBS),
        "CORNER_NAME": "slow",
    })


def cell_report(odb):
    return openroad(ROOT / "scripts" / "cell_report.tcl", {"ODB_FILE": str(odb)})


def verdicts(result):
    return [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]


# CLOCK REPORT

def test_clock_report_passes_on_balanced_tree(database):
    result = clock_report(database("clock_balanced"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdicts(result) == ["PASS clock report at slow"]


def test_clock_report_fails_without_tree(database):
    result = clock_report(database("clock_no_tree"))
    assert result.returncode == 1
    assert "FAIL clock report at slow: no clock tree on clk" in result.stdout
    assert not any(line.startswith("PASS") for line in verdicts(result))


def test_clock_report_shows_register_far_from_mean(database):
    result = clock_report(database("clock_unbalanced"))
    assert result.returncode == 0
    assert "r3" in result.stdout


def test_clock_report_fails_without_port_registers(database):
    result = clock_report(database("clock_no_ports"))
    assert result.returncode == 1
    assert "FAIL clock report at slow: no port register of clk found" in result.stdout


def test_clock_report_fails_on_missing_database(tmp_path):
    result = clock_report(tmp_path / "missing.odb")
    assert result.returncode == 1
    assert verdicts(result) == [f"FAIL clock report: cannot read {tmp_path / 'missing.odb'}"]


# CELL REPORT

def test_cell_report_leaves_fill_and_decap_out(database):
    result = cell_report(database("cells_mixed"))
    assert result.returncode == 0, result.stdout + result.stderr
    counts = dict(line.rsplit(None, 1) for line in result.stdout.splitlines()
                  if line.startswith(("cells", "  SLVT", "  taps", "fill")))
    assert counts == {"cells, taps included": "9", "  SLVT (_SL)": "2", "  taps": "2", "fill and decap, not counted": "5"}
    assert verdicts(result) == ["PASS cell report: SLVT share 22.22%, limit 32%"]


def test_cell_report_fails_on_all_slvt(database):
    result = cell_report(database("cells_all_slvt"))
    assert result.returncode == 1
    assert verdicts(result) == ["FAIL cell report: SLVT share 100.00% is above the limit of 32%"]


def test_cell_report_fails_on_empty_design(database):
    result = cell_report(database("cells_empty"))
    assert result.returncode == 1
    assert "holds no standard cells" in result.stdout


def test_cell_report_fails_on_missing_database(tmp_path):
    result = cell_report(tmp_path / "missing.odb")
    assert result.returncode == 1
    assert verdicts(result) == [f"FAIL cell report: cannot read {tmp_path / 'missing.odb'}"]


def test_cell_report_fails_on_file_that_is_no_database(tmp_path):
    path = tmp_path / "text.odb"
    path.write_text("not a database\n")
    result = cell_report(path)
    assert result.returncode == 1
    assert verdicts(result) == [f"FAIL cell report: cannot read {path}: database file is not an OpenDB Database"]
