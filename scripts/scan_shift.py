#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
TESTBENCH = ROOT / "scripts" / "scan_shift_tb.sv"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SHIFT_PERIOD_NS = 10

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`\w+)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(kind)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
    return tokens


def display(bit):
    return bit.lstrip("\\")


# CELL MODELS

def read_model_ports(paths):
    keywords_skipped = {"wire", "reg", "logic", "signed", "var", "tri"}
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            direction = None
            width = 1
            tokens = re.findall(r"[A-Za-z_]\w*|\d+|[\[\]:;]", match.group(2))
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("input", "output", "inout"):
                    direction = token
                    width = 1
                elif token == ";":
                    direction = None
                elif direction and token == "[":
                    close = tokens.index("]", index)
                    bounds = "".join(tokens[index + 1:close]).split(":")
                    if len(bounds) == 2 and all(bound.isdigit() for bound in bounds):
                        width = abs(int(bounds[0]) - int(bounds[1])) + 1
                    index = close
                elif direction and token not in keywords_skipped and re.match(r"[A-Za-z_]\w*$", token):
                    ports[token] = (direction, width)
                index += 1
            models[match.group(1)] = ports
    return models


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def model_name(cell, models):
    if cell in models:
        return cell
    flavour = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
    return flavour if flavour in models else None


# NETLIST

class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, top):
        tokens = tokenize(open(path).read(), path)
        self.top = top
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position][1] != "module":
                position += 1
                continue
            name = tokens[position + 1][1]
            end = next(index for index in range(position, len(tokens)) if tokens[index][1] == "endmodule")
            if name == top:
                self.read_module(tokens[position + 2:end])
                found = True
            position = end + 1
        if not found:
            raise NetlistError(f"{path} has no module {top}")

    def read_module(self, tokens):
        statements = []
        current = []
        for kind, token in tokens:
            if token == ";" and kind == "symbol":
                statements.append(current)
                current = []
            else:
                current.append((kind, token))
        for statement in statements[1:]:
            if not statement:
                continue
            word = statement[0][1]
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                self.read_declaration(word, statement[1:])
            elif word == "assign":
                self.read_assign(statement[1:])
            elif statement[0][0] in ("name", "escaped"):
                self.read_instance(statement)
            else:
                raise NetlistError(f"unexpected statement beginning '{word}'")

    def read_declaration(self, word, statement):
        bounds = None
        items = [token for _, token in statement]
        if items and items[0] == "[":
            close = items.index("]")
            msb, lsb = "".join(items[1:close]).split(":")
            bounds = (int(msb), int(lsb))
            items = items[close + 1:]
        for name in [item for item in items if item != ","]:
            if bounds:
                self.widths[name] = bounds
            if word != "wire":
                self.ports[name] = word

    def expand(self, name, select=None):
        if select is not None:
            msb, lsb = select
        elif name in self.widths:
            msb, lsb = self.widths[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read_expression(self, tokens, position):
        kind, token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position][1] != "}":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                    count = int(tokens[position][1])
                    inner, position = self.read_expression(tokens, position + 1)
                    bits.extend(inner * count)
                    continue
                inner, position = self.read_expression(tokens, position)
                bits.extend(inner)
            return bits, position + 1
        if kind == "number":
            return constant_bits(token), position + 1
        if kind in ("name", "escaped"):
            if position + 1 < len(tokens) and tokens[position + 1][1] == "[":
                close = next(index for index in range(position + 1, len(tokens)) if tokens[index][1] == "]")
                parts = "".join(item for _, item in tokens[position + 2:close]).split(":")
                select = (int(parts[0]), int(parts[-1]))
                return self.expand(token, select), close + 1
            return self.expand(token), position + 1
        raise NetlistError(f"unexpected '{token}' in a connection")

    def read_assign(self, statement):
        equals = [token for _, token in statement].index("=")
        left, _ = self.read_expression(statement, 0)
        right, _ = self.read_expression(statement, equals + 1)
        if len(left) != len(right):
            raise NetlistError(f"assign to {display(left[0])} has {len(right)} bits for {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def read_instance(self, statement):
        cell = statement[0][1]
        position = 1
        if statement[position][1] == "#":
            raise NetlistError(f"parameterized instance of {cell} is not supported")
        name = statement[position][1]
        position += 1
        if statement[position][1] != "(":
            raise NetlistError(f"instance {display(name)} of {cell} has no connection list")
        pins = {}
        position += 1
        while statement[position][1] != ")":
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != ".":
                raise NetlistError(f"instance {display(name)} uses connections by order")
            pin = statement[position + 1][1]
            position += 3
            if statement[position][1] == ")":
                pins[pin] = []
            else:
                pins[pin], position = self.read_expression(statement, position)
            position += 1
        self.instances.append(Instance(cell, name, pins))


def constant_bits(token):
    text = token.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> index) & 1}" for index in range(31, -1, -1)]
    size, literal = text.split("'")
    base = literal.lstrip("sS")[0].lower()
    digits = literal.lstrip("sS")[1:].lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in range(int(size) - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            bits.extend([digit] * per_digit if digit in "xz?" else list(format(int(digit, 16), f"0{per_digit}b")))
        bits = (["0"] * int(size) + bits)[-int(size):]
    return [f"1'b{bit}" for bit in bits]


# TRACE

class Trace:
    def __init__(self, netlist, models, scan_in, scan_out, scan_enable):
        self.netlist = netlist
        self.scan_in_name = scan_in
        self.scan_out_name = scan_out
        self.scan_enable_name = scan_enable
        self.problems = []
        self.driver = {}
        self.input_bits = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.input_bits.update(netlist.expand(port))
        for instance in netlist.instances:
            model = model_name(instance.cell, models)
            if model is None:
                raise NetlistError(f"no simulation model for cell {instance.cell} ({display(instance.name)})")
            ports = models[model]
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({display(instance.name)})")
                if ports[pin][0] == "output":
                    for bit in bits:
                        if bit in self.driver:
                            self.problems.append(f"net {display(bit)} has two drivers")
                        self.driver[bit] = (instance, pin)

        self.scan_flops = [instance for instance in netlist.instances if {"SI", "SE", "CLK"} <= set(instance.pins)]
        self.other_flops = [instance for instance in netlist.instances
                            if {"CLK", "D"} <= set(instance.pins) and "SI" not in instance.pins]
        for port in (scan_in, scan_out):
            if port not in netlist.ports:
                raise NetlistError(f"no port {port} on the top module")
            if netlist.widths.get(port, (0, 0))[1] != 0 or netlist.widths.get(port, (0, 0))[0] < 0:
                raise NetlistError(f"port {port} is not declared [N:0]")
        self.scan_in = list(reversed(netlist.expand(scan_in)))
        self.scan_out = list(reversed(netlist.expand(scan_out)))
        if scan_enable not in netlist.ports:
            raise NetlistError(f"no port {scan_enable} on the top module")
        if len(self.scan_in) != len(self.scan_out):
            raise NetlistError(f"{scan_in} has {len(self.scan_in)} bits and {scan_out} has {len(self.scan_out)}")
        self.chains = []
        self.clocks = set()

    def back(self, bit, through_gates=False):
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                return ("loop", display(bit), inversions)
            seen.add(bit)
            if bit in self.netlist.aliases:
                bit = self.netlist.aliases[bit]
                continue
            if bit in self.input_bits:
                return ("port", bit, inversions)
            if bit.startswith("1'b"):
                return ("constant", bit, inversions)
            if bit not in self.driver:
                return ("undriven", display(bit), inversions)
            instance, pin = self.driver[bit]
            kind = base_cell(instance.cell)
            if "SI" in instance.pins and pin in ("Q", "QN"):
                return ("flop", instance, inversions + (pin == "QN"))
            if re.match(r"(BUF|HB)", kind) and "A" in instance.pins:
                bit = instance.pins["A"][0]
                continue
            if kind.startswith("INV") and "A" in instance.pins:
                bit = instance.pins["A"][0]
                inversions += 1
                continue
            if through_gates and kind.startswith("ICG") and pin == "GCLK":
                bit = instance.pins["CLK"][0]
                continue
            return ("cell", f"{instance.cell} {display(instance.name)} pin {pin}", inversions)

    def describe(self, source):
        kind, item, _ = source
        if kind == "flop":
            return f"flop {display(item.name)}"
        if kind == "constant":
            return f"constant {item}"
        return f"{kind} {display(item) if isinstance(item, str) else item}"

    def clock_of(self, instance):
        kind, item, _ = self.back(instance.pins["CLK"][0], through_gates=True)
        return display(item) if kind == "port" else None

    def run(self):
        followers = {}
        heads = {bit: [] for bit in self.scan_in}
        for flop in self.scan_flops:
            connection = flop.pins["SI"]
            if len(connection) != 1:
                self.problems.append(f"SI of {display(flop.name)} is not connected")
                continue
            source = self.back(connection[0])
            kind, item, inversions = source
            if kind == "flop":
                followers.setdefault(item.name, []).append((flop, inversions))
            elif kind == "port" and item in heads:
                heads[item].append((flop, inversions))
            else:
                self.problems.append(f"broken chain at {display(flop.name)}: SI is driven by {self.describe(source)}")
        for flops in followers.values():
            if len(flops) > 1:
                names = ", ".join(display(item.name) for item, _ in flops)
                self.problems.append(f"{self.describe(self.back(flops[0][0].pins['SI'][0]))} feeds the scan inputs of {names}")

        owner = {}
        for index, (port_in, port_out) in enumerate(zip(self.scan_in, self.scan_out)):
            chain = {"index": index, "flops": [], "inversions": 0, "clocks": set(), "complete": False}
            self.chains.append(chain)
            step = heads[port_in]
            if len(step) != 1:
                self.problems.append(f"chain {index}: {display(port_in)} drives {len(step)} scan inputs")
            flop = None
            while len(step) == 1:
                flop, inversions = step[0]
                if flop.name in owner:
                    self.problems.append(f"chain {index}: {display(flop.name)} is also on chain {owner[flop.name]}")
                    flop = None
                    break
                owner[flop.name] = index
                chain["flops"].append(flop)
                chain["inversions"] += inversions
                chain["clocks"].add(self.clock_of(flop))
                step = followers.get(flop.name, [])
                if len(step) > 1:
                    flop = None
            if flop is None:
                continue

            tail = self.back(port_out)
            kind, item, inversions = tail
            if kind != "flop" or item is not flop:
                self.problems.append(f"chain {index}: ends at {display(flop.name)} but {display(port_out)} "
                                     f"is driven by {self.describe(tail)}")
                continue
            chain["inversions"] += inversions
            if None in chain["clocks"]:
                self.problems.append(f"chain {index}: a flop clock does not trace back to a port")
            elif len(chain["clocks"]) > 1:
                self.problems.append(f"chain {index}: mixes clocks {', '.join(sorted(chain['clocks']))}")
            else:
                chain["complete"] = True
                self.clocks.update(chain["clocks"])

        loose = [flop for flop in self.scan_flops if flop.name not in owner]
        if loose:
            names = ", ".join(display(flop.name) for flop in loose[:5])
            self.problems.append(f"{len(loose)} scan flops are on no chain (for example {names})")


# SIMULATION

def write_bench_files(work, netlist_path, netlist, trace, models, cycles, seed):
    # Every flop gets a 100 ps clock-to-output delay in a wrapper, which the
    # copy of the netlist instantiates. The cell models have no delay, so a flop
    # whose clock passes more buffers than its neighbour's would otherwise take
    # the neighbour's new value at the same edge.
    flops = sorted({model_name(instance.cell, models) for instance in trace.scan_flops + trace.other_flops})
    with open(work / "shift_flops.v", "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for model in flops:
            ports = models[model]
            outputs = [port for port in ports if ports[port][0] == "output"]
            out.write(f"module {model}_shift ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"  {ports[port][0]} {port};\n")
            for port in outputs:
                out.write(f"  wire model_{port};\n")
            connections = ", ".join(f".{port}(model_{port})" if port in outputs else f".{port}({port})" for port in ports)
            out.write(f"  {model} model ({connections});\n")
            for port in outputs:
                out.write(f"  assign #0.1 {port} = model_{port};\n")
            out.write("endmodule\n\n")

    flop_cells = {instance.cell for instance in trace.scan_flops + trace.other_flops}
    renamed = 0

    def simulation_cell(match):
        nonlocal renamed
        cell = match.group(2)
        model = model_name(cell, models)
        renamed += 1
        return match.group(1) + (f"{model}_shift" if cell in flop_cells else model)

    text = re.sub(r"((?:^|;)\s*)(\w+_ASAP7_75t_(?:R|L|SL))(?=\s)", simulation_cell, open(netlist_path).read(), flags=re.M)
    expected = sum(1 for instance in netlist.instances if VT_SUFFIX.search(instance.cell))
    if renamed != expected:
        raise NetlistError(f"found {renamed} of {expected} ASAP7 instances when writing the simulation copy")
    (work / "netlist_shift.v").write_text(text)

    connections = []
    for port, direction in netlist.ports.items():
        if port in trace.clocks:
            connections.append(f".{port}(shift_clock)")
        elif port == trace.scan_in_name:
            connections.append(f".{port}(scan_in)")
        elif port == trace.scan_out_name:
            connections.append(f".{port}(scan_out)")
        elif port == trace.scan_enable_name:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(work / "scan_shift_dut.svh", "w") as out:
        out.write(f"{netlist.top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")

    generator = random.Random(seed)
    width = len(trace.scan_in)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(work / "pattern.mem", "w") as out:
        for row in pattern:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return pattern


def run_simulation(work, extra_models, cycles, width, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise NetlistError(f"{tool} is not on PATH")
    cell_files = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")) + [CELL_MODELS / "empty.v"]
    command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "-I", str(work),
               f"-DSCAN_CHAINS={width}", f"-DSCAN_CYCLES={cycles}",
               str(TESTBENCH), "netlist_shift.v", "shift_flops.v"] + [str(path) for path in extra_models + cell_files]
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise NetlistError(f"iverilog failed, see {work / 'compile.log'}")
    samples = work / "samples.txt"
    samples.unlink(missing_ok=True)
    with open(work / "simulate.log", "w") as log:
        result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not samples.exists():
        raise NetlistError(f"vvp failed, see {work / 'simulate.log'}")
    rows = samples.read_text().split()
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise NetlistError(f"{samples} has {len(rows)} rows for {cycles} cycles")
    return [list(reversed(row)) for row in rows]


def compare(chain, pattern, samples):
    index = chain["index"]
    length = len(chain["flops"])
    inversion = chain["inversions"] % 2
    mismatches = []
    unknown = []
    for cycle in range(length, len(samples)):
        seen = samples[cycle][index]
        expected = str(pattern[cycle - length][index] ^ inversion)
        if seen not in "01":
            unknown.append(cycle)
        elif seen != expected:
            mismatches.append(cycle)
    return len(samples) - length, mismatches, unknown


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist and shift a pattern through them.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mou")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--model", action="append", help="Verilog model of a macro (default: sim/*.sv)")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--compare-cycles", type=int, default=128, help="bits compared on the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    started = time.monotonic()
    extra_models = [pathlib.Path(path).resolve() for path in args.model] if args.model else sorted((ROOT / "sim").glob("*.sv"))
    cell_files = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v"))
    try:
        if not cell_files:
            raise NetlistError(f"no ASAP7 cell models in {CELL_MODELS}")
        models = read_model_ports(cell_files + [CELL_MODELS / "empty.v"] + extra_models)
        netlist = Netlist(args.netlist, args.top)
        trace = Trace(netlist, models, args.scan_in, args.scan_out, args.scan_enable)
        trace.run()
    except NetlistError as error:
        print(f"SCAN SHIFT FAIL {error}")
        return 1
    except (IndexError, ValueError, StopIteration) as error:
        print(f"SCAN SHIFT FAIL cannot read {args.netlist} ({type(error).__name__})")
        return 1
    print(f"Traced {len(netlist.instances)} cells of {args.netlist} in {time.monotonic() - started:.0f} s: "
          f"{len(trace.scan_flops)} scan flops, {len(trace.other_flops)} other flops off the chains")

    samples = None
    if not args.trace_only and any(chain["complete"] for chain in trace.chains):
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        cycles = max(len(chain["flops"]) for chain in trace.chains if chain["complete"]) + args.compare_cycles
        simulated = time.monotonic()
        try:
            pattern = write_bench_files(work, args.netlist, netlist, trace, models, cycles, args.seed)
            samples = run_simulation(work, extra_models, cycles, len(trace.scan_in), args.timeout)
        except (NetlistError, subprocess.TimeoutExpired) as error:
            trace.problems.append(f"simulation did not run: {error}")
        else:
            print(f"Simulated {cycles} shift cycles at {SHIFT_PERIOD_NS} ns in Icarus in {time.monotonic() - simulated:.0f} s")

    # REPORT
    print(f"{'chain':>5}  {'clock':<8} {'flops':>6} {'inverting':<9} {'compared':>8}  result")
    for chain in trace.chains:
        clock = ",".join(sorted(str(item) for item in chain["clocks"])) or "-"
        inverting = "yes" if chain["inversions"] % 2 else "no"
        if not chain["complete"]:
            result, compared = "broken", "-"
        elif samples is None:
            result, compared = "traced, not simulated", "-"
        else:
            count, mismatches, unknown = compare(chain, pattern, samples)
            compared = str(count)
            if unknown:
                result = f"X from cycle {unknown[0]} ({len(unknown)} bits)"
                trace.problems.append(f"chain {chain['index']}: scan_out is X in {len(unknown)} of {count} cycles")
            elif mismatches:
                result = f"mismatch from cycle {mismatches[0]} ({len(mismatches)} bits)"
                trace.problems.append(f"chain {chain['index']}: {len(mismatches)} of {count} bits differ")
            else:
                result = "pass"
        print(f"{chain['index']:>5}  {clock:<8} {len(chain['flops']):>6} {inverting:<9} {compared:>8}  {result}")

    for problem in trace.problems[:40]:
        print(f"ERROR: {problem}")
    if len(trace.problems) > 40:
        print(f"ERROR: {len(trace.problems) - 40} more problems")
    flops = sum(len(chain["flops"]) for chain in trace.chains)
    if trace.problems:
        print(f"SCAN SHIFT FAIL {len(trace.problems)} problems on {len(trace.chains)} chains")
        return 1
    if samples is None:
        print(f"SCAN SHIFT FAIL trace only, {len(trace.chains)} chains, {flops:,} flops not simulated")
        return 1
    print(f"SCAN SHIFT PASS {len(trace.chains)} chains, {flops:,} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
