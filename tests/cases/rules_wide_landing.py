#!/usr/bin/env python3
# Bad input for rule 3: wide landing between reserved tracks

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
offset = block.micronsToDbu(0.016)
period = block.micronsToDbu(0.256)
half = block.micronsToDbu(0.08)

# centre a 0.16 um M6 landing between reserved tracks 4m and 4m + 4
# Its edges are 0.032 um from both reserved wires, which passes only for a minimum-width shape.
m = (die.yCenter() - die.yMin()) // period
y = die.yMin() + offset + period * m + period // 2
x = die.xCenter()
wire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
odb.dbSBox_create(wire, db.getTech().findLayer("M6"), x - half, y - half, x + half, y + half, "STRIPE")
odb.write_db(db, target)
print(f"rules_wide_landing: 0.16 um M6 landing at ({block.dbuToMicrons(x):.3f}, {block.dbuToMicrons(y):.3f}) um "
      f"between tracks {4 * m} and {4 * m + 4}, wrote {target}")
