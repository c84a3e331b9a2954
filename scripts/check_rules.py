#!/usr/bin/env python3
# Manufacturability rule check

import argparse
import json
import math
import os
import sys
from collections import defaultdict

import odb

CLOCK_PORTS = ["core_clk", "host_clk"]
TRUNK_LAYERS = ["M6", "M7"]
RESERVED_LAYERS = ["M6", "M7"]
TRACK_OFFSET_UM = 0.016
TRACK_PITCH_UM = 0.064
RESERVED_PERIOD = 4
PADDING_INPUTS = 5
FILLER_PREFIXES = ("FILLER", "DECAP")
CLOCK_GATE_PREFIX = "ICG"
BIN_UM = 2.0


def fail(message):
    print(f"check_rules: ERROR {message}")
    print("check_rules: FAIL")
    sys.exit(2)


def box_tuple(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        self.block = chip.getBlock() if chip else None
        if self.block is None:
            fail(f"{path} holds no block")
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.via_cache = {}

    def um(self, value):
        return value / self.dbu

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def point(self, x, y):
        return f"({self.um(x):.3f}, {self.um(y):.3f})"

    # list the routing-layer boxes of a via around its origin
    def via_layer_boxes(self, via):
        key = (type(via).__name__, via.getId())
        if key not in self.via_cache:
            boxes = []
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    boxes.append((layer.getName(), box_tuple(box)))
            self.via_cache[key] = boxes
        return self.via_cache[key]

    def placed_via(self, via, x, y):
        name = via.getName()
        for layer, (x0, y0, x1, y1) in self.via_layer_boxes(via):
            yield layer, (x0 + x, y0 + y, x1 + x, y1 + y), name

    # decode a routed wire into (layer, box, kind), kind being "wire", "patch" or the via name
    # The decoder is used directly because dbWirePathItr skips RECT patches.
    def wire_shapes(self, wire):
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        opcodes = odb.dbWireDecoder
        half_width = 0
        x = y = None
        extension = None
        patches = None
        while True:
            opcode = decoder.next()
            if opcode == opcodes.END_DECODE:
                return
            if opcode in (opcodes.PATH, opcodes.JUNCTION, opcodes.SHORT, opcodes.VWIRE):
                half_width = decoder.getLayer().getWidth() // 2
                x = y = None
                extension = None
            elif opcode == opcodes.RULE:
                half_width = decoder.getRule().getWidth() // 2
            elif opcode in (opcodes.POINT, opcodes.POINT_EXT):
                if opcode == opcodes.POINT:
                    next_x, next_y = decoder.getPoint()
                    next_extension = None
                else:
                    next_x, next_y, next_extension = decoder.getPoint_ext()
                if x is not None and (next_x, next_y) != (x, y):
                    layer = decoder.getLayer()
                    start = half_width if extension is None else extension
                    end = half_width if next_extension is None else next_extension
                    if next_y == y:
                        low, high = (x - start, next_x + end) if next_x > x else (next_x - end, x + start)
                        yield layer.getName(), (low, y - half_width, high, y + half_width), "wire"
                    elif next_x == x:
                        low, high = (y - start, next_y + end) if next_y > y else (next_y - end, y + start)
                        yield layer.getName(), (x - half_width, low, x + half_width, high), "wire"
                    else:
                        fail(f"net {wire.getNet().getName()} has a diagonal segment at {self.point(x, y)}")
                x, y = next_x, next_y
                extension = next_extension
            elif opcode in (opcodes.VIA, opcodes.TECH_VIA):
                via = decoder.getVia() if opcode == opcodes.VIA else decoder.getTechVia()
                yield from self.placed_via(via, x, y)
                half_width = decoder.getLayer().getWidth() // 2
                extension = None
            elif opcode == opcodes.RECT:
                if patches is None:
                    patches = self.wire_patches(wire)
                x0, y0, x1, y1 = patches.pop(0)
                yield decoder.getLayer().getName(), (x + x0, y + y0, x + x1, y + y1), "patch"

    # The Python binding cannot return the offsets of dbWireDecoder.getRect, so read them from the raw wire data,
    # where a patch is opcode 14 (RECT) followed by three operands, in decoding order.
    def wire_patches(self, wire):
        patches = []
        for index in range(wire.length()):
            if wire.getOpcode(index) & 0x1F == 14:
                patches.append(tuple(wire.getData(index + offset) for offset in range(4)))
        return patches

    # list the special wires and vias of a net
    def special_shapes(self, net):
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    yield from self.placed_via(via, x, y)
                else:
                    yield sbox.getTechLayer().getName(), box_tuple(sbox), "special wire"


# trace the clock trunks from the ports

def is_clock_gate(master):
    return master.getName().startswith(CLOCK_GATE_PREFIX)


def signal_terms(master, io_type):
    return [mterm for mterm in master.getMTerms()
            if mterm.getIoType() == io_type and mterm.getSigType() not in ("POWER", "GROUND")]


def passes_clock(master):
    if master.isBlock():
        return False
    if is_clock_gate(master):
        return True
    return not any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def find_trunk(layout):
    trunk = {}
    leaf = set()
    logic = set()
    queue = []
    for name in CLOCK_PORTS:
        bterm = layout.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            fail(f"rule 1: clock port {name} is missing or unconnected")
        queue.append(bterm.getNet())
        trunk[bterm.getNet().getName()] = bterm.getNet()
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        onward = []
        for iterm in net.getITerms():
            if iterm.getIoType() == "OUTPUT" or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            master = iterm.getInst().getMaster()
            clock_pin = iterm.getMTerm().getSigType() == "CLOCK"
            if master.isBlock() or (clock_pin and not is_clock_gate(master)):
                continue
            onward.append(iterm.getInst())
        if onward:
            trunk[net.getName()] = net
        elif net.getName() not in trunk:
            leaf.add(net.getName())
        for inst in onward:
            master = inst.getMaster()
            if not passes_clock(master):
                continue
            if not is_clock_gate(master) and len(signal_terms(master, "INPUT")) > 1:
                logic.add(inst.getName())
            for iterm in inst.getITerms():
                if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
                    queue.append(iterm.getNet())
    return trunk, leaf, logic


# measure trunk wiring below M6 outside the pin access windows

def pin_windows(layout, net, margin):
    boxes = []
    for iterm in net.getITerms():
        boxes.append(box_tuple(iterm.getBBox()))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes.append(box_tuple(bpin.getBBox()))
    return [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in boxes]


def length_outside(box, windows):
    x0, y0, x1, y1 = box
    horizontal = (x1 - x0) >= (y1 - y0)
    low, high = (x0, x1) if horizontal else (y0, y1)
    centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
    covered = []
    for w in windows:
        across = (w[1], w[3]) if horizontal else (w[0], w[2])
        along = (w[0], w[2]) if horizontal else (w[1], w[3])
        if across[0] <= centre <= across[1] and along[0] < high and along[1] > low:
            covered.append((max(low, along[0]), min(high, along[1])))
    covered.sort()
    outside = 0
    position = low
    for start, end in covered:
        if start > position:
            outside += start - position
        position = max(position, end)
    return outside + max(0, high - position)


def check_trunk(layout, args):
    print(f"rule 1: clock trunks from {', '.join(CLOCK_PORTS)} must stay on {'/'.join(TRUNK_LAYERS)} "
          f"beyond {args.pin_access} um of a pin")
    lowest = layout.tech.findLayer(TRUNK_LAYERS[0]).getRoutingLevel()
    trunk, leaf, logic = find_trunk(layout)
    print(f"rule 1: {len(trunk)} trunk nets, {len(leaf)} leaf nets")
    if logic:
        print(f"rule 1: the clock passes through {len(logic)} logic cells with more than one input, "
              f"for example {sorted(logic)[0]}")
    routed = sum(1 for net in layout.block.getNets()
                 if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None)
    if routed == 0:
        print("rule 1: the database has no signal routing at all, so rule 1 is not applicable to it")
        return None, [], {"state": "no signal routing", "trunk_nets": len(trunk)}

    # judge each trunk net's wiring below M6
    margin = layout.to_dbu(args.pin_access)
    findings = []
    unrouted = []
    total = 0
    for name in sorted(trunk):
        net = trunk[name]
        wire = net.getWire()
        if wire is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(name)
            continue
        windows = pin_windows(layout, net, margin)
        shapes = list(layout.wire_shapes(wire)) + list(layout.special_shapes(net))
        vias = {}
        for layer_name, box, kind in shapes:
            layer = layout.tech.findLayer(layer_name)
            if layer.getRoutingLevel() >= lowest:
                continue
            if kind in ("wire", "patch"):
                outside = length_outside(box, windows)
                if outside > 0:
                    findings.append(f"{name}: {layer_name} {kind} {layout.point(box[0], box[1])} to "
                                    f"{layout.point(box[2], box[3])}, {layout.um(outside):.3f} um beyond pin access")
                    total += outside
            else:
                x = (box[0] + box[2]) // 2
                y = (box[1] + box[3]) // 2
                inside = any(w[0] <= x <= w[2] and w[1] <= y <= w[3] for w in windows)
                if not inside:
                    vias[(kind, x, y)] = layer_name
        for (kind, x, y), layer_name in sorted(vias.items()):
            findings.append(f"{name}: {kind} at {layout.point(x, y)} lands on {layer_name} beyond pin access")
    print(f"rule 1: {routed} routed signal nets, {len(trunk) - len(unrouted)} trunk nets judged, "
          f"{layout.um(total):.3f} um of trunk wire below {TRUNK_LAYERS[0]} beyond pin access")
    for name in unrouted:
        findings.append(f"{name}: trunk net has no routing in a routed database")
    return len(findings), findings, {"state": "routed", "trunk_nets": len(trunk), "unrouted": len(unrouted),
                                     "length_um": round(layout.um(total), 3)}


# find the cells with five or more inputs

def padded_masters(layout):
    padded = set()
    for library in layout.db.getLibs():
        for master in library.getMasters():
            if master.isCore() and len(signal_terms(master, "INPUT")) >= PADDING_INPUTS:
                padded.add(master.getName())
    return padded


def compare_rules(layout, padded, rules_path):
    try:
        with open(rules_path) as handle:
            listed = set(json.load(handle)["padding"]["masters"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"rule 2: cannot read the padding list in {rules_path}: {error}")
    known = {master.getName() for library in layout.db.getLibs() for master in library.getMasters()}
    missing = sorted(padded - listed)
    extra = sorted((listed & known) - padded)
    for name in missing:
        print(f"rule 2: {name} has {PADDING_INPUTS} or more inputs but is not in the padding list")
    for name in extra:
        print(f"rule 2: {name} is in the padding list but has fewer than {PADDING_INPUTS} inputs")
    print(f"rule 2: padding list {rules_path} {'agrees' if not missing and not extra else 'disagrees'} "
          f"with the LEF input count")
    return [f"padding list disagrees for {name}" for name in missing + extra]


# look for cells other than fillers in the padding sites

def check_padding(layout, args):
    print(f"rule 2: cells with {PADDING_INPUTS} or more inputs need a free site on each side (fillers allowed)")
    padded = padded_masters(layout)
    print(f"rule 2: {len(padded)} masters in the libraries have {PADDING_INPUTS} or more signal inputs")
    findings = compare_rules(layout, padded, args.rules) if args.rules else []

    # index the placed instances in 2 um bins
    step = layout.to_dbu(BIN_UM)
    bins = defaultdict(list)
    placed = []
    unplaced = []
    for inst in layout.block.getInsts():
        if not inst.isPlaced():
            if inst.getMaster().getName() in padded:
                unplaced.append(inst)
            continue
        box = box_tuple(inst.getBBox())
        entry = (box, inst)
        for i in range(box[0] // step, (box[2] - 1) // step + 1):
            for j in range(box[1] // step, (box[3] - 1) // step + 1):
                bins[(i, j)].append(entry)
        if inst.getMaster().getName() in padded:
            placed.append((box, inst))
    if not placed:
        print(f"rule 2: no padded cell is placed yet ({len(unplaced)} unplaced), so there is nothing to judge")
        return len(findings), findings, {"padded_cells": 0, "unplaced": len(unplaced)}
    for inst in unplaced:
        findings.append(f"{inst.getName()}: padded cell is not placed in a placed database")

    # check both padding sites of each padded cell
    checked = 0
    for box, inst in placed:
        site = inst.getMaster().getSite()
        if site is None:
            fail(f"rule 2: master {inst.getMaster().getName()} has no site")
        width = site.getWidth()
        for side, pad in (("left", (box[0] - width, box[1], box[0], box[3])),
                          ("right", (box[2], box[1], box[2] + width, box[3]))):
            checked += 1
            seen = set()
            for i in range(pad[0] // step, (pad[2] - 1) // step + 1):
                for j in range(pad[1] // step, (pad[3] - 1) // step + 1):
                    for other_box, other in bins.get((i, j), []):
                        if other.getId() in seen or other.getId() == inst.getId():
                            continue
                        seen.add(other.getId())
                        if other.getMaster().getName().startswith(FILLER_PREFIXES):
                            continue
                        if overlaps(pad, other_box):
                            findings.append(f"{inst.getName()} ({inst.getMaster().getName()}): {side} padding site "
                                            f"at {layout.point(pad[0], pad[1])} holds {other.getName()} "
                                            f"({other.getMaster().getName()})")
    print(f"rule 2: {len(placed)} placed padded cells, {checked} padding sites checked")
    return len(findings), findings, {"padded_cells": len(placed), "unplaced": len(unplaced)}


# check block shapes against the reserved M6 and M7 wires

def spacing_for(layer, width, run_length):
    # Look the table up one dbu wider, because LEF applies a width row only above its width and the rule applies
    # it from that width on (0.072 um from 0.033 um).
    return layer.findV55Spacing(width + 1, run_length + 1)


def block_shapes(layout, layers):
    for net in layout.block.getNets():
        wire = net.getWire()
        if wire is not None:
            for layer, box, kind in layout.wire_shapes(wire):
                if layer in layers:
                    yield layer, box, kind, net.getName()
        for layer, box, kind in layout.special_shapes(net):
            if layer in layers:
                yield layer, box, kind, net.getName()
    for bterm in layout.block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                    yield box.getTechLayer().getName(), box_tuple(box), "pin", bterm.getName()

    # place master pins and obstructions on the layers
    master_boxes = {}
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_boxes:
            boxes = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                            boxes.append((box.getTechLayer().getName(), box_tuple(box), f"pin {mterm.getName()}"))
            for box in master.getObstructions():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in layers:
                    boxes.append((box.getTechLayer().getName(), box_tuple(box), "obstruction"))
            master_boxes[master.getName()] = boxes
        transform = inst.getTransform()
        for layer, (x0, y0, x1, y1), kind in master_boxes[master.getName()]:
            low = odb.Point(x0, y0)
            high = odb.Point(x1, y1)
            transform.apply(low)
            transform.apply(high)
            box = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
            yield layer, box, kind, inst.getName()
    for fill in layout.block.getFills():
        if fill.getTechLayer().getName() in layers:
            yield fill.getTechLayer().getName(), box_tuple(fill.getRect()), "fill", ""


def check_reserved(layout, args):
    die = layout.block.getDieArea()
    offset = layout.to_dbu(TRACK_OFFSET_UM)
    pitch = layout.to_dbu(TRACK_PITCH_UM)
    period = pitch * RESERVED_PERIOD
    print(f"rule 3: track k at {TRACK_OFFSET_UM} + {TRACK_PITCH_UM} k um from the die origin is reserved "
          f"on {' and '.join(RESERVED_LAYERS)} when k mod {RESERVED_PERIOD} = 0")
    rules = {}
    findings = []
    grid_tracks = 0
    for name in RESERVED_LAYERS:
        layer = layout.tech.findLayer(name)
        if layer is None or not layer.hasV55SpacingRules():
            fail(f"rule 3: {name} has no spacing table in the technology")
        horizontal = layer.getDirection() == "HORIZONTAL"
        origin = (die.yMin() if horizontal else die.xMin()) + offset
        half_width = layer.getWidth() // 2
        rules[name] = (horizontal, origin, half_width, layer)
        narrow = spacing_for(layer, layer.getWidth(), 0)
        wide = spacing_for(layer, layer.getWidth() + 1, 0)
        print(f"rule 3: {name} {'horizontal' if horizontal else 'vertical'}, reserved wire "
              f"{layout.um(2 * half_width):.3f} um wide, spacing {layout.um(narrow):.3f} um at minimum width "
              f"and {layout.um(wide):.3f} um from {layout.um(layer.getWidth() + 1):.3f} um")

        # check that the block grid leaves the reserved tracks out
        grid = layout.block.findTrackGrid(layer)
        if grid is None:
            fail(f"rule 3: the block has no {name} track grid")
        tracks = grid.getGridY() if horizontal else grid.getGridX()
        on_reserved = [t for t in tracks if (t - origin) % period == 0]
        grid_tracks += len(on_reserved)
        for t in on_reserved[:args.show]:
            findings.append(f"{name} track grid holds reserved track k = {(t - origin) // pitch} "
                            f"at {layout.um(t):.3f} um")
        print(f"rule 3: {name} grid has {len(tracks)} tracks, {len(on_reserved)} on reserved tracks")

    # measure each shape's distance to the nearest reserved wires
    shapes = 0
    count = grid_tracks
    by_owner = defaultdict(int)
    closest = {}
    for name, box, kind, owner in block_shapes(layout, set(RESERVED_LAYERS)):
        shapes += 1
        horizontal, origin, half_width, layer = rules[name]
        low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
        width = min(box[2] - box[0], box[3] - box[1])
        run_length = max(box[2] - box[0], box[3] - box[1])
        spacing = spacing_for(layer, max(width, 2 * half_width), run_length)
        first = math.ceil((low - half_width - spacing - origin) / period)
        last = math.floor((high + half_width + spacing - origin) / period)
        for m in range(first, last + 1):
            centre = origin + m * period
            distance = max(low - (centre + half_width), (centre - half_width) - high)
            if name not in closest or distance - spacing < closest[name][0]:
                closest[name] = (distance - spacing, distance, spacing, kind, owner)
            if distance < spacing:
                count += 1
                by_owner[(name, kind, owner)] += 1
                findings.append(f"{name} {kind} of {owner or 'the block'}: x {layout.um(box[0]):.3f} to "
                                f"{layout.um(box[2]):.3f}, y {layout.um(box[1]):.3f} to {layout.um(box[3]):.3f} um, "
                                f"width {layout.um(width):.3f} um, track k = {m * RESERVED_PERIOD} at "
                                f"{layout.um(centre):.3f} um, {layout.um(max(distance, 0)):.3f} um from the reserved "
                                f"wire, needs {layout.um(spacing):.3f} um")
                break
    print(f"rule 3: {shapes} shapes on {' and '.join(RESERVED_LAYERS)} checked")
    for name, (margin, distance, spacing, kind, owner) in sorted(closest.items()):
        print(f"rule 3: least margin on {name} is {layout.um(margin):.3f} um ({kind} of {owner or 'the block'} "
              f"{layout.um(max(distance, 0)):.3f} um from a reserved wire, needs {layout.um(spacing):.3f} um)")
    for (name, kind, owner), number in sorted(by_owner.items(), key=lambda item: -item[1])[:args.show]:
        print(f"rule 3: {number} x {name} {kind} of {owner or 'the block'}")
    facts = {"shapes": shapes, "grid_tracks": grid_tracks}
    facts.update({f"{name}_margin_um": round(layout.um(value[0]), 3) for name, value in sorted(closest.items())})
    return count, findings, facts


def main():
    parser = argparse.ArgumentParser(description="Count manufacturability rule violations in a database")
    parser.add_argument("database")
    parser.add_argument("--report", help="write a summary to this file")
    parser.add_argument("--rules", help="padding list written by the rule set-up (rules.json) to compare")
    parser.add_argument("--pin-access", type=float, default=0.5, help="pin access window around each pin, um")
    parser.add_argument("--show", type=int, default=20, help="findings to print for each rule")
    args = parser.parse_args()

    # read the database
    if not os.path.isfile(args.database):
        fail(f"no database at {args.database}")
    print(f"check_rules: reading {args.database}")
    layout = Layout(args.database)
    die = layout.block.getDieArea()
    print(f"check_rules: block {layout.block.getName()}, {len(layout.block.getInsts())} instances, "
          f"{len(layout.block.getNets())} nets, die {layout.um(die.dx()):.3f} x {layout.um(die.dy()):.3f} um")

    # run the three rules
    results = []
    for number, check in ((1, check_trunk), (2, check_padding), (3, check_reserved)):
        count, findings, facts = check(layout, args)
        for line in findings[:args.show]:
            print(f"rule {number}:   {line}")
        if len(findings) > args.show:
            print(f"rule {number}:   ... {len(findings) - args.show} more")
        if count is None:
            print(f"rule {number}: not applicable")
        else:
            print(f"rule {number}: count {count} {'PASS' if count == 0 else 'FAIL'}")
        results.append((number, count, findings, facts))

    # report the verdict
    failed = [number for number, count, _, _ in results if count]
    verdict = "PASS" if not failed else "FAIL in " + ", ".join(f"rule {number}" for number in failed)
    if args.report:
        titles = {1: "trunk wiring below M6 beyond pin access", 2: "padding overlaps",
                  3: "block shapes on reserved tracks"}
        lines = [f"database {args.database}"]
        for number, count, findings, facts in results:
            detail = ", ".join(f"{key} {value}" for key, value in facts.items())
            judged = "not applicable" if count is None else count
            lines.append(f"rule {number} {titles[number]}: {judged} ({detail})")
            lines += [f"  {line}" for line in findings[:args.show]]
        lines.append(f"result {verdict}")
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"check_rules: wrote {args.report}")
    print(f"check_rules: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
