#!/usr/bin/env python3
# Timing model arcs from a second model

import argparse
import re
import sys
from pathlib import Path

ARC_KINDS = {"checks": ("setup_", "hold_", "recovery_", "removal_"), "outputs": ("rising_edge", "falling_edge")}
ARC_NAMES = {"checks": "setup and hold", "outputs": "clock-to-output"}
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{', re.MULTILINE)
TABLE = re.compile(r'cell_(rise|fall)\(\w+\) \{\s*index_1\(("[^)]*")\);\s*values\(("[^)]*")\);')


def fail(message):
    print(f"handoff_model_merge: ERROR {message}")
    sys.exit(2)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a Liberty group is not closed")


def timing_arcs(text, kinds):
    """{(pin, related pin, timing type): (start, end)} of the arcs whose timing type starts with one of kinds."""
    arcs = {}
    for match in PIN.finditer(text):
        end = group_end(text, match.start())
        body = text[match.start():end]
        for timing in re.finditer(r"^\s*timing\(\)\s*\{", body, re.MULTILINE):
            timing_end = group_end(body, timing.start())
            group = body[timing.start():timing_end]
            kind = re.search(r"timing_type : (\w+);", group)
            if kind and kind.group(1).startswith(kinds):
                related = re.search(r'related_pin : "([^"]+)";', group).group(1)
                key = (match.group(2), related, kind.group(1))
                if key in arcs:
                    fail(f"two {key[2]} arcs from {related} at pin {key[0]}")
                arcs[key] = (match.start() + timing.start(), match.start() + timing_end)
    return arcs


def read_arrivals(path, bound):
    """{(port, transition): (clock, arrival)} of one bound from the flat session's table of output arrivals."""
    if not Path(path).is_file():
        fail(f"no file {path}")
    arrivals = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "transition", "clock", "early_ps", "late_ps"]:
        fail(f"{path} is not a table of output arrivals")
    for line in lines[1:]:
        port, transition, clock, early, late = line.split("\t")
        arrivals[(port, transition)] = (clock, float(early if bound == "early" else late))
    return arrivals


def read_boundary(path):
    """The rising edge of each clock and the load on each output, from a file written by write_sdc."""
    if not Path(path).is_file():
        fail(f"no file {path}")
    edges = {}
    loads = {}
    for line in Path(path).read_text().splitlines():
        clock = re.match(r"create_clock -name (\S+) -period \S+( -waveform \{(\S+) \S+\})?", line)
        if clock:
            edges[clock.group(1)] = float(clock.group(3) or 0.0)
        load = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", line)
        if load:
            loads[load.group(2)] = float(load.group(1))
        elif line.startswith("set_load "):
            fail(f"{path}: no rule for the load in: {line}")
    return edges, loads


def interpolate(index, values, load):
    """The table's value at load, as the timer takes it between and beyond the points."""
    position = 1
    while position < len(index) - 1 and load > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def shift_output_arcs(text, arrivals, edges, loads):
    """Shift each clock-to-output table onto the arrival at the output's load.

    The table's axis is the whole net's capacitance, which holds the model pin's own capacitance beside the load.
    """
    shifted = {}
    pieces = []
    last = 0
    for match in PIN.finditer(text):
        pin = match.group(2)
        end = group_end(text, match.start())
        body = text[match.start():end]
        own = re.search(r"^\s*capacitance : ([-+0-9.eE]+);", body, re.MULTILINE)
        for timing in re.finditer(r"^\s*timing\(\)\s*\{", body, re.MULTILINE):
            group_start = match.start() + timing.start()
            group = text[group_start:match.start() + group_end(body, timing.start())]
            kind = re.search(r"timing_type : (\w+);", group)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            if kind.group(1) == "falling_edge":
                fail(f"no rule for the falling-edge arc at pin {pin}")
            clock = re.search(r'related_pin : "([^"]+)";', group).group(1)
            tables = list(TABLE.finditer(group))
            if len(tables) != len(re.findall(r"cell_(?:rise|fall)\(", group)):
                fail(f"a clock-to-output table at pin {pin} has no load axis")
            for table in tables:
                transition = table.group(1)
                if (pin, transition) not in arrivals or pin not in loads:
                    fail(f"no arrival or load for the {transition} arc at pin {pin}")
                start_clock, arrival = arrivals[(pin, transition)]
                if start_clock != clock:
                    fail(f"the {transition} arc at pin {pin} is from {clock}, the arrival from {start_clock}")
                index = numbers(table.group(2))
                values = numbers(table.group(3))
                if own is None:
                    fail(f"no capacitance at pin {pin}")
                load = loads[pin] + float(own.group(1))
                shift = arrival - edges[clock] - interpolate(index, values, load)
                shifted[(pin, transition)] = shift
                values_start = group_start + table.start(3)
                pieces.append(text[last:values_start])
                pieces.append('"' + ",".join(f"{value + shift:.5f}" for value in values) + '"')
                last = group_start + table.end(3)
    pieces.append(text[last:])
    return "".join(pieces), shifted


def main():
    parser = argparse.ArgumentParser(description="Put one kind of arc from a second timing model into a model")
    parser.add_argument("model")
    parser.add_argument("source", help="the model that the arcs are taken from")
    parser.add_argument("output")
    parser.add_argument("--take", choices=sorted(ARC_KINDS), default="checks",
                        help="setup, hold, recovery and removal checks, or clock-to-output arcs")
    parser.add_argument("--library", help="a new library name for the output")
    parser.add_argument("--arrivals", help="arrivals at the outputs, onto which the clock-to-output arcs are moved")
    parser.add_argument("--bound", choices=["early", "late"], help="the arrivals to take")
    parser.add_argument("--sdc", help="the flat constraints as write_sdc writes them, for the clock edges and loads")
    args = parser.parse_args()
    if bool(args.arrivals) != bool(args.sdc) or bool(args.arrivals) != bool(args.bound):
        fail("--arrivals, --bound and --sdc go together")
    for path in (args.model, args.source):
        if not Path(path).is_file():
            fail(f"no file {path}")
    model = Path(args.model).read_text()
    source = Path(args.source).read_text()
    # Tables name their template, so the two models must define the templates alike.
    if re.findall(r"lu_table_template\(\w+\) \{[^}]*\}", model) != \
            re.findall(r"lu_table_template\(\w+\) \{[^}]*\}", source):
        fail(f"{args.model} and {args.source} define different table templates")
    model_arcs = timing_arcs(model, ARC_KINDS[args.take])
    source_arcs = timing_arcs(source, ARC_KINDS[args.take])
    if not model_arcs or set(model_arcs) != set(source_arcs):
        fail(f"the two models have different {ARC_NAMES[args.take]} arcs ({len(model_arcs)} and {len(source_arcs)})")

    # replace each arc, from the end of the file back
    merged = model
    changed = 0
    for key, (start, end) in sorted(model_arcs.items(), key=lambda item: item[1][0], reverse=True):
        source_start, source_end = source_arcs[key]
        if merged[start:end] != source[source_start:source_end]:
            changed += 1
        merged = merged[:start] + source[source_start:source_end] + merged[end:]
    print(f"handoff_model_merge: {changed} of {len(model_arcs)} {ARC_NAMES[args.take]} arcs taken from {args.source}")

    # rename the library
    if args.library:
        merged, renamed = re.subn(r"^library \(\S+\) \{", f"library ({args.library}) {{", merged, count=1)
        if not renamed:
            fail(f"no library group in {args.model}")

    # move the clock-to-output arcs onto the flat arrivals
    # The tool adds the port load through the last cell's table, without the port's wire, so at the port's own load
    # a table misses the flat arrival by a fraction of a picosecond.
    if args.arrivals:
        edges, loads = read_boundary(args.sdc)
        merged, shifted = shift_output_arcs(merged, read_arrivals(args.arrivals, args.bound), edges, loads)
        if not shifted:
            fail(f"no clock-to-output arc in {args.model}")
        (pin, transition), _ = max(shifted.items(), key=lambda item: abs(item[1]))
        print(f"handoff_model_merge: {len(shifted)} clock-to-output tables moved onto the {args.bound} arrivals, "
              f"by {min(shifted.values()):+.3f} to {max(shifted.values()):+.3f} ps ({pin} {transition} the most)")
    Path(args.output).write_text(merged)
    print(f"handoff_model_merge: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
