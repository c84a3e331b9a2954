#!/usr/bin/env python3
# Grouse-CRR floorplan and scan check

import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
CHANNEL_UM = 15.0
CHAIN_FLOPS = 800

MACROS = {
    "fakeregfile_128x64": ["context_even_word_a", "context_even_word_b", "context_odd_word_a", "context_odd_word_b"],
    "fakeregfile_64x64": ["header_ram"],
    "fakeram_256x128": ["bank0_low", "bank1_low", "bank0_high", "bank1_high"],
}
FACING_PAIRS = [
    ("bank0_low", "bank1_low"),
    ("bank0_high", "bank1_high"),
    ("context_even_word_a", "context_even_word_b"),
    ("context_odd_word_a", "context_odd_word_b"),
]
STAGING_PAIRS = FACING_PAIRS[:2]
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
CENTRE_PINS = {"core_clk", "host_clk", "core_rst_n", "host_rst_n"}
EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
# The clock pins are on M7, on tracks that are not reserved, so that the chip's M6/M7 clock trunk reaches the root
# without leaving the trunk layers. Reserved tracks are k mod 4 = 0 at 0.016 + 0.064k um from the die origin.
CLOCK_PINS = {"core_clk": "M7", "host_clk": "M7"}
TRACK_OFFSET_UM = 0.016
TRACK_PITCH_UM = 0.064
RESERVED_PERIOD = 4
TOP_SIGNAL_LAYER = "M7"

FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)")

failures = []


def report(name, passed, figure):
    print(f"{name}: {figure} {'PASS' if passed else 'FAIL'}", flush=True)
    if not passed:
        failures.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def read_settings(path):
    settings = {}
    assignment = re.compile(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = assignment.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def macro_role(inst):
    for roles in MACROS.values():
        for role in roles:
            if role in inst.getName():
                return role
    return None


def pin_side(block, inst):
    # Report which side of the macro its signal pins lie on, after orientation.
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    positions = []
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        pin_box = iterm.getBBox()
        positions.append((pin_box.xMin() + pin_box.xMax()) / 2)
    if not positions:
        return "none"
    mean = sum(positions) / len(positions)
    return "west" if mean < centre else "east"


# hold the flow's settings to the targets
def check_settings(path):
    if not os.path.exists(path):
        report("settings", False, f"no flow settings at {path}")
        return
    settings = read_settings(path)
    for name, target in (("FLOW_UTILIZATION", UTILIZATION), ("FLOW_ASPECT", ASPECT)):
        if name not in settings:
            report(f"settings {name}", False, f"not set in {path}")
            continue
        try:
            value = float(settings[name])
        except ValueError:
            report(f"settings {name}", False, f"unreadable value '{settings[name]}'")
            continue
        report(f"settings {name}", abs(value - target) < 1e-6, f"{value:g} (target {target:g})")


# measure the utilization
def check_utilization(db, block, synth):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macro_area = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())

    placed_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        placed_area += area_um2(block, master)
    placed = (placed_area + macro_area) / core_area
    print(f"utilization placed: {100 * placed:.1f}% (cells {placed_area:.1f} um2 without taps and fillers, "
          f"macros {macro_area:.1f} um2, core {core_area:.1f} um2)", flush=True)

    # Count the synthesized cells as the floorplan did, each flop at its scan twin's area.
    if not os.path.exists(synth):
        report("utilization floorplan", False, f"no synthesized netlist at {synth}")
        return
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    cell_area = 0.0
    synth_macro_area = 0.0
    with open(synth) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = re.sub(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", r"SDFHx\1_ASAP7_75t_\2", match.group(1))
            master = db.findMaster(name)
            if master is None:
                report("utilization floorplan", False, f"cell {match.group(1)} of {synth} is not in the database")
                return
            if master.isBlock():
                synth_macro_area += area_um2(block, master)
            else:
                cell_area += area_um2(block, master)
    figure = (cell_area + synth_macro_area) / core_area
    report("utilization floorplan", abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * figure:.1f}% (cells {cell_area:.1f} um2 with scan flops, macros {synth_macro_area:.1f} um2; "
           f"target {100 * UTILIZATION:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f})")


# check the outline
def check_outline(block):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    aspect = width / height
    report("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and width > height,
           f"core {width:.2f} x {height:.2f} um, {aspect:.3f}:1 with the long sides "
           f"{'north and south' if width > height else 'east and west'} (target {ASPECT}:1 +/- {ASPECT_TOLERANCE})")


# check macro names, rotation and facing pins
def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    by_role = {}
    for inst in macros:
        role = macro_role(inst)
        if role is None or role in by_role or role not in MACROS.get(inst.getMaster().getName(), []):
            report("macros found", False, f"unexpected macro {inst.getName()} ({inst.getMaster().getName()})")
            continue
        by_role[role] = inst
    expected = sum(len(roles) for roles in MACROS.values())
    report("macros found", len(by_role) == expected and len(macros) == expected,
           f"{len(macros)} macros, {len(by_role)} of {expected} found by master and name")

    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    report("macros placed", not unplaced, f"{len(unplaced)} unplaced {' '.join(unplaced)}".rstrip())

    rotated = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() in ROTATED]
    report("macro rotation", not rotated, f"{len(rotated)} rotated by 90 degrees {', '.join(rotated)}".rstrip())

    # The west staging macro of each pair is mirrored so that both face the channel between them.
    for west_role, east_role in STAGING_PAIRS:
        if west_role not in by_role or east_role not in by_role:
            report(f"orientation {west_role} {east_role}", False, "pair not found")
            continue
        west, east = sorted((by_role[west_role], by_role[east_role]), key=lambda inst: inst.getBBox().xMin())
        report(f"orientation {west_role} {east_role}", west.getOrient() == "MY" and east.getOrient() == "R0",
               f"west {west.getName()} {west.getOrient()}, east {east.getName()} {east.getOrient()} (MY and R0)")

    for west_role, east_role in FACING_PAIRS:
        if west_role not in by_role or east_role not in by_role:
            report(f"pins facing {west_role} {east_role}", False, "pair not found")
            continue
        west, east = sorted((by_role[west_role], by_role[east_role]), key=lambda inst: inst.getBBox().xMin())
        sides = (pin_side(block, west), pin_side(block, east))
        report(f"pins facing {west_role} {east_role}", sides == ("east", "west"),
               f"pins of the west macro on its {sides[0]} side, of the east macro on its {sides[1]} side")

    if "header_ram" in by_role:
        side = pin_side(block, by_role["header_ram"])
        report("pins facing header_ram", side == "west", f"pins on the {side} side (west)")
    return macros


# keep standard cells out of the macro halos
def check_halo(block, macros):
    halo = round(HALO_UM * block.getDbUnitsPerMicron())
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} near {name}")
                break
    report("macro halo", not intruders,
           f"{len(intruders)} standard cells within {HALO_UM:g} um of a macro {'; '.join(intruders[:5])}".rstrip())


# check channels beside macros
def check_channels(block, macros):
    channel = CHANNEL_UM * block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    narrow = []
    narrowest = None

    def judge(gap, where):
        nonlocal narrowest
        if gap > 0 and (narrowest is None or gap < narrowest):
            narrowest = gap
        if 0 < gap < channel:
            narrow.append(f"{where} {microns(block, gap):.2f} um")

    for index, first in enumerate(macros):
        a = first.getBBox()
        for second in macros[index + 1:]:
            b = second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            if gap_x < 0 and gap_y < 0:
                narrow.append(f"{first.getName()} overlaps {second.getName()}")
            elif gap_y < 0:
                judge(gap_x, f"{first.getName()} to {second.getName()}")
            elif gap_x < 0:
                judge(gap_y, f"{first.getName()} to {second.getName()}")
        for edge, gap in (("west", a.xMin() - core.xMin()), ("east", core.xMax() - a.xMax()),
                          ("south", a.yMin() - core.yMin()), ("north", core.yMax() - a.yMax())):
            if gap < 0:
                narrow.append(f"{first.getName()} outside the {edge} core edge")
            else:
                judge(gap, f"{first.getName()} to the {edge} core edge")
    figure = "narrowest channel " + (f"{microns(block, narrowest):.2f} um" if narrowest is not None else "none")
    report("macro channels", not narrow,
           f"{figure}, {len(narrow)} under {CHANNEL_UM:g} um and not abutting {'; '.join(narrow[:5])}".rstrip())


# check pin edges and layers
def expected_side(name):
    if name.startswith("rx_"):
        return "west"
    if name.startswith("tx_"):
        return "east"
    if name.startswith("axi_") or name in CENTRE_PINS:
        return "north"
    if name.startswith("scan_"):
        return "south"
    return None


def check_pins(block):
    die = block.getDieArea()
    third = die.dx() / 3
    wrong_side = []
    wrong_layer = []
    off_centre = []
    unplaced = []
    clock_pins = []
    clock_off_track = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        side = expected_side(name)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        for box in boxes:
            if box.xMin() <= die.xMin():
                edge = "west"
            elif box.xMax() >= die.xMax():
                edge = "east"
            elif box.yMax() >= die.yMax():
                edge = "north"
            elif box.yMin() <= die.yMin():
                edge = "south"
            else:
                edge = "inside"
            layer = box.getTechLayer().getName()
            if edge != side:
                wrong_side.append(f"{name} on {edge}")
            elif layer != CLOCK_PINS.get(name, EDGE_LAYER[edge]):
                wrong_layer.append(f"{name} on {layer}")
            if name in CLOCK_PINS:
                centre = microns(block, (box.xMin() + box.xMax()) / 2 - die.xMin())
                track = (centre - TRACK_OFFSET_UM) / TRACK_PITCH_UM
                clock_pins.append(f"{name} on {layer} at x {centre:.3f} um, track {track:.2f}")
                if abs(track - round(track)) > 1e-3:
                    clock_off_track.append(f"{name} at x {centre:.3f} um is off the M7 track grid")
                elif round(track) % RESERVED_PERIOD == 0:
                    clock_off_track.append(f"{name} at x {centre:.3f} um is on reserved track {round(track)}")
            if name in CENTRE_PINS:
                centre = (box.xMin() + box.xMax()) / 2
                if not die.xMin() + third <= centre <= die.xMax() - third:
                    off_centre.append(f"{name} at {microns(block, centre):.2f} um")
    report("pins placed", not unplaced, f"{count - len(unplaced)} of {count} ports placed {' '.join(unplaced[:5])}".rstrip())
    report("pin sides", not wrong_side,
           f"{len(wrong_side)} ports off their edge (rx west, tx east, axi and clocks north, scan south) "
           f"{', '.join(wrong_side[:5])}".rstrip())
    report("pin layers", not wrong_layer,
           f"{len(wrong_layer)} ports off M4 (west, east), M5 (north, south) or M7 (clocks) "
           f"{', '.join(wrong_layer[:5])}".rstrip())
    report("clock pin tracks", len(clock_pins) == len(CLOCK_PINS) and not clock_off_track,
           f"{'; '.join(clock_off_track or clock_pins)}")
    report("clock and reset pins", not off_centre,
           f"{len(off_centre)} of {len(CENTRE_PINS)} outside the centre third of the north edge "
           f"{', '.join(off_centre)}".rstrip())


# find the highest routing layer that a wire's paths and vias use
def highest_wire_level(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    highest = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return highest
        if opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layers = [via.getTopLayer(), via.getBottomLayer()]
        else:
            layers = [decoder.getLayer()]
        for layer in layers:
            if layer is not None and layer.getRoutingLevel() > highest:
                highest = layer.getRoutingLevel()


# check the routing layer settings
def check_layers(db, block):
    top = db.getTech().findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    signal = block.getMaxRoutingLayer()
    clock = block.getMaxLayerForClock()
    names = {layer.getRoutingLevel(): layer.getName() for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}
    report("signal layers", 0 < signal <= top,
           f"highest signal routing layer {names.get(signal, 'not set')} (at most {TOP_SIGNAL_LAYER})")
    if clock > 0:
        report("clock layers", clock <= top, f"highest clock routing layer {names[clock]} (at most {TOP_SIGNAL_LAYER})")
    else:
        print("clock layers: not set yet, so clock nets take the signal range", flush=True)

    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        if highest_wire_level(wire) > top:
            above.add(net.getName())
    report("signal wires", not above, f"{len(above)} signal nets wired above {TOP_SIGNAL_LAYER} "
           f"{' '.join(sorted(above)[:5])}".rstrip())


# trace the scan chains
def output_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def scan_sinks(net):
    # Follow a net through buffers and inverters to scan inputs and output ports.
    sinks = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if REPEATER.match(master):
                stack.extend(out.getNet() for out in output_iterms(inst))
            elif SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                sinks.append(inst)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                sinks.append(bterm)
    return sinks


def clock_root(net, cache):
    # Trace a clock pin back through buffers, inverters and clock gates to its port.
    path = []
    root = None
    while net is not None:
        if net.getId() in cache:
            root = cache[net.getId()]
            break
        path.append(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            iterm = inst.findITerm("CLK")
        elif REPEATER.match(master):
            iterm = next((it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None), None)
        else:
            break
        net = iterm.getNet() if iterm is not None else None
    for net_id in path:
        cache[net_id] = root
    return root


def bit_order(bterm):
    match = re.search(r"\[(\d+)\]$", bterm.getName())
    return int(match.group(1)) if match else -1


def check_chains(block):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    inputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")), key=bit_order)
    starts = {}
    for bterm in inputs:
        net = bterm.getNet()
        sinks = scan_sinks(net) if net is not None else []
        if sinks:
            starts[bterm.getName()] = sinks
    if not starts:
        print(f"chains: not stitched yet ({len(flops)} flops, no scan input reaches a scan flop)", flush=True)
        return

    cache = {}
    chained = set()
    for bterm in inputs:
        name = bterm.getName()
        sinks = starts.get(name, [])
        members = []
        end = None
        problem = None
        while True:
            if len(sinks) != 1:
                problem = f"forks to {len(sinks)} scan inputs or ports" if sinks else "ends without a scan output"
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                end = sink.getName()
                break
            if sink.getId() in chained:
                problem = f"reaches {sink.getName()} a second time"
                break
            chained.add(sink.getId())
            members.append(sink)
            sinks = [found for out in output_iterms(sink) for found in scan_sinks(out.getNet())]
        domains = {}
        for inst in members:
            clock = inst.findITerm("CLK")
            root = clock_root(clock.getNet(), cache) if clock is not None and clock.getNet() is not None else None
            domains[root] = domains.get(root, 0) + 1
        expected_end = name.replace("scan_in", "scan_out")
        passed = problem is None and end == expected_end and len(domains) == 1 and None not in domains \
            and len(members) <= CHAIN_FLOPS
        figure = ", ".join(f"{root or 'unknown clock'} {count}" for root, count in sorted(domains.items(), key=str))
        report(f"chain {name}", passed, f"{len(members)} flops (at most {CHAIN_FLOPS}) to {end or 'nowhere'}, "
               f"{figure or 'no flops'}" + (f", {problem}" if problem else ""))

    loose = [inst.getName() for inst in flops if inst.getId() not in chained]
    report("chains cover every flop", not loose,
           f"{len(chained)} of {len(flops)} flops on a chain {' '.join(loose[:5])}".rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--synth", default=os.path.join(ROOT, "build/flow/synth/grouse_crr.v"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/flow.mk"))
    args = parser.parse_args()

    if not os.path.exists(args.database):
        print(f"database: {args.database} not found FAIL", flush=True)
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        print(f"database: {args.database} holds no block FAIL", flush=True)
        return 1
    print(f"database: {args.database}, {len(block.getInsts())} instances", flush=True)

    check_settings(args.settings)
    check_utilization(db, block, args.synth)
    check_outline(block)
    macros = check_macros(block)
    check_halo(block, macros)
    check_channels(block, macros)
    check_pins(block)
    check_layers(db, block)
    check_chains(block)

    if failures:
        print(f"floorplan check: {len(failures)} failed ({', '.join(failures)})", flush=True)
        return 1
    print("floorplan check: all passed", flush=True)
    return 0


sys.exit(main())
