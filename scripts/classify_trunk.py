#!/usr/bin/env python3
# Classify the rule 1 pieces of a routed database: trunk wiring below M6 beyond the pin-access window
#
# Reads the same pieces as scripts/check_rules.py (rule 1) and sorts them by layer, by tree level, by the kind of the
# nearest pin, by distance from that pin and by the global-route guide that holds them. A reading aid for run records;
# the rule's verdict is check_rules.py's.

import argparse
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_rules  # noqa: E402


def box_gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def net_level(layout, net, trunk, leaf):
    if net.getBTerms():
        return "root (port net)"
    kinds = set()
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT" or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        master = iterm.getInst().getMaster()
        if check_rules.is_clock_gate(master):
            kinds.add("gate")
            continue
        if master.isBlock() or iterm.getMTerm().getSigType() == "CLOCK":
            kinds.add("sink")
            continue
        onward = [o.getNet() for o in iterm.getInst().getITerms() if o.getIoType() == "OUTPUT" and o.getNet()]
        if not any(len(o.getITerms()) + len(o.getBTerms()) > 1 for o in onward):
            kinds.add("dummy")
        elif any(o.getName() in trunk for o in onward):
            kinds.add("upper")
        else:
            kinds.add("leafbuf")
    if kinds <= {"dummy", "sink"}:
        return "leaf net whose only onward cells drive nothing"
    if "gate" in kinds:
        return "into clock gates" + (" and leaf buffers" if "leafbuf" in kinds else "")
    if "leafbuf" in kinds:
        return "into leaf buffers"
    return "upper level"


def pin_kind(iterm_or_bterm):
    if isinstance(iterm_or_bterm, check_rules.odb.dbBTerm):
        return "port"
    master = iterm_or_bterm.getInst().getMaster()
    if iterm_or_bterm.getIoType() == "OUTPUT":
        return "driver output"
    if check_rules.is_clock_gate(master):
        return "sink input (clock gate)"
    return "sink input (buffer)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--pin-access", type=float, default=0.5)
    parser.add_argument("--worst", type=int, default=8, help="worst pieces to list")
    parser.add_argument("--level", help="classify only the nets of this tree level")
    args = parser.parse_args()
    layout = check_rules.Layout(args.database)
    lowest = layout.tech.findLayer(check_rules.TRUNK_LAYERS[0]).getRoutingLevel()
    trunk, leaf, _ = check_rules.find_trunk(layout)
    margin = layout.to_dbu(args.pin_access)
    grid = layout.block.getGCellGrid()
    xs = list(grid.getGridX())
    tile = xs[1] - xs[0] if len(xs) > 1 else 0

    by_layer = Counter()
    by_layer_len = Counter()
    by_level = Counter()
    by_level_len = Counter()
    by_pin = Counter()
    by_distance = Counter()
    by_guide = Counter()
    by_kind = Counter()
    nets_with = Counter()
    pins_by_level = Counter()
    worst = []
    total = 0
    for name in sorted(trunk):
        net = trunk[name]
        level = net_level(layout, net, trunk, leaf)
        if args.level and level != args.level:
            continue
        pins = [(check_rules.box_tuple(i.getBBox()), i) for i in net.getITerms()]
        pins += [(check_rules.box_tuple(p.getBBox()), t) for t in net.getBTerms() for p in t.getBPins()]
        pins_by_level[level] += len(pins)
        wire = net.getWire()
        if wire is None:
            continue
        windows = [(b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin) for b, _ in pins]
        guides = defaultdict(list)
        for guide in net.getGuides():
            guides[guide.getLayer().getName()].append(check_rules.box_tuple(guide.getBox()))
        shapes = list(layout.wire_shapes(wire)) + list(layout.special_shapes(net))
        seen_vias = set()
        for layer_name, box, kind in shapes:
            if layout.tech.findLayer(layer_name).getRoutingLevel() >= lowest:
                continue
            if kind in ("wire", "patch"):
                outside = check_rules.length_outside(box, windows)
                if outside <= 0:
                    continue
                piece = "wire" if kind == "wire" else "patch"
            else:
                x = (box[0] + box[2]) // 2
                y = (box[1] + box[3]) // 2
                if any(contains(w, x, y) for w in windows) or (kind, x, y) in seen_vias:
                    continue
                seen_vias.add((kind, x, y))
                outside = 0
                piece = "via landing"
            gap, pin = min(((box_gap(box, b), p) for b, p in pins), key=lambda item: item[0])
            pin_box = next(b for b, p in pins if p is pin)
            cx = (box[0] + box[2]) // 2
            cy = (box[1] + box[3]) // 2
            own = [g for g in guides.get(layer_name, []) if contains(g, cx, cy)]
            px = (pin_box[0] + pin_box[2]) // 2
            py = (pin_box[1] + pin_box[3]) // 2
            if not own:
                where = "outside every guide on its layer"
            elif any(contains(g, px, py) for g in own):
                where = "inside the pin's own GCell guide" if all(
                    max(g[2] - g[0], g[3] - g[1]) <= tile for g in own if contains(g, px, py)) else \
                    "inside a longer guide that holds the pin"
            else:
                where = "inside a guide away from the pin"
            distance = layout.um(gap)
            bucket = ("< 0.5 um (beside the window)" if distance < 0.5 else "0.5 to 1 um" if distance < 1 else
                      "1 to 2 um" if distance < 2 else "2 to 5 um" if distance < 5 else "5 um or more")
            by_layer[layer_name] += 1
            by_layer_len[layer_name] += outside
            by_level[level] += 1
            by_level_len[level] += outside
            by_pin[pin_kind(pin)] += 1
            by_distance[bucket] += 1
            by_guide[where] += 1
            by_kind[piece] += 1
            nets_with[level] += 0
            total += outside
            worst.append((distance, outside, name, layer_name, piece, layout.point(box[0], box[1]),
                          layout.point(box[2], box[3]), pin_kind(pin)))
    pieces = sum(by_layer.values())
    print(f"classify_trunk: {args.database}")
    print(f"classify_trunk: {len(trunk)} trunk nets, {pieces} pieces, {layout.um(total):.1f} um of wire beyond "
          f"{args.pin_access} um of a pin, GCell {layout.um(tile):.3f} um")

    def table(title, counter, lengths=None):
        print(f"\n{title}")
        for key, value in sorted(counter.items(), key=lambda item: -item[1]):
            extra = f", {layout.um(lengths[key]):.1f} um" if lengths is not None else ""
            print(f"  {key:45s} {value:7d} ({100.0 * value / max(pieces, 1):5.1f}%){extra}")

    table("by kind of piece", by_kind)
    table("by layer", by_layer, by_layer_len)
    table("by tree level", by_level, by_level_len)
    print("  trunk pins by tree level: " + ", ".join(f"{k} {v}" for k, v in sorted(pins_by_level.items())))
    table("by nearest pin", by_pin)
    table("by distance from the nearest pin", by_distance)
    table("by global-route guide", by_guide)
    print(f"\nworst {args.worst} pieces by distance from their nearest pin")
    for entry in sorted(worst, reverse=True)[:args.worst]:
        distance, outside, name, layer_name, piece, low, high, kind = entry
        print(f"  {distance:6.2f} um  {layer_name} {piece} {low} to {high} on {name} (nearest: {kind})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
