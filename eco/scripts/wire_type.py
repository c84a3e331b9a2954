#!/usr/bin/env python3
"""Set the wire type (FIXED or ROUTED) of nets' routing in a database.

The detailed router leaves a net whose wires are FIXED as it is. The function stage of the ECO marks the clock trunk
nets FIXED before it routes (writing the names it changed to --list), and ROUTED again afterwards (--nets with that
list); --all takes every routed signal net. Each wire is decoded
and encoded again with only its type changed; the script fails unless the new wire holds the same points, vias and
terminals in the same order. Run with openroad -python.
"""
import argparse
import sys

import odb

D = odb.dbWireDecoder


def fail(message):
    sys.exit(f"wire_type: {message}")


def decode(wire):
    """Return the wire's operations as (opcode, arguments, rule) tuples, rules folded into their paths."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            junction = decoder.getJunctionValue() if op != D.PATH else None
            args = (decoder.getLayer(), decoder.getWireType(), junction)
            rule = None
            if decoder.peek() == D.RULE:
                decoder.next()
                rule = decoder.getRule()
            ops.append((op, args, rule))
        elif op == D.POINT:
            ops.append((op, (tuple(decoder.getPoint()), decoder.getProperty()), None))
        elif op == D.POINT_EXT:
            ops.append((op, (tuple(decoder.getPoint_ext()), decoder.getProperty()), None))
        elif op == D.VIA:
            ops.append((op, (decoder.getVia(),), None))
        elif op == D.TECH_VIA:
            ops.append((op, (decoder.getTechVia(),), None))
        elif op == D.RECT:
            # The binding cannot return getRect's four values; the rectangle's deltas follow the RECT opcode.
            index = decoder.getJunctionId()
            ops.append((op, (tuple(wire.getData(index + k) for k in range(4)),), None))
        elif op == D.ITERM:
            ops.append((op, (decoder.getITerm(),), None))
        elif op == D.BTERM:
            ops.append((op, (decoder.getBTerm(),), None))
        else:
            fail(f"opcode {op} of net {wire.getNet().getName()} is not handled")


def encode(wire, ops, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for op, args, rule in ops:
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer, _, junction = args
            extra = (rule,) if rule is not None else ()
            if op == D.PATH:
                encoder.newPath(layer, wire_type, *extra)
            elif op == D.JUNCTION:
                encoder.newPath(junction, wire_type, *extra)
            elif op == D.SHORT:
                encoder.newPathShort(junction, layer, wire_type, *extra)
            else:
                encoder.newPathVirtualWire(junction, layer, wire_type, *extra)
        elif op == D.POINT:
            (x, y), prop = args
            if prop:
                encoder.addPoint(x, y, prop)
            else:
                encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            (x, y, ext), prop = args
            if prop:
                encoder.addPoint(x, y, ext, prop)
            else:
                encoder.addPoint(x, y, ext)
        elif op == D.VIA:
            encoder.addVia(args[0])
        elif op == D.TECH_VIA:
            encoder.addTechVia(args[0])
        elif op == D.RECT:
            encoder.addRect(*args[0])
        elif op == D.ITERM:
            encoder.addITerm(args[0])
        elif op == D.BTERM:
            encoder.addBTerm(args[0])
    encoder.end()


def comparable(ops):
    result = []
    for op, args, rule in ops:
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer, _, junction = args
            result.append((op, layer.getName(), junction, rule.getName() if rule is not None else None))
        elif op in (D.VIA, D.TECH_VIA):
            result.append((op, args[0].getName()))
        elif op in (D.ITERM, D.BTERM):
            result.append((op, args[0].getId()))
        else:
            result.append((op, args))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--nets", help="file with one net name a line; a listed net without wires is skipped")
    group.add_argument("--all", action="store_true", help="every signal net with wires")
    parser.add_argument("--type", required=True, choices=["FIXED", "ROUTED"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="write the names of the nets changed here")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    if args.all:
        names = [net.getName() for net in block.getNets()
                 if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]
    else:
        with open(args.nets) as handle:
            names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail("no nets to change")
    changed = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        wire = net.getWire()
        if wire is None:
            # the ECO removed this net's wires and routed it again, or removed the net's last pin
            continue
        ops = decode(wire)
        if all(op[1][1] == args.type for op in ops if op[0] in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)):
            continue
        data = [wire.getData(i) for i in range(wire.length())]
        codes = [wire.getOpcode(i) for i in range(wire.length())]
        odb.dbWire.destroy(wire)
        wire = odb.dbWire.create(net)
        encode(wire, ops, args.type)
        again = decode(wire)
        new_codes = [wire.getOpcode(i) for i in range(wire.length())]
        # Path opcodes (path, short, junction, virtual wire) carry the wire type in bits 5 and 6; nothing else may change.
        same_codes = len(new_codes) == len(codes) and all(
            old == new or ((old & 0x1F) in (0, 1, 2, 13) and (old & ~0x60) == (new & ~0x60))
            for old, new in zip(codes, new_codes))
        if comparable(again) != comparable(ops) or [wire.getData(i) for i in range(wire.length())] != data \
                or not same_codes:
            fail(f"net {name} changed in more than its wire type")
        if any(op[1][1] != args.type for op in again if op[0] in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)):
            fail(f"net {name} did not take wire type {args.type}")
        changed.append(name)
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(name + "\n" for name in changed))
    odb.write_db(db, args.out)
    print(f"wire_type: {len(changed)} of {len(names)} nets set to {args.type}, {args.out} written")


if __name__ == "__main__":
    main()
