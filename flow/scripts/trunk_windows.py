#!/usr/bin/env python3
# List the clock trunk nets and the keep-out that holds them to M6 and M7 in their first detailed route
#
# Reads the globally routed database. The trunk nets are the ones that the rule check (scripts/check_rules.py, rule 1)
# calls trunk, so the flow and the check agree. The keep-out covers M2 to M5 over the whole core except a window
# around each trunk pin, so that the router can reach a pin from M6 only by the via stack above it. Each window is
# the pin's box grown by WINDOW_UM, which is less than the rule's 0.5 um pin-access window by the kit's widest
# spacing on M2 to M5 that a shape keeps from the keep-out's edge, so that a shape in the window stays inside the
# rule's window too.
#
# Writes, in the output folder:
#   trunk_nets.txt   one trunk net name per line
#   keepout.txt      "layer x0 y0 x1 y1" in database units, one rectangle per line

import argparse
import os
import sys

import odb

WINDOW_UM = 0.45
LAYERS = ["M2", "M3", "M4", "M5"]
BAND_UM = 0.054


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("out")
    parser.add_argument("--checks", required=True, help="folder of check_rules.py")
    args = parser.parse_args()
    sys.path.insert(0, args.checks)
    import check_rules

    layout = check_rules.Layout(args.database)
    block = layout.block
    trunk, _, _ = check_rules.find_trunk(layout)
    grow = layout.to_dbu(WINDOW_UM)
    windows = []
    for name, net in trunk.items():
        for iterm in net.getITerms():
            box = iterm.getBBox()
            windows.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                box = bpin.getBBox()
                windows.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))

    # cut the core into bands; a window opens a band only where it covers the whole band
    core = block.getCoreArea()
    die = block.getDieArea()
    band = layout.to_dbu(BAND_UM)
    y = die.yMin()
    rows = []
    while y < die.yMax():
        top = min(y + band, die.yMax())
        opened = sorted((w[0], w[2]) for w in windows if w[1] <= y and w[3] >= top)
        blocked = []
        position = die.xMin()
        for low, high in opened:
            if low > position:
                blocked.append((position, low))
            position = max(position, high)
        if position < die.xMax():
            blocked.append((position, die.xMax()))
        rows.append((y, top, tuple(blocked)))
        y = top

    # merge equal rows that follow each other
    rects = []
    start = None
    for index, (low, high, blocked) in enumerate(rows):
        if start is None:
            start, current = low, blocked
        if index + 1 == len(rows) or rows[index + 1][2] != current:
            for x0, x1 in current:
                rects.append((x0, start, x1, high))
            start = None
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "trunk_nets.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(trunk)))
    with open(os.path.join(args.out, "keepout.txt"), "w") as handle:
        for layer in LAYERS:
            handle.write("".join(f"{layer} {x0} {y0} {x1} {y1}\n" for x0, y0, x1, y1 in rects))
    print(f"trunk_windows: {len(trunk)} trunk nets, {len(windows)} pin windows of {WINDOW_UM} um, "
          f"{len(rects)} keep-out rectangles on each of {', '.join(LAYERS)} (core {layout.um(core.dx()):.1f} um wide)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
