#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CLOCK_GATE_MODEL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
TESTBENCH = ROOT / "tb" / "reset_x_tb.sv"

# Both resets at their minimum lengths, then each held longer than the other,
# a pclk phase at which presetn ends after rst_n, and X on every idle payload.
RUNS = [
    ("minimum", []),
    ("rst_n longer", ["+core_extra=200"]),
    ("presetn longer", ["+apb_extra=20"]),
    ("late pclk", ["+pclk_phase=4.9"]),
    ("X payloads", ["+payload_x"]),
]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus.")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--testbench", default=str(TESTBENCH))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of one file of the design")
    parser.add_argument("--work", default=str(ROOT / "build" / "reset_x"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.load(open(args.design))
    sources = [ROOT / name for name in design["files"]]
    for item in args.replace:
        original, _, copy = item.partition("=")
        target = ROOT / original
        if target not in sources or not copy:
            print(f"RESET X FAIL {original} is not a file of the design")
            return 1
        sources[sources.index(target)] = pathlib.Path(copy).resolve()
    models = [ROOT / "sim" / f"{macro}.sv" for macro in design.get("macros", [])] + [CLOCK_GATE_MODEL]
    testbench = pathlib.Path(args.testbench).resolve()
    missing = [str(path) for path in sources + models + [testbench] if not path.is_file()]
    if missing:
        print(f"RESET X FAIL missing {', '.join(missing)}")
        return 1
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"RESET X FAIL {tool} is not on PATH")
            return 1

    # COMPILE
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    command = ["iverilog", "-g2012", "-o", "reset_x.vvp", "-s", "reset_x_tb", str(testbench)] + [str(path) for path in sources + models]
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        print(f"RESET X FAIL iverilog failed, see {work / 'compile.log'}")
        return 1
    print(f"Compiled {design['top']} from {len(sources)} files in {time.monotonic() - started:.1f} s")

    # SIMULATE
    failed = []
    for name, plusargs in RUNS:
        log_path = work / f"{name.replace(' ', '_')}.log"
        try:
            result = subprocess.run(["vvp", "-n", "reset_x.vvp"] + plusargs, cwd=work, capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            result, output = None, f"timed out after {args.timeout} s\n"
        log_path.write_text(output)
        verdicts = [line for line in output.splitlines() if line.startswith("RESET X ")]
        errors = [line for line in output.splitlines() if line.startswith("ERROR:")]
        if result is None or result.returncode != 0 or len(verdicts) != 1:
            verdict = f"no verdict, see {log_path}"
        else:
            verdict = verdicts[0]
        print(f"{name:<16} {' '.join(plusargs) or '-':<18} {verdict}")
        for line in errors[:10]:
            print(f"  {line}")
        if not verdict.startswith("RESET X PASS"):
            failed.append(name)

    if failed:
        print(f"RESET X FAIL {len(failed)} of {len(RUNS)} runs ({', '.join(failed)})")
        return 1
    print(f"RESET X PASS {len(RUNS)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
