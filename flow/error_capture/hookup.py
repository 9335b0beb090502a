# Connect the placed new cells to clock leaves, reset and scan-enable trees,
# and the scan chains, each at the nearest point.
import argparse
import collections
import json

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--taps", required=True)
parser.add_argument("--changes", required=True, help="record of insert.py, extended here")
parser.add_argument("--nets", required=True, help="nets to route, one a line")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
changes = json.load(open(args.changes))


def base_name(name):
    return name.replace("\\", "").split("$")[0]


def find_instance(name):
    found = [inst for inst in block.getInsts() if base_name(inst.getName()) == name]
    if len(found) != 1:
        raise SystemExit(f"instance {name}: {len(found)} matches")
    return found[0]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# BUFFER TREES
# Nets reached from a root through buffers and inverters, with the polarity
# of each against the root.
def tree(root, through):
    polarity = {root.getName(): 0}
    drivers = {}
    queue = collections.deque([root])
    while queue:
        net = queue.popleft()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not master.startswith(through):
                continue
            out = output_net(inst)
            if out is None or out.getName() in polarity:
                continue
            polarity[out.getName()] = polarity[net.getName()] ^ (1 if master.startswith("INV") else 0)
            drivers[out.getName()] = inst
            queue.append(out)
    return polarity, drivers


def root_net(spec):
    if spec[0].startswith("port:"):
        return block.findBTerm(spec[0][5:]).getNet()
    return find_instance(spec[0]).findITerm(spec[1]).getNet()


taps = {}
for line in open(args.taps):
    fields = line.split("#")[0].split()
    if len(fields) >= 2 and fields[1] in ("clock", "tree"):
        taps[fields[0]] = fields[1:]

trees = {}
for port, spec in taps.items():
    if spec[0] == "clock":
        continue
    root = root_net(spec[1:])
    polarity, drivers = tree(root, ("BUF", "HB", "INV"))
    candidates = [(name, center(drivers[name]) if name in drivers else None) for name, value in polarity.items() if value == 0]
    root_driver = [i for i in root.getITerms() if i.isOutputSignal()]
    root_point = center(root_driver[0].getInst()) if root_driver else None
    trees[port] = [(block.findNet(name), point or root_point) for name, point in candidates if (point or root_point)]

# Clock leaves: nets of the clk tree above any clock gate that drive flops.
clock_root = block.findBTerm("clk").getNet()
polarity, drivers = tree(clock_root, ("BUF", "CKINV", "INV", "HB"))
leaves = []
for name, value in polarity.items():
    net = block.findNet(name)
    if value != 0 or name not in drivers:
        continue
    if any(i.getMTerm().getName() == "CLK" and i.getInst().getMaster().getName().startswith(("SDF", "DFF"))
           for i in net.getITerms()):
        leaves.append((net, center(drivers[name])))
trees["clk"] = leaves
if not leaves:
    raise SystemExit("no clock leaf found")

# DEFERRED PINS
hooked = collections.Counter()
for name, pin, port in changes["pending"]:
    inst = block.findInst(name)
    iterm = inst.findITerm(pin)
    if port not in trees or not trees[port]:
        raise SystemExit(f"no tree for port {port}")
    net, _ = min(trees[port], key=lambda item: distance(item[1], center(inst)))
    iterm.connect(net)
    hooked[port] += 1

# SCAN CHAINS
# Every chain flop of the core clock: a scan flop clocked from the clk tree,
# gated or not, whose scan input is connected.
clock_nets = set(tree(clock_root, ("BUF", "CKINV", "INV", "HB", "ICG"))[0])
new_flops = [block.findInst(name) for name in changes["scan_flops"]]
new_names = set(changes["scan_flops"])
chain_flops = []
for inst in block.getInsts():
    if inst.getName() in new_names or not inst.getMaster().getName().startswith("SDF"):
        continue
    si = inst.findITerm("SI").getNet()
    clock = inst.findITerm("CLK").getNet()
    if si is not None and clock is not None and clock.getName() in clock_nets:
        chain_flops.append(inst)

# Clusters of new flops, 15 um apart at most, each spliced in ahead of the
# nearest chain flop.
clusters = []
for flop in new_flops:
    for cluster in clusters:
        if any(distance(center(flop), center(other)) < 15000 for other in cluster):
            cluster.append(flop)
            break
    else:
        clusters.append([flop])

stitched = []
used = set()
for cluster in clusters:
    mean = (sum(center(f)[0] for f in cluster) // len(cluster), sum(center(f)[1] for f in cluster) // len(cluster))
    target = min((f for f in chain_flops if f.getName() not in used), key=lambda f: distance(center(f), mean))
    used.add(target.getName())
    order = []
    point = center(target)
    remaining = list(cluster)
    while remaining:
        nearest = min(remaining, key=lambda f: distance(center(f), point))
        remaining.remove(nearest)
        order.append(nearest)
        point = center(nearest)
    order.reverse()
    scan_in = target.findITerm("SI")
    previous = scan_in.getNet()
    scan_in.disconnect()
    for flop in order:
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()
        if previous is None:
            raise SystemExit(f"{flop.getName()} has no QN net")
    scan_in.connect(previous)
    stitched.append({"ahead_of": target.getName(), "flops": [f.getName() for f in order]})

# NETS TO ROUTE
# Every net on a pin of a new cell, and every net that lost a pin to one.
free = set()
for name in changes["cells"]:
    for iterm in block.findInst(name).getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
            free.add(net.getName())
for _, _, old in changes["retargeted"]:
    if old:
        free.add(old)
for entry in stitched:
    target = block.findInst(entry["ahead_of"])
    free.add(target.findITerm("SI").getNet().getName())

changes["hooked"] = dict(hooked)
changes["stitched"] = stitched
changes["free_nets"] = len(free)
json.dump(changes, open(args.changes, "w"), indent=1)
open(args.nets, "w").write("".join(f"{name}\n" for name in sorted(free)))
print(f"pins hooked: {dict(hooked)}, scan clusters: {len(stitched)}, nets to route: {len(free)}")
odb.write_db(db, args.output)
