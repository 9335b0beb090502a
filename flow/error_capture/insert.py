# Enter the change's synthesized logic into the routed database.
#
# Each port of the change's netlist is bound by the tap table to a pin of the
# release netlist: an input takes the net on that pin, an output takes the pin
# over from its old net. Clock, reset and scan-enable inputs are left for
# hookup.py, which picks the nearest net of their trees after placement.
import argparse
import json
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--patch", required=True, help="netlist of the change, as Yosys JSON")
parser.add_argument("--taps", required=True)
parser.add_argument("--changes", required=True, help="JSON record for the later steps")
args = parser.parse_args()

SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PREFIX = "ec_"

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()


def base_name(name):
    return name.replace("\\", "").split("$")[0]


instances = {}
for inst in block.getInsts():
    instances.setdefault(base_name(inst.getName()), []).append(inst)


def find_instance(name):
    found = instances.get(name, [])
    if len(found) != 1:
        raise SystemExit(f"tap instance {name}: {len(found)} matches in the database")
    return found[0]


# TAP TABLE
# PORT KIND [INSTANCE PIN] [VAR=LOW..HIGH ...]: the variables enumerate the
# port's bits from bit 0, the last one fastest, and fill {VAR} in INSTANCE.
def expand(fields):
    ranges = []
    for field in fields:
        name, span = field.split("=")
        low, high = (int(x) for x in span.split(".."))
        ranges.append((name, range(low, high + 1)))
    combos = [{}]
    for name, values in ranges:
        combos = [dict(combo, **{name: value}) for combo in combos for value in values]
    return combos


taps = {}
register_names = {}
for line in open(args.taps):
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    port, kind = fields[0], fields[1]
    if kind == "net" and fields[2].startswith("port:"):
        bterm = block.findBTerm(fields[2][5:])
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"tap {fields[2]}: no such connected port")
        taps[(port, 0)] = ("port", bterm, None)
    elif kind == "register":
        for bit, combo in enumerate(expand(fields[3:])):
            register_names[(port, bit)] = re.sub(r"\{(\w+)\}", lambda m: str(combo[m.group(1)]), fields[2])
    elif kind in ("net", "drive"):
        instance, pin, variables = fields[2], fields[3], fields[4:]
        for bit, combo in enumerate(expand(variables)):
            name = re.sub(r"\{(\w+)\}", lambda m: str(combo[m.group(1)]), instance)
            taps[(port, bit)] = (kind, find_instance(name), pin)
    elif kind in ("clock", "tree"):
        taps[(port, None)] = (kind, fields[2:])
    else:
        raise SystemExit(f"tap table: unknown kind {kind}")

# NETLIST OF THE CHANGE
module = json.load(open(args.patch))["modules"]["mou_error_capture_eco"]
bit_net = {}
deferred = {}
drives = []
port_bits = set()
for port, spec in module["ports"].items():
    for index, bit in enumerate(spec["bits"]):
        port_bits.add(bit)
        if (port, None) in taps:
            deferred[bit] = port
            continue
        if (port, index) not in taps:
            raise SystemExit(f"port {port}[{index}] has no tap")
        kind, inst, pin = taps[(port, index)]
        if kind == "port":
            if spec["direction"] != "input":
                raise SystemExit(f"port tap {port} must be an input")
            bit_net[bit] = inst.getNet()
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise SystemExit(f"{inst.getName()} has no pin {pin}")
        if spec["direction"] == "input":
            if kind != "net" or iterm.getNet() is None:
                raise SystemExit(f"input {port}[{index}] needs a connected net tap")
            bit_net[bit] = iterm.getNet()
        else:
            if kind != "drive":
                raise SystemExit(f"output {port}[{index}] needs a drive tap")
            drives.append((bit, iterm, port, index))

net_count = 0


def net_of(bit):
    global net_count
    if isinstance(bit, str):
        raise SystemExit(f"constant {bit} on a cell pin: map it to a tie cell")
    if bit not in bit_net:
        net_count += 1
        bit_net[bit] = odb.dbNet.create(block, f"{PREFIX}net_{net_count}")
    return bit_net[bit]


created = []
scan_flops = []
gates = []
pending = []
count = 0
for cell_name, cell in sorted(module["cells"].items()):
    master_name = cell["type"]
    flop = master_name.startswith("DFF")
    if flop:
        master_name = SCAN_FLOP
    master = db.findMaster(master_name)
    if master is None:
        raise SystemExit(f"no master {master_name}")
    count += 1
    name = f"{PREFIX}cell_{count}"
    if flop:
        # Flops take the register names of the patched RTL.
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", base_name(cell_name))
        key = (match.group(1), int(match.group(2) or 0)) if match else None
        if key not in register_names:
            raise SystemExit(f"flop {cell_name} has no register name in the tap table")
        name = register_names[key]
    inst = odb.dbInst.create(block, master, name)
    created.append(name)
    for pin, bits in cell["connections"].items():
        bit = bits[0]
        if bit in deferred:
            pending.append([name, pin, deferred[bit]])
            continue
        inst.findITerm(pin).connect(net_of(bit))
    if flop:
        scan_flops.append(name)
        pending.append([name, "SE", "scan_en"])
    if master_name.startswith("ICG"):
        gates.append(name)

# Outputs take their pins over from the old nets.
retargeted = []
for bit, iterm, port, index in drives:
    old = iterm.getNet()
    iterm.disconnect()
    iterm.connect(net_of(bit))
    retargeted.append([iterm.getInst().getName(), iterm.getMTerm().getName(), old.getName() if old else None])

# INITIAL PLACES
# Each new cell starts at the mean of the placed pins that it reaches, and
# cells that reach only new cells take the mean of their neighbours.
new = {name: block.findInst(name) for name in created}
places = {}
for _ in range(30):
    for name, inst in new.items():
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            if net.getSigType() == "CLOCK" or len(net.getITerms()) > 40:
                continue
            for other in net.getITerms():
                owner = other.getInst()
                if owner.getName() in new:
                    if owner.getName() != name and owner.getName() in places:
                        points.append(places[owner.getName()])
                else:
                    points.append(owner.getLocation())
        if points:
            places[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
missing = [name for name in created if name not in places]
if missing:
    raise SystemExit(f"no place found for {missing[:5]}")
for name, inst in new.items():
    inst.setLocation(*places[name])
    inst.setPlacementStatus("PLACED")

dead = []
for _, _, old in retargeted:
    net = block.findNet(old) if old else None
    if net is not None and not any(i.isInputSignal() for i in net.getITerms()) and not net.getBTerms():
        dead.append(old)

json.dump({
    "cells": created,
    "scan_flops": scan_flops,
    "clock_gates": gates,
    "pending": pending,
    "retargeted": retargeted,
    "unloaded_nets": dead,
    "new_nets": [n.getName() for n in bit_net.values() if n.getName().startswith(PREFIX)],
    "tapped_nets": sorted({n.getName() for bit, n in bit_net.items() if not n.getName().startswith(PREFIX)}),
}, open(args.changes, "w"), indent=1)
with open(args.changes.replace(".json", "_cells.txt"), "w") as stream:
    stream.write("".join(f"{name}\n" for name in created))
print(f"cells added: {len(created)} ({len(scan_flops)} flops), pins retargeted: {len(retargeted)}, "
      f"nets tapped: {len({n.getName() for n in bit_net.values() if not n.getName().startswith(PREFIX)})}, "
      f"old nets left without a load: {len(dead)}")
odb.write_db(db, args.output)
