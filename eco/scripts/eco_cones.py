#!/usr/bin/env python3
# Fan-in cones of the changed registers

import argparse
import collections
import fnmatch
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="list the fan-in cone of every changed register in a synthesized netlist")
parser.add_argument("netlist", help="the netlist as Yosys JSON")
parser.add_argument("--top", required=True)
parser.add_argument("--registers", required=True, help="file of register name patterns")
parser.add_argument("--out", required=True, help="cones as JSON")
parser.add_argument("--report", required=True)
args = parser.parse_args()

STOP_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "fake")
TIE_CELLS = {"TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 0}

module = json.loads(Path(args.netlist).read_text())["modules"][args.top]
cells = module["cells"]

# map every bit to its driver
drivers = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            drivers[bit] = ("port", name, index)
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            for bit in bits:
                drivers[bit] = ("cell", name, pin)

# find the changed registers
patterns = [line.strip() for line in Path(args.registers).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
registers = sorted(name for name, cell in cells.items()
                   if cell["type"].startswith("DFF") and any(fnmatch.fnmatchcase(name, p) for p in patterns))
for pattern in patterns:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
        sys.exit(f"eco_cones: no register matches {pattern}")
print(f"eco_cones: {len(registers)} changed registers")


def net_key(bit):
    return bit if isinstance(bit, str) else f"n{bit}"


# walk back from each D pin to registers, macros, ports and constants
# Each cell is also marked with the units whose registers it feeds, for the count below.
cone = set()
boundary = {}
owners = collections.defaultdict(set)
# A register that drives an output port takes the port's name at the top, and is its own group.
def unit_of(name):
    match = re.match(r"u_array\.g_full\.g_lane\[\d+\]|u_\w+", name)
    return match.group(0) if match else name


work = [(cells[name]["connections"]["D"][0], unit_of(name)) for name in registers]
seen = set()
while work:
    bit, unit = work.pop()
    if (bit, unit) in seen:
        continue
    seen.add((bit, unit))
    if isinstance(bit, str):
        if bit not in ("0", "1"):
            sys.exit(f"eco_cones: undefined bit {bit!r} in a cone")
        boundary[bit] = {"kind": "constant", "value": int(bit)}
        continue
    if bit not in drivers:
        sys.exit(f"eco_cones: bit {bit} has no driver")
    kind, name, pin = drivers[bit]
    if kind == "port":
        boundary[net_key(bit)] = {"kind": "port", "port": name, "index": pin}
        continue
    cell = cells[name]
    if cell["type"] in TIE_CELLS:
        boundary[net_key(bit)] = {"kind": "constant", "value": TIE_CELLS[cell["type"]]}
        continue
    if cell["type"].startswith(STOP_PREFIXES):
        boundary[net_key(bit)] = {"kind": "pin", "instance": name, "pin": pin}
        continue
    cone.add(name)
    owners[name].add(unit)
    for input_pin, bits in cell["connections"].items():
        if cell["port_directions"].get(input_pin) == "input":
            work.extend((input_bit, unit) for input_bit in bits)

# write the cones
result = {
    "registers": [{"instance": name, "pin": "D", "net": net_key(cells[name]["connections"]["D"][0])}
                  for name in registers],
    "cells": [{"name": name, "type": cells[name]["type"],
               "connections": {pin: net_key(bits[0]) for pin, bits in cells[name]["connections"].items()},
               "outputs": [pin for pin, direction in cells[name]["port_directions"].items() if direction == "output"]}
              for name in sorted(cone)],
    "boundary": boundary,
}
Path(args.out).write_text(json.dumps(result, indent=1) + "\n")

# count the cone cells by unit
units = collections.Counter()
for name in cone:
    units[" and ".join(sorted(owners[name]))] += 1
kinds = collections.Counter(entry["kind"] for entry in boundary.values())
with open(args.report, "w") as handle:
    print(f"changed_registers {len(registers)}", file=handle)
    print(f"cone_cells {len(cone)}", file=handle)
    for unit, count in sorted(units.items()):
        print(f"cone_cells {unit}: {count}", file=handle)
    for kind, count in sorted(kinds.items()):
        print(f"boundary_{kind} {count}", file=handle)
print(f"eco_cones: {len(cone)} cone cells, boundary {dict(kinds)}")
