#!/usr/bin/env python3
# Bad input for rule 2: cell abutting a five-input cell

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def inputs(master):
    return sum(1 for mterm in master.getMTerms()
               if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND"))


# pick a placed five-input cell and a logic cell off the clock tree
padded = None
neighbour = None
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or not master.isCore():
        continue
    if padded is None and inputs(master) >= 5:
        padded = inst
    elif (neighbour is None and 1 < inputs(master) < 5 and master.getHeight() == master.getSite().getHeight()
          and not any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())):
        neighbour = inst
if padded is None or neighbour is None:
    print("rules_padding_abut: the database has no placed five-input cell and neighbour")
    sys.exit(3)

# move the neighbour against its right edge
box = padded.getBBox()
neighbour.setPlacementStatus("PLACED")
neighbour.setOrient(padded.getOrient())
neighbour.setLocation(box.xMax(), box.yMin())
odb.write_db(db, target)
print(f"rules_padding_abut: {neighbour.getName()} abuts {padded.getName()} ({padded.getMaster().getName()}), "
      f"wrote {target}")
