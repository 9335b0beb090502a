# Give the new cells the escaped form of their names that the release cells
# have. The netlist reader keeps the backslash of an escaped bus bit in a
# name (u_apb.snapshot\[0\]$_SDFF_PN0_), and the parasitics reader finds a
# cell only in that form, so a new flop named u_scoreboard.error_id[0] would
# lose its wires' parasitics.
import argparse

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--cells", required=True, help="names of the new cells")
parser.add_argument("--cells-out", required=True, help="their names after this step")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.input)
block = db.getChip().getBlock()

renamed = 0
names = []
for name in open(args.cells).read().split():
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"names.py: new cell {name} not found")
    escaped = name.replace("\\", "").replace("[", "\\[").replace("]", "\\]")
    if escaped != name:
        if block.findInst(escaped) is not None:
            raise SystemExit(f"names.py: {escaped} is taken")
        if not inst.rename(escaped):
            raise SystemExit(f"names.py: {name} could not be renamed")
        renamed += 1
    names.append(escaped)

unescaped = [inst.getName() for inst in block.getInsts()
             if "[" in inst.getName().replace("\\[", "")]
if unescaped:
    raise SystemExit(f"names.py: cells with an unescaped bracket remain: {unescaped[:5]}")
open(args.cells_out, "w").write("".join(f"{name}\n" for name in names))
print(f"new cells renamed: {renamed}")
odb.write_db(db, args.output)
