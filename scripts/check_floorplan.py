#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.5
CLK_CHAINS = 32
PCLK_CHAINS = 1
FIRST_STAGE = re.compile(r"meta_reg")
EDGE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "west": {"M4", "M6"}}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def cell_sizes():
    sizes = {}
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(platform, "*.lef")):
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            self.components[unescape(match.group(1))] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) / self.units for value in halo.groups()) if halo else None,
            }
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[unescape(name)] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
                "use": re.search(r"\+\s+USE\s+(\S+)", statement).group(1) if "+ USE" in statement else "SIGNAL",
            }
        self.nets = {}
        self.routed_layers = set()
        for statement in self.section(text, "NETS"):
            name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
            self.routed_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
        self.supply_layers = {}
        for statement in self.section(text, "SPECIALNETS"):
            name = unescape(re.match(r"-\s+(\S+)", statement).group(1))
            self.supply_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser(description="Hold the floorplan, placement and scan chains to their targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    arguments = parser.parse_args()

    check = Checker()
    config = read_config(arguments.config)
    sizes = cell_sizes()
    floorplan = Def(arguments.floorplan_def)
    placed = Def(arguments.placed_def)

    # OUTLINE AND SETTINGS
    core = [float(value) for value in config["CORE_AREA"].split()]
    width, height = core[2] - core[0], core[3] - core[1]
    check.expect(1.8 <= width / height <= 2.2, f"core is {width:.2f} x {height:.2f} um, not about 2:1 with long edges north and south")
    check.expect(config.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not M7")
    check.expect(config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')} is no signal layer")
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])

    # UTILIZATION
    used = 0.0
    for name, component in floorplan.components.items():
        if component["master"] not in sizes:
            check.expect(False, f"no LEF size for {component['master']}")
            continue
        size = sizes[component["master"]]
        used += size[0] * size[1]
    utilization = 100.0 * used / (width * height)
    check.expect(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"utilization at floorplan is {utilization:.1f}%, target {UTILIZATION_TARGET}% +- {UTILIZATION_TOLERANCE}")

    # MACROS
    macros = {name: component for name, component in placed.components.items()
              if component["master"].startswith("fakeregfile")}
    check.expect(len(macros) == 12, f"found {len(macros)} register file macros, not 12")
    reorder = {}
    completion = {}
    for name, component in macros.items():
        match = re.search(r"u_reorder(\d+)", name)
        if match:
            reorder[int(match.group(1))] = (name, component)
            continue
        match = re.search(r"u_completion\D*(\d+)", name)
        if match:
            completion[int(match.group(1))] = (name, component)
    for group, slices, north in ((reorder, 8, True), (completion, 4, False)):
        slice_width = width / slices
        row = []
        for index, (name, component) in sorted(group.items()):
            size = sizes[component["master"]]
            x, y = component["x"], component["y"]
            # N and FS keep the pin edge on the west, facing the slice.
            check.expect(component["orient"] in ("N", "FS"), f"{name} is {component['orient']}, its pins do not face west into its slice")
            check.expect(component["status"] == "FIXED", f"{name} is {component['status']}, not fixed")
            low = core[0] + index * slice_width
            check.expect(low - 1e-6 <= x and x + size[0] <= low + slice_width + 1e-6, f"{name} lies outside slice {index}")
            if north:
                check.expect(abs(y + size[1] - core[3]) < 1e-3, f"{name} is not flush with the north core edge")
            else:
                check.expect(abs(y - core[1]) < 1e-3, f"{name} is not flush with the south core edge")
            halo = component["halo"]
            check.expect(halo is not None and min(halo) > 0, f"{name} has no halo on every side")
            row.append((x, x + size[0], max(halo[0], halo[2]) if halo else 0.0))
        row.sort()
        gaps = [row[index + 1][0] - row[index][1] for index in range(len(row) - 1)]
        widest = max([halo_x] + [halo for _, _, halo in row])
        if gaps:
            check.expect(widest < min(gaps) / 2, f"halo {widest} um is not under half the {min(gaps):.2f} um gap between macros")
    check.expect(halo_y > 0, "no vertical macro halo")

    # PINS
    def edge_of(pin):
        if abs(pin["y"] - placed.die[3]) < 1.0:
            return "north"
        if abs(pin["y"] - placed.die[1]) < 1.0:
            return "south"
        if abs(pin["x"] - placed.die[0]) < 1.0:
            return "west"
        return "east"

    sides = [
        (r"^(req\d|tok\d|rsp\d|fill_out)", "north"),
        (r"^(ch\d|fill_in)", "south"),
        (r"^(clk|pclk|rst_n|presetn|apb_|scan_)", "west"),
    ]
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] in SUPPLY_ONLY_LAYERS, f"supply pin {name} is on {pin['layer']}")
            continue
        if not check.expect(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        expected = next((side for pattern, side in sides if re.match(pattern, name)), None)
        edge = edge_of(pin)
        check.expect(expected == edge, f"pin {name} is on the {edge} edge, not the {expected}")
        check.expect(pin["layer"] in EDGE_LAYERS.get(edge, set()), f"pin {name} is on {pin['layer']}, not {sorted(EDGE_LAYERS.get(edge, []))}")
        match = re.match(r"^(req|rsp)(\d)_", name)
        if match:
            low = core[0] + int(match.group(2)) * width / 8
            check.expect(low - 0.5 <= pin["x"] <= low + width / 8 + 0.5, f"pin {name} lies outside port slice {match.group(2)}")
        match = re.match(r"^ch(\d)_", name)
        if match:
            low = core[0] + int(match.group(1)) * width / 4
            check.expect(low - 0.5 <= pin["x"] <= low + width / 4 + 0.5, f"pin {name} lies outside channel slice {match.group(1)}")
    for bit in range(576):
        south = placed.pins.get(f"fill_in[{bit}]")
        north = placed.pins.get(f"fill_out[{bit}]")
        if check.expect(south and north, f"fill bit {bit} lacks a pin"):
            check.expect(abs(south["x"] - north["x"]) < 1e-3 and south["layer"] == north["layer"],
                         f"fill bit {bit} has its pins at x {south['x']} and {north['x']}")

    # FILL BUS REGISTERS
    # Stage 1 in the lower third and stage 2 in the upper third, under the bit's pins.
    third = height / 3
    placed_fill = 0
    for name, component in placed.components.items():
        match = re.match(r"u_fill\.(stage1_reg|stage2_reg|fill_out)\[(\d+)\]", name)
        if not match or component["x"] is None:
            continue
        placed_fill += 1
        stage = 1 if match.group(1) == "stage1_reg" else 2
        pin = placed.pins.get(f"{'fill_in' if stage == 1 else 'fill_out'}[{match.group(2)}]")
        centre = component["x"] + sizes[component["master"]][0] / 2
        if stage == 1:
            check.expect(component["y"] < core[1] + third, f"{name} lies above the lower third")
        else:
            check.expect(component["y"] > core[3] - third, f"{name} lies below the upper third")
        check.expect(pin is not None and abs(centre - pin["x"]) < 2.0, f"{name} lies more than 2 um beside its pin")
    check.expect(placed_fill == 1152, f"found {placed_fill} fill bus registers, not 1152")

    # ROUTING LAYERS
    check.expect(not (placed.routed_layers & SUPPLY_ONLY_LAYERS), "signal wiring on M8 or M9")
    for net, layers in placed.supply_layers.items():
        if layers & SUPPLY_ONLY_LAYERS:
            check.expect(net in ("VDD", "VSS"), f"special net {net} uses M8 or M9")

    # SCAN CHAINS
    pins_of = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            pins_of[(inst, pin)] = net
    loads = {}
    for net, connections in placed.nets.items():
        loads[net] = connections

    def follow_buffer(net, pin_in, pin_out):
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and placed.components.get(inst, {}).get("master", "").startswith("BUF") and pin == pin_in:
                return pins_of.get((inst, pin_out), net)
        return net

    scan_flops = {name for name, component in placed.components.items() if component["master"].startswith("SDFH")}
    on_chains = set()
    lengths = {}
    for port in range(CLK_CHAINS + PCLK_CHAINS):
        net = pins_of.get(("PIN", f"scan_in[{port}]"))
        if not check.expect(net is not None, f"scan_in[{port}] is not connected"):
            continue
        net = follow_buffer(net, "A", "Y")
        length = 0
        last = None
        while True:
            following = [inst for inst, pin in loads.get(net, []) if pin == "SI" and inst in scan_flops and inst not in on_chains]
            if not following:
                break
            if not check.expect(len(following) == 1, f"chain {port} forks at net {net}"):
                break
            last = following[0]
            on_chains.add(last)
            length += 1
            net = pins_of.get((last, "QN"))
        ends = any(inst == "PIN" and pin == f"scan_out[{port}]" for inst, pin in loads.get(net, [])) or \
            any(inst == "PIN" and pin == f"scan_out[{port}]" for inst, pin in loads.get(follow_buffer(net, "A", "Y"), []))
        check.expect(ends, f"chain {port} does not end on scan_out[{port}]")
        check.expect(length > 0, f"chain {port} is empty")
        check.expect(last is None or not FIRST_STAGE.search(last), f"chain {port} ends on synchronizer first stage {last}")
        lengths[port] = length
    check.expect(len(on_chains) == len(scan_flops), f"{len(scan_flops) - len(on_chains)} scan flops are on no chain")
    clk_lengths = [lengths[port] for port in range(CLK_CHAINS) if port in lengths]
    if clk_lengths:
        check.expect(max(clk_lengths) - min(clk_lengths) <= 1, f"clk chains range from {min(clk_lengths)} to {max(clk_lengths)} flops")
    first_stages = [name for name in placed.components if FIRST_STAGE.search(name)]
    check.expect(len(first_stages) > 0, "no synchronizer first stage found")
    for name in first_stages:
        check.expect(name not in scan_flops, f"synchronizer first stage {name} is a scan flop")
        check.expect(name not in on_chains, f"synchronizer first stage {name} is on a chain")

    # REPORT
    print(f"utilization at floorplan {utilization:.1f}%, core {width:.2f} x {height:.2f} um, "
          f"{len(scan_flops)} scan flops on {len(lengths)} chains ({min(clk_lengths, default=0)} to {max(clk_lengths, default=0)} on clk, "
          f"{lengths.get(CLK_CHAINS, 0)} on pclk), {len(first_stages)} first stages off the chains")
    for message in check.failures[:40]:
        print(f"FAIL {message}")
    if len(check.failures) > 40:
        print(f"... and {len(check.failures) - 40} more")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
