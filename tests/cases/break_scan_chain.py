#!/usr/bin/env python3
# Broken scan chain for the scan shift simulation

import argparse
import re
import sys


def instance(text, name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name)
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"break: {name} not found in the netlist")
    return match


def pin(body, name):
    match = re.search(r"\." + name + r"\((\\\S+ |[^()]*)\)", body)
    if not match:
        sys.exit(f"break: no {name} pin")
    return match


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
args = parser.parse_args()

# find the chain
flops = []
with open(args.chains) as handle:
    current = None
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            current = int(fields[1])
        elif current == args.chain:
            flops.append(re.sub(r"\\(.)", r"\1", fields[0]))
if len(flops) < 3:
    sys.exit(f"break: chain {args.chain} has {len(flops)} flops, too few to skip one")

# Feed the middle flop from the flop two places before it, which drops one flop from the chain.
with open(args.netlist) as handle:
    text = handle.read()
position = len(flops) // 2
target, skipped, source = flops[position], flops[position - 1], flops[position - 2]
source_net = pin(instance(text, source).group(1), "QN").group(1)
match = instance(text, target)
scan_input = pin(match.group(1), "SI")
start = match.start(1) + scan_input.start(1)
end = match.start(1) + scan_input.end(1)
text = text[:start] + source_net + text[end:]

with open(args.output, "w") as handle:
    handle.write(text)
print(f"break: chain {args.chain}, SI of {target} moved from {scan_input.group(1).strip()} to "
      f"{source_net.strip()} (QN of {source}), so {skipped} is skipped")
print(f"break: wrote {args.output}")
