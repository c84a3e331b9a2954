#!/usr/bin/env python3
# Bad floorplans for the floorplan check

import os
import sys

import odb

source, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    return db, db.getChip().getBlock()


# rotate the first staging macro by 90 degrees
db, block = load()
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128")
status = macro.getPlacementStatus()
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setLocationOrient("R90")
macro.setLocation(x, y)
macro.setPlacementStatus(status)
target = os.path.join(folder, "rotated_macro.odb")
odb.write_db(db, target)
print(f"bad floorplan: {macro.getName()} rotated to R90 in {target}", flush=True)

# move rx_valid from the west edge to the east edge
db, block = load()
bterm = block.findBTerm("rx_valid")
box = bterm.getBPins()[0].getBoxes()[0]
layer = box.getTechLayer()
height = box.yMax() - box.yMin()
width = box.xMax() - box.xMin()
die = block.getDieArea()
for bpin in list(bterm.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
odb.dbBox.create(bpin, layer, die.xMax() - width, box.yMin(), die.xMax(), box.yMin() + height)
bpin.setPlacementStatus("PLACED")
target = os.path.join(folder, "moved_pin.odb")
odb.write_db(db, target)
print(f"bad floorplan: rx_valid moved to the east edge in {target}", flush=True)

# put core_clk back on M5, where the chip's trunk would have to leave M6 and M7 to reach it
db, block = load()
bterm = block.findBTerm("core_clk")
box = bterm.getBPins()[0].getBoxes()[0]
x0, y0, y1 = box.xMin(), box.yMin(), box.yMax()
layer = block.getDataBase().getTech().findLayer("M5")
for bpin in list(bterm.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
odb.dbBox.create(bpin, layer, x0, y0, x0 + 24, y1)
bpin.setPlacementStatus("PLACED")
target = os.path.join(folder, "clock_on_m5.odb")
odb.write_db(db, target)
print(f"bad floorplan: core_clk moved to M5 in {target}", flush=True)

# move host_clk onto a reserved M7 track
db, block = load()
bterm = block.findBTerm("host_clk")
box = bterm.getBPins()[0].getBoxes()[0]
layer = box.getTechLayer()
die = block.getDieArea()
centre = (box.xMin() + box.xMax()) // 2 - die.xMin()
reserved = 16 + 256 * round((centre - 16) / 256)
half = (box.xMax() - box.xMin()) // 2
y0, y1 = box.yMin(), box.yMax()
for bpin in list(bterm.getBPins()):
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
odb.dbBox.create(bpin, layer, die.xMin() + reserved - half, y0, die.xMin() + reserved + half, y1)
bpin.setPlacementStatus("PLACED")
target = os.path.join(folder, "clock_on_reserved.odb")
odb.write_db(db, target)
print(f"bad floorplan: host_clk moved onto a reserved M7 track in {target}", flush=True)
