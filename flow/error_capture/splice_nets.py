# Copy the wires of the listed nets from a routed copy into the database.
import argparse
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True, help="database that takes the wires")
parser.add_argument("--routed", required=True, help="copy in which the nets were routed")
parser.add_argument("--output", required=True)
parser.add_argument("--nets", required=True)
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


target_db, target = load(args.input)
source_db, source = load(args.routed)
tech = target_db.getTech()
names = [line.strip() for line in open(args.nets) if line.strip()]


def target_via(via):
    found = target.findVia(via.getName())
    if found is None:
        found = odb.dbVia.copy(target, via)
    return found


def target_rule(rule, layer):
    # Clock nets carry the tree's non-default rule, defined in the block.
    ndr = rule.getNonDefaultRule()
    found = target.findNonDefaultRule(ndr.getName()) or tech.findNonDefaultRule(ndr.getName())
    if found is None:
        raise SystemExit(f"non-default rule {ndr.getName()} is missing from the database")
    return found.getLayerRule(layer)


def open_path(encoder, decoder, start, layer):
    # A path with a non-default rule is followed by the rule's own opcode.
    rule = None
    if decoder.peek() == odb.dbWireDecoder.RULE:
        decoder.next()
        rule = target_rule(decoder.getRule(), layer)
    if rule is None:
        encoder.newPath(start, decoder.getWireType())
    else:
        encoder.newPath(start, decoder.getWireType(), rule)


# In a wire's data a patch is the opcode RECT and three operands: its offsets
# from the point before it (x1, y1, x2, y2).
WOP_MASK = 0x1F
WOP_RECT = 14


def wire_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WOP_MASK == WOP_RECT:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
    return rects


def copy_wire(source_net, target_net):
    if target_net.getWire() is not None:
        odb.dbWire.destroy(target_net.getWire())
    source_wire = source_net.getWire()
    if source_wire is None:
        return 0
    rects = wire_rects(source_wire)
    wire = odb.dbWire.create(target_net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    # Junctions refer to the source's shape ids, so every id is mapped.
    ids = {}
    layer = None
    last = (0, 0)
    shapes = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            open_path(encoder, decoder, layer, layer)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = tech.findLayer(decoder.getLayer().getName())
            open_path(encoder, decoder, ids[decoder.getJunctionValue()], layer)
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(ids[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(ids[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = (x, y)
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            last = (x, y)
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.VIA:
            ids[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
            shapes += 1
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            ids[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
            shapes += 1
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's rectangle is not readable from Python, so the
            # patch's offsets come from the wire's own data, in order.
            encoder.addRect(*rects.pop(0))
            shapes += 1
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            raise SystemExit(f"net {source_net.getName()}: a rule change inside a path is not handled")
        else:
            raise SystemExit(f"net {source_net.getName()}: unknown wire opcode {opcode}")
    encoder.end()
    if rects:
        raise SystemExit(f"net {source_net.getName()}: {len(rects)} patches were not copied")
    return shapes + 1


copied = 0
for name in names:
    source_net = source.findNet(name)
    target_net = target.findNet(name)
    if source_net is None or target_net is None:
        raise SystemExit(f"net {name} is missing from one of the databases")
    if source_net.getWire() is None:
        raise SystemExit(f"net {name} has no wire in the routed copy")
    copy_wire(source_net, target_net)
    copied += 1

print(f"nets spliced: {copied}")
odb.write_db(target_db, args.output)
