#!/usr/bin/env python3
# Bad input for rule 1: trunk wire on M3

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
net = block.findBTerm("core_clk").getNet()

# find a spot 1 um clear of every pin of the net
pins = [iterm.getBBox() for iterm in net.getITerms()]
pins += [bpin.getBBox() for bterm in net.getBTerms() for bpin in bterm.getBPins()]
clear = block.micronsToDbu(1.0)
length = block.micronsToDbu(1.0)
core = block.getCoreArea()
spot = None
step = block.micronsToDbu(0.5)
for x in range(core.xMin() + clear, core.xMax() - clear, step):
    for y in range(core.yMin() + clear, core.yMax() - clear - length, step):
        if all(pin.xMax() + clear < x or pin.xMin() - clear > x or pin.yMax() + clear < y
               or pin.yMin() - clear > y + length for pin in pins):
            spot = (x, y)
            break
    if spot:
        break
if spot is None:
    sys.exit("rules_trunk_m3: no spot clear of the pins of core_clk")

# add a vertical M3 segment to the net's wire
encoder = odb.dbWireEncoder()
wire = net.getWire()
if wire is None:
    encoder.begin(odb.dbWire_create(net))
else:
    encoder.append(wire)
encoder.newPath(tech.findLayer("M3"), "ROUTED")
encoder.addPoint(spot[0], spot[1])
encoder.addPoint(spot[0], spot[1] + length)
encoder.end()
odb.write_db(db, target)
x, y = (block.dbuToMicrons(value) for value in spot)
print(f"rules_trunk_m3: M3 segment on {net.getName()} at ({x:.3f}, {y:.3f}) um, wrote {target}")
