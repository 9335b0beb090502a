# Hold every routed net but the listed ones as fixed special wiring, or undo it.
import argparse
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--nets", required=True, help="file of the nets left free to route")
parser.add_argument("--undo", action="store_true")
parser.add_argument("--cells", help="new cells: nets whose low wires cross them are routed too")
parser.add_argument("--free-out", help="file of every net left free, written here")
parser.add_argument("--changed", help="nets the change itself touches: any other clock net stays frozen")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()
free = set(line.strip() for line in open(args.nets) if line.strip())

# A frozen net is marked by this property, so the undo finds exactly them.
MARK = "eco_frozen"

if args.undo:
    count = 0
    for net in block.getNets():
        if odb.dbBoolProperty.find(net, MARK) is None:
            continue
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        for iterm in net.getITerms():
            iterm.clearSpecial()
        odb.dbProperty.destroy(odb.dbBoolProperty.find(net, MARK))
        count += 1
    print(f"nets released: {count}")
    odb.write_db(db, args.output)
    raise SystemExit(0)

missing = [name for name in free if block.findNet(name) is None]
if missing:
    raise SystemExit(f"free nets not in the database: {missing[:5]}")

# Clock trunks and leaves keep their wires unless the change adds a pin to
# them, so no register's latency moves by a reroute.
if args.changed:
    changed = set(open(args.changed).read().split())
    held = {name for name in free if name not in changed and block.findNet(name).getSigType() == "CLOCK"}
    free -= held
    print(f"clock nets held frozen: {len(held)}")

# A release wire on M1 or M2 over a signal pin of a new cell blocks the pin,
# so its net is routed again too. These are the only unchanged nets rerouted.
LOW_LAYERS = ("M1", "V1", "M2")
blocking = set()
if args.cells:
    boxes = []
    halo = 36
    for name in open(args.cells).read().split():
        for iterm in block.findInst(name).getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    # Cells binned by row band for a quick overlap test
    bins = {}
    for box in boxes:
        for band in range(box[1] // 2000, box[3] // 2000 + 1):
            bins.setdefault(band, []).append(box)
    for net in block.getNets():
        if net.isSpecial() or net.getName() in free or net.getWire() is None:
            continue
        if net.getSigType() == "CLOCK":
            continue
        path_itr = odb.dbWirePathItr()
        path_itr.begin(net.getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        hit = False
        while not hit and path_itr.getNextPath(path):
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                layer = shape.getTechLayer() if not shape.isVia() else None
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via.getBottomLayer().getName() != "M1":
                        continue
                elif layer.getName() not in LOW_LAYERS:
                    continue
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                for band in range(y0 // 2000, y1 // 2000 + 1):
                    for box in bins.get(band, []):
                        if x1 > box[0] and x0 < box[2] and y1 > box[1] and y0 < box[3]:
                            hit = True
                            break
                    if hit:
                        break
                if hit:
                    break
        if hit:
            blocking.add(net.getName())
    print(f"unchanged nets over pins of new cells on M1 or M2, routed again: {len(blocking)}")
    free |= blocking
if args.free_out:
    open(args.free_out, "w").write("".join(f"{name}\n" for name in sorted(free)))

# The free nets are routed from scratch.
for name in free:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

frozen = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in free:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire.create(net, "FIXED")
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                point = path_shape.point
                odb.dbSBox.create(swire, via, point.x(), point.y(), "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    # Stored guides of a frozen net would make the router look for it.
    net.clearGuides()
    net.setSpecial()
    odb.dbBoolProperty.create(net, MARK, True)
    frozen += 1

print(f"nets frozen: {frozen}, shapes: {shapes}, free: {len(free)}")
odb.write_db(db, args.output)
