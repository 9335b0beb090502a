# Fill the space that the new cells left in the release fill. A release fill
# or decap cell that no new cell overlaps comes back with its name, master and
# place; the rest of its sites get new fill cells, widest first.
import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--release", required=True, help="release database, for its fill")
parser.add_argument("--output", required=True)
parser.add_argument("--masters", required=True, help="fill masters, as the flow lists them")
args = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


db, block = load(args.input)
release_db, release = load(args.release)

present = {inst.getName() for inst in block.getInsts()}
site_width = block.getRows()[0].getSite().getWidth()

# Cells of the target, by row band, for the overlap test
rows = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))

# Only the low-threshold flavour is used for new fill, as the flow lists it first.
masters = []
for name in args.masters.split():
    master = db.findMaster(name)
    if master is not None and name.endswith("_L"):
        masters.append(master)
masters.sort(key=lambda m: m.getWidth(), reverse=True)

restored = 0
added = 0
for spacer in release.getInsts():
    if spacer.getMaster().getType() != "CORE_SPACER" or spacer.getName() in present:
        continue
    box = spacer.getBBox()
    x0, x1, y = box.xMin(), box.xMax(), box.yMin()
    taken = sorted((a, b) for a, b in rows.get(y, []) if b > x0 and a < x1)
    if not taken:
        inst = odb.dbInst.create(block, db.findMaster(spacer.getMaster().getName()), spacer.getName())
        inst.setOrient(spacer.getOrient())
        inst.setLocation(*spacer.getLocation())
        inst.setPlacementStatus(spacer.getPlacementStatus())
        restored += 1
        continue
    # Free stretches of this spacer's sites
    gaps = []
    cursor = x0
    for a, b in taken:
        if a > cursor:
            gaps.append((cursor, min(a, x1)))
        cursor = max(cursor, b)
    if cursor < x1:
        gaps.append((cursor, x1))
    for a, b in gaps:
        x = a
        while b - x >= site_width:
            master = next(m for m in masters if m.getWidth() <= b - x)
            inst = odb.dbInst.create(block, master, f"ECO_FILLER_{y}_{x}")
            inst.setOrient(spacer.getOrient())
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            x += master.getWidth()
            added += 1

print(f"release fill cells restored: {restored}, new fill cells: {added}")
odb.write_db(db, args.output)
