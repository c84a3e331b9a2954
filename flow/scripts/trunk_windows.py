#!/usr/bin/env python3
# Clock trunk groups and keep-outs for the first detailed route
#
# The trunk nets are the ones that the rule check (scripts/check_rules.py, rule 1) calls trunk, so the flow and the
# check agree. They are routed before any other net, one group at a time, each under a keep-out on M2 to M5 that
# opens only a window around each pin of the group's own nets and the wires of the groups before, over a band around
# the group's guides. A net can then
# reach M2 to M5 only by the via stack at its own pins. No group holds two nets whose windows touch, since a route
# can otherwise pass through the window of its neighbour. Each window is the pin's box grown by WINDOW_UM, which is
# less than the rule's 0.5 um pin-access window by the kit's widest spacing on M2 to M5, so that a shape in the window
# stays inside the rule's window too.
#
#   plan      reads the globally routed database, writes trunk_nets.txt ("net group" per line) and
#             trunk_groups.txt (the number of groups)
#   keepout   reads the database routed up to the group before, writes keepout.txt ("layer x0 y0 x1 y1" in
#             database units) for one group
#   reroute   reads a routed database, writes keepout.txt for the trunk nets listed in --nets

import argparse
import os
import sys
from collections import defaultdict

import odb

WINDOW_UM = 0.45
LAYERS = ["M2", "M3", "M4", "M5"]
SPACING_UM = 0.08
BAND_UM = 2.0
INDEX_UM = 2.0


def net_windows(net, grow):
    boxes = []
    for iterm in net.getITerms():
        boxes.append(iterm.getBBox())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes.append(bpin.getBBox())
    return [(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow) for box in boxes]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Return the pairs of keys whose boxes overlap, through a grid index.
def overlapping_pairs(layout, boxes_by_key, others_by_key=None):
    cell = layout.to_dbu(INDEX_UM)
    index = defaultdict(list)
    for key, boxes in boxes_by_key.items():
        for box in boxes:
            for gx in range(box[0] // cell, box[2] // cell + 1):
                for gy in range(box[1] // cell, box[3] // cell + 1):
                    index[(gx, gy)].append((box, key))
    pairs = defaultdict(int)
    for key, boxes in (others_by_key or boxes_by_key).items():
        found = set()
        for box in boxes:
            for gx in range(box[0] // cell, box[2] // cell + 1):
                for gy in range(box[1] // cell, box[3] // cell + 1):
                    for other_box, other in index[(gx, gy)]:
                        if other != key and overlap(other_box, box):
                            found.add((other_box, other))
        for other_box, other in found:
            pairs[tuple(sorted((key, other)))] += 1
    return pairs


# split the trunk nets into groups
# Two nets whose pin windows touch never share a group: the windows of a buffer's input and output nets overlap on the
# buffer, and in run R6 the router joined two pins of one net on M2 through the window of such a neighbour. The
# groups are coloured in that order first (most constrained net first), and as many are made as those touches need.
# Each net then moves to the allowed group where fewest windows of its group lie in its global-route guides, the
# passes that let a route dip into another net's window, until none moves.
def split_groups(layout, trunk, windows, least):
    spacing = layout.to_dbu(SPACING_UM)
    touching = overlapping_pairs(layout, {name: [(box[0] - spacing, box[1] - spacing, box[2] + spacing,
                                                  box[3] + spacing) for box in boxes]
                                          for name, boxes in windows.items()})
    apart = defaultdict(set)
    for first, second in touching:
        apart[first].add(second)
        apart[second].add(first)
    groups = {}
    names = sorted(trunk)
    while len(groups) < len(names):
        name = max((name for name in names if name not in groups),
                   key=lambda name: (len({groups[other] for other in apart[name] if other in groups}),
                                     len(apart[name]), name))
        taken = {groups[other] for other in apart[name] if other in groups}
        groups[name] = min(group for group in range(len(names) + 1) if group not in taken)
    count = max(least, max(groups.values()) + 1)

    routes = {name: [(guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax())
                     for guide in net.getGuides()] for name, net in trunk.items()}
    weight = overlapping_pairs(layout, windows, routes)
    neighbours = defaultdict(dict)
    for (first, second), conflicts in weight.items():
        neighbours[first][second] = conflicts
        neighbours[second][first] = conflicts
    moved = True
    while moved:
        moved = False
        for name in names:
            taken = {groups[other] for other in apart[name]}
            cost = [0] * count
            for other, conflicts in neighbours[name].items():
                cost[groups[other]] += conflicts
            allowed = [group for group in range(count) if group not in taken]
            best = min(allowed, key=lambda group: (cost[group], group))
            if cost[best] < cost[groups[name]]:
                groups[name] = best
                moved = True
    left = sum(conflicts for (first, second), conflicts in weight.items() if groups[first] == groups[second])
    touches = sum(1 for first, second in touching if groups[first] == groups[second])
    return groups, count, len(touching), touches, sum(weight.values()), left


def plan(check_rules, layout, out, least):
    trunk, _, _ = check_rules.find_trunk(layout)
    grow = layout.to_dbu(WINDOW_UM)
    windows = {name: net_windows(net, grow) for name, net in trunk.items()}
    groups, count, touching, touches, total, left = split_groups(layout, trunk, windows, least)
    if touches:
        print(f"trunk_windows: {touches} pairs of touching windows left inside a group")
        return 1
    with open(os.path.join(out, "trunk_nets.txt"), "w") as handle:
        handle.write("".join(f"{name} {groups[name]}\n" for name in sorted(trunk)))
    with open(os.path.join(out, "trunk_groups.txt"), "w") as handle:
        handle.write(f"{count}\n")
    sizes = ", ".join(str(sum(1 for name in trunk if groups[name] == group)) for group in range(count))
    print(f"trunk_windows: {len(trunk)} trunk nets in {count} groups of {sizes}, {touching} pairs of touching windows "
          f"all in different groups, {left} of {total} route-window conflicts left inside a group")
    return 0


# Return the x intervals that a list of boxes covers over a whole row, merged.
def row_intervals(boxes, low, high):
    spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
    merged = []
    for start, end in spans:
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


# subtract the open boxes from the fenced region, by a sweep over y with the boxes that cross each row
def keepout_rects(region, opened):
    edges = sorted({y for box in region + opened for y in (box[1], box[3])})
    pending = sorted(region + opened, key=lambda box: box[1])
    is_region = {id(box) for box in region}
    active = []
    position = 0
    rows = []
    for low, high in zip(edges, edges[1:]):
        while position < len(pending) and pending[position][1] <= low:
            active.append(pending[position])
            position += 1
        active = [box for box in active if box[3] > low]
        fenced = row_intervals([box for box in active if id(box) in is_region], low, high)
        holes = row_intervals([box for box in active if id(box) not in is_region], low, high)
        blocked = []
        for fence_start, fence_end in fenced:
            start = fence_start
            for hole_start, hole_end in holes:
                if hole_end <= start or hole_start >= fence_end:
                    continue
                if hole_start > start:
                    blocked.append((start, hole_start))
                start = max(start, hole_end)
            if start < fence_end:
                blocked.append((start, fence_end))
        rows.append((low, high, tuple(blocked)))

    # merge equal rows that follow each other
    rects = []
    row = 0
    while row < len(rows):
        low, high, blocked = rows[row]
        while row + 1 < len(rows) and rows[row + 1][2] == blocked:
            row += 1
            high = rows[row][1]
        rects.extend((x0, low, x1, high) for x0, x1 in blocked)
        row += 1
    return rects


# read the global-route guides that the first trunk session wrote
def read_guides(path, names):
    guides = defaultdict(list)
    with open(path) as handle:
        name = None
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name = fields[0]
            elif len(fields) == 5 and name in names:
                guides[name].append(tuple(int(value) for value in fields[:4]))
    return guides


def keepout(check_rules, layout, out, group):
    trunk, _, _ = check_rules.find_trunk(layout)
    groups = {}
    with open(os.path.join(out, "trunk_nets.txt")) as handle:
        for line in handle:
            name, number = line.split()
            groups[name] = int(number)
    if set(groups) != set(trunk):
        print("trunk_windows: the database's trunk nets differ from the plan's")
        return 1
    grow = layout.to_dbu(WINDOW_UM)
    opened = [box for name, net in trunk.items() if groups[name] == group for box in net_windows(net, grow)]

    # keep the wires of the groups routed before open, grown by the spacing
    # The router holds a wire 0.072 um from a keep-out on M4 and M5, the kit's spacing to a shape wider than 0.025 um,
    # and a growth of 0.05 um left 2,653 spacing markers against the first group's wires.
    spacing = layout.to_dbu(SPACING_UM)
    carved = {layer: [] for layer in LAYERS}
    routed = 0
    for name, net in trunk.items():
        if groups[name] >= group:
            continue
        if net.getWire() is None:
            print(f"trunk_windows: {name} of group {groups[name]} has no wires")
            return 1
        routed += 1
        for layer, box, kind in layout.wire_shapes(net.getWire()):
            if layer in carved:
                carved[layer].append((box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing))

    # fence only the band around the group's own guides
    # A keep-out over the whole die made each trunk session slower with every group routed before it (6 to 18 minutes
    # in run R6), while the router keeps a net within about a gcell of its guides.
    members = {name for name in trunk if groups[name] == group}
    guides = read_guides(os.path.join(out, "guides.txt"), members)
    missing = sorted(members - set(guides))
    if missing:
        print(f"trunk_windows: no guides for {len(missing)} nets of group {group}, first {missing[0]}")
        return 1
    band = layout.to_dbu(BAND_UM)
    die = layout.block.getDieArea()
    region = [(max(box[0] - band, die.xMin()), max(box[1] - band, die.yMin()), min(box[2] + band, die.xMax()),
               min(box[3] + band, die.yMax())) for name in members for box in guides[name]]
    total = 0
    with open(os.path.join(out, "keepout.txt"), "w") as handle:
        for layer in LAYERS:
            rects = keepout_rects(region, opened + carved[layer])
            total += len(rects)
            handle.write("".join(f"{layer} {x0} {y0} {x1} {y1}\n" for x0, y0, x1, y1 in rects))
    print(f"trunk_windows: group {group}, {len(members)} nets, {len(opened)} pin windows of {WINDOW_UM} um, "
          f"wires of {routed} routed nets kept open, {total} keep-out rectangles on {', '.join(LAYERS)}")
    return 0


# fence the band around a few trunk nets on a routed database
# Every other net keeps its wires, so the keep-out leaves them open grown by the spacing, and opens the nets' own
# pin windows.
def reroute(check_rules, layout, out, names):
    trunk, _, _ = check_rules.find_trunk(layout)
    missing = sorted(set(names) - set(trunk))
    if missing:
        print(f"trunk_windows: {missing[0]} is not a trunk net")
        return 1
    guides = read_guides(os.path.join(out, "guides.txt"), set(names))
    if set(guides) != set(names):
        print(f"trunk_windows: no guides for {sorted(set(names) - set(guides))[0]}")
        return 1
    band = layout.to_dbu(BAND_UM)
    spacing = layout.to_dbu(SPACING_UM)
    die = layout.block.getDieArea()
    region = [(max(box[0] - band, die.xMin()), max(box[1] - band, die.yMin()), min(box[2] + band, die.xMax()),
               min(box[3] + band, die.yMax())) for name in names for box in guides[name]]
    reach = (min(box[0] for box in region), min(box[1] for box in region), max(box[2] for box in region),
             max(box[3] for box in region))
    grow = layout.to_dbu(WINDOW_UM)
    opened = {layer: [box for name in names for box in net_windows(trunk[name], grow)] for layer in LAYERS}
    kept = 0
    for net in layout.block.getNets():
        if net.getName() in names or net.getWire() is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, shape, kind in layout.wire_shapes(net.getWire()):
            if layer in opened and overlap(shape, reach):
                opened[layer].append((shape[0] - spacing, shape[1] - spacing, shape[2] + spacing, shape[3] + spacing))
                kept += 1
    total = 0
    with open(os.path.join(out, "keepout.txt"), "w") as handle:
        for layer in LAYERS:
            rects = keepout_rects(region, opened[layer])
            total += len(rects)
            handle.write("".join(f"{layer} {x0} {y0} {x1} {y1}\n" for x0, y0, x1, y1 in rects))
    print(f"trunk_windows: {len(names)} nets to reroute, {kept} shapes of other nets kept open, "
          f"{total} keep-out rectangles on {', '.join(LAYERS)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="group the clock trunk nets and write their keep-outs")
    parser.add_argument("step", choices=["plan", "keepout", "reroute"])
    parser.add_argument("database")
    parser.add_argument("out")
    parser.add_argument("--checks", required=True, help="folder of check_rules.py")
    parser.add_argument("--groups", type=int, default=3)
    parser.add_argument("--group", type=int, default=0)
    parser.add_argument("--nets", help="file of trunk nets to reroute, one a line")
    args = parser.parse_args()
    sys.path.insert(0, args.checks)
    import check_rules

    layout = check_rules.Layout(args.database)
    os.makedirs(args.out, exist_ok=True)
    if args.step == "plan":
        return plan(check_rules, layout, args.out, args.groups)
    if args.step == "reroute":
        with open(args.nets) as handle:
            return reroute(check_rules, layout, args.out, [line.strip() for line in handle if line.strip()])
    return keepout(check_rules, layout, args.out, args.group)


if __name__ == "__main__":
    sys.exit(main())
