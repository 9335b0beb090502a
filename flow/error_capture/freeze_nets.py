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

# In a wire's data a patch is the opcode RECT and three operands: its offsets
# from the point before it (x1, y1, x2, y2). The path iterator leaves patches
# out, and the decoder's rectangle is not readable from Python.
WOP_MASK = 0x1F
WOP_RECT = 14


def wire_shapes(wire):
    """Every shape of a wire: (layer name, via or None, box or via point)."""
    shapes = []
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
                shapes.append((None, via, (point.x(), point.y())))
            else:
                shapes.append((shape.getTechLayer(), None,
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    offsets = [tuple(wire.getData(index + k) for k in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & WOP_MASK == WOP_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.POINT:
            last = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            last = decoder.getPoint_ext()[:2]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            # A path goes on in the via's other layer, which the next point's
            # path opcode names again, so a patch right after a via is refused.
            layer = None
        elif opcode == odb.dbWireDecoder.RECT:
            if layer is None or last is None:
                raise SystemExit(f"net {wire.getNet().getName()}: a patch with no layer or point")
            x1, y1, x2, y2 = offsets.pop(0)
            shapes.append((layer, None, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
    if offsets:
        raise SystemExit(f"net {wire.getNet().getName()}: {len(offsets)} patches were not read")
    return shapes


def shape_boxes(shapes):
    """The metal and cut boxes of wire shapes, by layer name."""
    for layer, via, where in shapes:
        if via is None:
            yield layer.getName(), where
        else:
            for box in via.getBoxes():
                yield box.getTechLayer().getName(), (where[0] + box.xMin(), where[1] + box.yMin(),
                                                     where[0] + box.xMax(), where[1] + box.yMax())


# A release wire on M1, V1 or M2 over a pin or an obstruction of a new cell
# blocks or shorts it. The router does not see that in the frozen copy, where
# both are fixed, so such nets are routed again too, with a halo of a spacing.
# That holds for clock nets too (leaf nets under a new cell); they are
# counted apart.
LOW_LAYERS = ("M1", "V1", "M2")
blocking = set()


def place_box(inst):
    """A function that places a box of the cell's master in the die."""
    origin = inst.getBBox()
    x, y = origin.xMin(), origin.yMin()
    width, height = inst.getMaster().getWidth(), inst.getMaster().getHeight()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"freeze_nets.py: cell {inst.getName()} has orientation {orient}")

    def placed(box):
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        return (x + x0, y + y0, x + x1, y + y1)
    return placed
if args.cells:
    halo = 36
    boxes = {name: [] for name in LOW_LAYERS}
    for name in open(args.cells).read().split():
        inst = block.findInst(name)
        placed = place_box(inst)
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() in boxes:
                        boxes[box.getTechLayer().getName()].append(placed(box))
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in boxes:
                boxes[box.getTechLayer().getName()].append(placed(box))
    # Boxes binned by row band for a quick overlap test
    bins = {}
    for layer, rects in boxes.items():
        for rect in rects:
            grown = (rect[0] - halo, rect[1] - halo, rect[2] + halo, rect[3] + halo)
            for band in range(grown[1] // 2000, grown[3] // 2000 + 1):
                bins.setdefault((layer, band), []).append(grown)
    crossing_clocks = set()
    for net in block.getNets():
        if net.isSpecial() or net.getName() in free or net.getWire() is None:
            continue
        hit = False
        for layer, (x0, y0, x1, y1) in shape_boxes(wire_shapes(net.getWire())):
            if layer not in boxes:
                continue
            for band in range(y0 // 2000, y1 // 2000 + 1):
                if any(x1 > b[0] and x0 < b[2] and y1 > b[1] and y0 < b[3] for b in bins.get((layer, band), [])):
                    hit = True
                    break
            if hit:
                break
        if not hit:
            continue
        if net.getSigType() == "CLOCK":
            crossing_clocks.add(net.getName())
        blocking.add(net.getName())
    print(f"unchanged nets over pins or obstructions of new cells on M1, V1 or M2, routed again: {len(blocking)}")
    print(f"of them clock nets: {len(crossing_clocks)} {sorted(crossing_clocks)}")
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
    for layer, via, where in wire_shapes(wire):
        if via is not None:
            odb.dbSBox.create(swire, via, where[0], where[1], "NONE")
        else:
            odb.dbSBox.create(swire, layer, *where, "NONE")
        shapes += 1
    # Stored guides of a frozen net would make the router look for it.
    net.clearGuides()
    net.setSpecial()
    odb.dbBoolProperty.create(net, MARK, True)
    frozen += 1

print(f"nets frozen: {frozen}, shapes: {shapes}, free: {len(free)}")
odb.write_db(db, args.output)
