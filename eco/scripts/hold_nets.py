#!/usr/bin/env python3
"""List the routed nets whose wires the ECO's route holds FIXED.

Reads release 1.1's final database and the ECO's database with the new cells placed (make eco-hold). A routed signal
net is held unless one of its M1 or M2 wires crosses a new cell, whose pins the router must reach; every clock trunk
net is held whatever it crosses (DR-18: the clock tree is not changed). The nets that the copy touches lose their
wires anyway, held or not. Run with openroad -python.
"""
import argparse
import collections
import sys

import odb

D = odb.dbWireDecoder
FREE_LAYERS = {"M1", "M2"}
GRID = 2000  # database units a bucket of the new cells' index


def fail(message):
    sys.exit(f"hold_nets: {message}")


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        fail(f"{path} has no design")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="release 1.1's final database")
    parser.add_argument("placed", help="the ECO's database with the new cells placed")
    parser.add_argument("--trunks", required=True, help="the clock trunk nets, one a line (trunk_nets.py)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = read_block(args.start)
    placed = read_block(args.placed)
    names = {inst.getName() for inst in start.getInsts()}
    index = collections.defaultdict(list)
    new = 0
    for inst in placed.getInsts():
        if inst.getName() in names:
            continue
        if not inst.isPlaced():
            fail(f"new cell {inst.getName()} is not placed")
        box = inst.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for gx in range(rect[0] // GRID, rect[2] // GRID + 1):
            for gy in range(rect[1] // GRID, rect[3] // GRID + 1):
                index[(gx, gy)].append(rect)
        new += 1
    if not new:
        fail("the placed database has no new cell")

    def crosses(x0, y0, x1, y1):
        for gx in range(x0 // GRID, x1 // GRID + 1):
            for gy in range(y0 // GRID, y1 // GRID + 1):
                for rx0, ry0, rx1, ry1 in index.get((gx, gy), ()):
                    if rx0 <= x1 and rx1 >= x0 and ry0 <= y1 and ry1 >= y0:
                        return True
        return False

    def free(wire):
        """True if a wire segment or point on M1 or M2 crosses a new cell."""
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        last = None
        while True:
            op = decoder.next()
            if op == D.END_DECODE:
                return False
            if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif op in (D.POINT, D.POINT_EXT):
                point = decoder.getPoint()
                x, y = point[0], point[1]
                if layer in FREE_LAYERS:
                    lx, ly = last if last is not None else (x, y)
                    if crosses(min(x, lx), min(y, ly), max(x, lx), max(y, ly)):
                        return True
                last = (x, y)
            elif op == D.VIA:
                layer = decoder.getVia().getTopLayer().getName()
            elif op == D.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer().getName()

    with open(args.trunks) as handle:
        trunks = {line.strip() for line in handle if line.strip()}
    if not trunks:
        fail(f"{args.trunks} lists no trunk net")
    held = []
    freed = 0
    routed = 0
    for net in start.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        name = net.getName()
        if name in trunks or not free(net.getWire()):
            held.append(name)
        else:
            freed += 1
    missing = trunks - {net.getName() for net in start.getNets()}
    if missing:
        fail(f"{len(missing)} trunk nets are not in the start database, {sorted(missing)[0]} first")
    if not held:
        fail("no net to hold")
    with open(args.out, "w") as handle:
        for name in sorted(held):
            handle.write(name + "\n")
    print(f"hold_nets: {new} new cells, {routed} routed nets, {len(held)} held, {freed} free "
          f"(an M1 or M2 wire crosses a new cell)")


if __name__ == "__main__":
    main()
