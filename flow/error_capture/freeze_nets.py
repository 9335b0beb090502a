# Hold every routed net but the listed ones as fixed special wiring, or undo it.
import argparse
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--nets", required=True, help="file of the nets left free to route")
parser.add_argument("--undo", action="store_true")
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
