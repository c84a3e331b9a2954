#!/usr/bin/env python3
# Small routed block for the rule check test

import os
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
TRACK_OFFSET = 16
TRACK_PITCH = 64

db = odb.dbDatabase.create()
odb.read_lef(db, f"{PLATFORM}/asap7_tech_1x_201209.lef")
odb.read_lef(db, f"{PLATFORM}/asap7sc7p5t_28_L_1x_220121a.lef")
tech = db.getTech()
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "rules_base")
block.setDefUnits(1000)
layer = {name: tech.findLayer(name) for name in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]}
via = {name: tech.findVia(name) for name in ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78"]}


def dbu(microns):
    return int(round(microns * 1000))


# make the die and rows
block.setDieArea(odb.Rect(0, 0, dbu(20.16), dbu(8.64)))
block.setCoreArea(odb.Rect(dbu(2.16), dbu(2.16), dbu(2.16 + 288 * 0.054), dbu(2.16 + 16 * 0.27)))
site = None
for library in db.getLibs():
    site = site or library.findSite("asap7sc7p5t")
for row in range(16):
    orient = "R0" if row % 2 == 0 else "MX"
    odb.dbRow_create(block, f"row_{row}", site, dbu(2.16), dbu(2.16 + 0.27 * row), orient, "HORIZONTAL", 288, 54)

# make the M6 and M7 grids without the reserved tracks
width = dbu(20.16)
height = dbu(8.64)
reserved_step = 4 * TRACK_PITCH
m6_grid = odb.dbTrackGrid_create(block, layer["M6"])
m6_grid.addGridPatternX(12, width // 48, 48)
m7_grid = odb.dbTrackGrid_create(block, layer["M7"])
m7_grid.addGridPatternY(TRACK_OFFSET, height // TRACK_PITCH, TRACK_PITCH)
for k in range(1, 4):
    origin = TRACK_OFFSET + k * TRACK_PITCH
    m6_grid.addGridPatternY(origin, (height - origin) // reserved_step + 1, reserved_step)
    m7_grid.addGridPatternX(origin, (width - origin) // reserved_step + 1, reserved_step)

# place the cells
cells = [
    ("u_pad", "AO221x1", 2, 20),
    ("u_fill_left", "FILLERxp5", 2, 19),
    ("u_nand_left", "NAND2xp33", 2, 15),
    ("u_tap", "TAPCELL", 2, 31),
    ("u_root", "BUFx4", 12, 140),
    ("u_branch", "BUFx2", 6, 60),
    ("u_gate", "ICGx1", 6, 200),
    ("u_flop0", "DFFHQNx1", 4, 50),
    ("u_flop1", "DFFHQNx1", 4, 80),
    ("u_flop2", "DFFHQNx1", 4, 210),
    ("u_flop3", "DFFHQNx1", 10, 250),
]
inst = {}
for name, cell, row, column in cells:
    master = db.findMaster(f"{cell}_ASAP7_75t_L")
    inst[name] = odb.dbInst_create(block, master, name)
    inst[name].setOrient("R0" if row % 2 == 0 else "MX")
    inst[name].setLocation(dbu(2.16 + 0.054 * column), dbu(2.16 + 0.27 * row))
    inst[name].setPlacementStatus("PLACED")


# connect the nets and ports
def make_net(name, pins):
    net = odb.dbNet_create(block, name)
    for inst_name, pin in pins:
        inst[inst_name].findITerm(pin).connect(net)
    return net


def add_port(net, x, y):
    bterm = odb.dbBTerm_create(net, net.getName())
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer["M5"], x - 12, y - 100, x + 12, y + 100)
    bpin.setPlacementStatus("PLACED")


core_clk = make_net("core_clk", [("u_root", "A")])
add_port(core_clk, dbu(9.996), dbu(8.54))
host_clk = make_net("host_clk", [("u_flop3", "CLK")])
add_port(host_clk, dbu(14.988), dbu(8.54))
trunk = make_net("clk_trunk", [("u_root", "Y"), ("u_branch", "A"), ("u_gate", "CLK")])
leaf = make_net("clk_leaf", [("u_branch", "Y"), ("u_flop0", "CLK"), ("u_flop1", "CLK")])
gated = make_net("clk_gated", [("u_gate", "GCLK"), ("u_flop2", "CLK")])
data = make_net("data", [("u_flop0", "QN"), ("u_pad", "A1")])


# route a pin pair through M6 and M7 on free tracks
def track_near(position, allowed=(1, 2, 3)):
    k = round((position - TRACK_OFFSET) / TRACK_PITCH)
    for step in [0, 1, -1, 2, -2]:
        if (k + step) % 4 in allowed:
            return TRACK_OFFSET + (k + step) * TRACK_PITCH
    raise ValueError("no free track")


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_point(net, name):
    if name == "port":
        return centre(net.getBTerms()[0].getBPins()[0].getBBox()), "M5"
    inst_name, pin = name
    return centre(inst[inst_name].findITerm(pin).getBBox()), "M1"


def route_upper(encoder, net, source, target):
    (xa, ya), layer_a = pin_point(net, source)
    (xb, yb), _ = pin_point(net, target)
    encoder.newPath(layer[layer_a], "ROUTED")
    encoder.addPoint(xa, ya)
    if layer_a == "M1":
        for name in ["VIA12", "VIA23", "VIA34", "VIA45"]:
            encoder.addTechVia(via[name])
    row_a = track_near(ya)
    row_b = track_near(yb)
    column = track_near((xa + xb) // 2)
    encoder.addPoint(xa, row_a)
    encoder.addTechVia(via["VIA56"])
    encoder.addPoint(column, row_a)
    encoder.addTechVia(via["VIA67"])
    encoder.addPoint(column, row_b)
    encoder.addTechVia(via["VIA67"])
    encoder.addPoint(xb, row_b)
    encoder.addTechVia(via["VIA56"])
    encoder.addPoint(xb, yb)
    for name in ["VIA45", "VIA34", "VIA23", "VIA12"]:
        encoder.addTechVia(via[name])


# route a pin pair on M2 and M3
def route_lower(encoder, source, target):
    xa, ya = centre(inst[source[0]].findITerm(source[1]).getBBox())
    xb, yb = centre(inst[target[0]].findITerm(target[1]).getBBox())
    encoder.newPath(layer["M1"], "ROUTED")
    encoder.addPoint(xa, ya)
    encoder.addTechVia(via["VIA12"])
    encoder.addTechVia(via["VIA23"])
    encoder.addPoint(xa, yb)
    encoder.addTechVia(via["VIA23"])
    encoder.addPoint(xb, yb)
    encoder.addTechVia(via["VIA12"])


# route the trunks and one data net high, the leaf nets low
for net, pairs in [(core_clk, [("port", ("u_root", "A"))]),
                   (host_clk, [("port", ("u_flop3", "CLK"))]),
                   (trunk, [(("u_root", "Y"), ("u_branch", "A")), (("u_root", "Y"), ("u_gate", "CLK"))]),
                   (data, [(("u_flop0", "QN"), ("u_pad", "A1"))])]:
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for source, target in pairs:
        route_upper(encoder, net, source, target)
    encoder.end()

for net, pairs in [(leaf, [(("u_branch", "Y"), ("u_flop0", "CLK")), (("u_branch", "Y"), ("u_flop1", "CLK"))]),
                   (gated, [(("u_gate", "GCLK"), ("u_flop2", "CLK"))])]:
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for source, target in pairs:
        route_lower(encoder, source, target)
    encoder.end()

# build the power grid
# Each M5 strap reaches M8 through single-cut stacks on M7 track k mod 4 = 1 and odd M6 tracks.
for name, sig_type, strap_x, strap_y in [("VDD", "POWER", 3.660, 3.796), ("VSS", "GROUND", 6.732, 5.716)]:
    net = odb.dbNet_create(block, name)
    net.setSpecial()
    net.setSigType(sig_type)
    for instance in inst.values():
        instance.findITerm(name).connect(net)
    wire = odb.dbSWire_create(net, "ROUTED")
    x = dbu(strap_x)
    y = dbu(strap_y)
    odb.dbSBox_create(wire, layer["M5"], x - 60, dbu(2.16), x + 60, dbu(6.48), "STRIPE")
    odb.dbSBox_create(wire, layer["M8"], dbu(2.16), y - 200, dbu(18.0), y + 200, "STRIPE")
    column = track_near(x + 4, allowed=(1,))
    rows = [TRACK_OFFSET + k * TRACK_PITCH for k in range(0, 200) if k % 2 == 1
            and y - 140 <= TRACK_OFFSET + k * TRACK_PITCH <= y + 140]
    for row in rows:
        odb.dbSBox_create(wire, via["VIA56"], column, row, "STRIPE")
        odb.dbSBox_create(wire, layer["M6"], column - 36, row - 16, column + 36, row + 16, "STRIPE")
        odb.dbSBox_create(wire, via["VIA67"], column, row, "STRIPE")
        odb.dbSBox_create(wire, via["VIA78"], column, row, "STRIPE")
    odb.dbSBox_create(wire, layer["M7"], column - 16, rows[0] - 36, column + 16, rows[-1] + 36, "STRIPE")

odb.write_db(db, sys.argv[1])
print(f"rules_base_db: wrote {sys.argv[1]}")
