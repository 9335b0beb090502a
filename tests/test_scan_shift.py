import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
GOOD = ROOT / "tests" / "cases" / "scan_two_chains.v"


def shift(tmp_path, *edits):
    text = GOOD.read_text()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), str(netlist), "--work", str(tmp_path / "work")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else result.stderr, result.stdout


def test_two_chains_pass(tmp_path):
    code, last, output = shift(tmp_path)
    assert code == 0, output
    assert last == "SCAN SHIFT PASS 2 chains, 5 flops"
    assert "    0  clk           3 no" in output
    assert "    1  pclk          2 no" in output


def test_tied_scan_input_fails(tmp_path):
    code, last, output = shift(tmp_path,
                               (" wire d1;\n", " wire d1;\n wire tie_low;\n TIELOx1_ASAP7_75t_L tie (.L(tie_low));\n"),
                               (".SI(q0));", ".SI(tie_low));"))
    assert code == 1
    assert last.startswith("SCAN SHIFT FAIL")
    assert "broken chain at reg_a[1]$_DFF_P_: SI is driven by cell TIELOx1_ASAP7_75t_L tie pin L" in output
    assert "2 scan flops are on no chain" in output
    assert "    1  pclk          2 no             128  pass" in output


def test_flops_swapped_between_chains_fail(tmp_path):
    code, last, output = shift(tmp_path, (".SI(q0));", ".SI(q_swap));"), (".SI(q3));", ".SI(q0));"), (".SI(q_swap));", ".SI(q3));"))
    assert code == 1
    assert last.startswith("SCAN SHIFT FAIL")
    assert "chain 0: ends at reg_b[1]$_DFF_P_ but scan_out[0] is driven by flop reg_a[2]$_DFF_P_" in output
    assert "chain 1: ends at reg_a[2]$_DFF_P_ but scan_out[1] is driven by flop reg_b[1]$_DFF_P_" in output


def test_flop_on_two_chains_fails(tmp_path):
    code, last, output = shift(tmp_path, (".SI(net4));", ".SI(q0));"))
    assert code == 1
    assert "flop reg_a[0]$_DFF_P_ feeds the scan inputs of reg_a[1]$_DFF_P_, reg_b[0]$_DFF_P_" in output
    assert "chain 1: scan_in[1] drives 0 scan inputs" in output


def test_chain_across_clocks_fails(tmp_path):
    code, last, output = shift(tmp_path, ("(.CLK(pclk),\n    .QN(q3)", "(.CLK(clk),\n    .QN(q3)"))
    assert code == 1
    assert "chain 1: mixes clocks clk, pclk" in output


def test_flop_on_no_chain_fails(tmp_path):
    extra = " SDFHx1_ASAP7_75t_L \\reg_c$_DFF_P_  (.CLK(clk),\n    .QN(q5),\n    .D(d0),\n    .SE(net2),\n    .SI(q5));\n"
    code, last, output = shift(tmp_path, (" wire d1;\n", " wire d1;\n wire q5;\n"), ("endmodule", extra + "endmodule"))
    assert code == 1
    assert "1 scan flops are on no chain (for example reg_c$_DFF_P_)" in output


def test_clock_gate_closed_in_shift_fails(tmp_path):
    code, last, output = shift(tmp_path,
                               (" wire d1;\n", " wire d1;\n wire tie_low;\n TIELOx1_ASAP7_75t_L tie (.L(tie_low));\n"),
                               (".ENA(enable),\n    .SE(net2)", ".ENA(enable),\n    .SE(tie_low)"))
    assert code == 1
    assert "    1  pclk          2 no             129  pass" in output
    assert "chain 0: scan_out is X in 128 of 128 cycles" in output
    assert last == "SCAN SHIFT FAIL 1 problems on 2 chains"


def test_flop_out_of_shift_mode_fails(tmp_path):
    code, last, output = shift(tmp_path,
                               (" wire d1;\n", " wire d1;\n wire tie_low;\n TIELOx1_ASAP7_75t_L tie (.L(tie_low));\n"),
                               (".D(q0),\n    .SE(net2)", ".D(q0),\n    .SE(tie_low)"))
    assert code == 1
    assert "chain 0: " in output and "of 128 bits differ" in output
    assert last == "SCAN SHIFT FAIL 1 problems on 2 chains"


def test_unknown_cell_fails(tmp_path):
    code, last, output = shift(tmp_path, ("INVx1_ASAP7_75t_R _13_", "INVx9_ASAP7_75t_R _13_"))
    assert code == 1
    assert last == "SCAN SHIFT FAIL no simulation model for cell INVx9_ASAP7_75t_R (_13_)"
