#!/usr/bin/env python3
# Rule 1 input with no signal routing: every signal wire removed

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
removed = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        removed += 1
if removed == 0:
    sys.exit("rules_unrouted: the database has no signal wires to remove")
odb.write_db(db, target)
print(f"rules_unrouted: {removed} signal wires removed, wrote {target}")
