# Bad case for the targets check: the routed partition with 40% of its cells swapped to SLVT

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType().startswith("CORE")
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
swapped = 0
for inst in cells[: len(cells) * 2 // 5]:
    name = inst.getMaster().getName()
    if not name.endswith(("_L", "_R")):
        continue
    slvt = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if slvt is not None and inst.swapMaster(slvt):
        swapped += 1
print(f"targets_bad: swapped {swapped} of {len(cells)} cells to SLVT", flush=True)
odb.write_db(db, target)
