#!/usr/bin/env python3
# Bad input for rule 3: power stack on a reserved track

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
die = block.getDieArea()
offset = block.micronsToDbu(0.016)
period = block.micronsToDbu(0.256)

# put a VDD stack on M7 and M6 tracks with k mod 4 = 0
m = (die.xCenter() - die.xMin()) // period
n = (die.yCenter() - die.yMin()) // period
x = die.xMin() + offset + period * m
y = die.yMin() + offset + period * n
wire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
for name in ["VIA56", "VIA67", "VIA78"]:
    odb.dbSBox_create(wire, tech.findVia(name), x, y, "STRIPE")
landing = block.micronsToDbu(0.036)
half_width = block.micronsToDbu(0.016)
odb.dbSBox_create(wire, tech.findLayer("M6"), x - landing, y - half_width, x + landing, y + half_width,
                  "STRIPE")
odb.write_db(db, target)
print(f"rules_reserved_stack: VDD stack at ({block.dbuToMicrons(x):.3f}, {block.dbuToMicrons(y):.3f}) um "
      f"on M7 track {4 * m} and M6 track {4 * n}, wrote {target}")
