# Cells of the change by unit, and the nets that it taps and routes.
import argparse
import collections
import json

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--changes", required=True)
args = parser.parse_args()

module = json.load(open(args.patch))["modules"]["mou_error_capture_eco"]
changes = json.load(open(args.changes))

# A cell belongs to the unit of the first register or output that it feeds.
UNITS = [
    ("token", ("error_id",)),
    ("response", ("align_tag", "error_tag")),
    ("mask", ("launch_mask", "mask_")),
    ("capture", ("valid", "class_value", "source_value", "detail_value", "capture_clear", "u_fields_gate")),
    ("snapshot", ("snapshot_d_new",)),
    ("apb decode", ("request_d_new", "transfer_", "command_word_", "read_data_enable_new", "apb_", "access_d_new")),
]


def unit_of(name):
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


loads = collections.defaultdict(list)
driver = {}
for name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"][pin]
        for bit in bits:
            if direction == "output":
                driver[bit] = name
            else:
                loads[bit].append(name)

units = {}
for name, cell in module["cells"].items():
    if cell["type"].startswith(("DFF", "ICG")):
        units[name] = unit_of(name.lstrip("\\").split("$")[0]) or unit_of(name)
for port, spec in module["ports"].items():
    if spec["direction"] == "output":
        for bit in spec["bits"]:
            if bit in driver and driver[bit] not in units:
                units[driver[bit]] = unit_of(port)

# Walk back from registers and outputs through combinational cells.
changed = True
while changed:
    changed = False
    for name, cell in module["cells"].items():
        if name in units:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                continue
            for bit in bits:
                for load in loads[bit]:
                    if units.get(load):
                        units[name] = units[load]
                        changed = True
                        break

counts = collections.Counter(units.get(name) or "unassigned" for name in module["cells"])
flops = collections.Counter(units.get(name) or "unassigned" for name, cell in module["cells"].items()
                            if cell["type"].startswith("DFF"))
print("unit         cells  flops")
for unit, _ in UNITS + [("unassigned", ())]:
    if counts[unit]:
        print(f"{unit:<12} {counts[unit]:>5}  {flops[unit]:>5}")
print(f"{'total':<12} {sum(counts.values()):>5}  {sum(flops.values()):>5}")
print(f"nets tapped: {len(changes['tapped_nets'])}")
print(f"pins taken over: {len(changes['retargeted'])}")
print(f"pins hooked to the nearest tree net: {changes.get('hooked')}")
print(f"scan clusters: {len(changes.get('stitched', []))}")
print(f"nets routed: {changes.get('free_nets')}")
