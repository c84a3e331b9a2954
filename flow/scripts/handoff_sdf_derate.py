#!/usr/bin/env python3
# Derated delays for the timing model

import argparse
import re
import sys
from pathlib import Path

TRIPLE = re.compile(r"\((-?[0-9.]+)?:(-?[0-9.]+)?:(-?[0-9.]+)?\)")


def fail(message):
    print(f"handoff_sdf_derate: ERROR {message}")
    sys.exit(2)


def scale_line(line, early, late, early_only):
    def scaled(match):
        low, typical, high = match.groups()
        if low is None or high is None:
            fail(f"a delay without a min or max value in: {line.strip()}")
        low = float(low) * early
        high = low if early_only else float(high) * late
        return f"({low:.4f}::{high:.4f})"
    return TRIPLE.sub(scaled, line)


def read_derates(path):
    """The cell, net and per-cell derates of a constraints file written by write_sdc."""
    if not path.is_file():
        fail(f"no file {path}")
    derates = {"cell": {"early": 1.0, "late": 1.0}, "net": {"early": 1.0, "late": 1.0}}
    cells = {}
    for line in path.read_text().splitlines():
        if not line.startswith("set_timing_derate "):
            continue
        words = line.split()
        flags = {word for word in words if word.startswith("-")}
        side = "early" if "-early" in flags else "late" if "-late" in flags else None
        kinds = {"cell" for flag in flags if flag == "-cell_delay"} | {"net" for flag in flags if flag == "-net_delay"}
        if side is None or flags - {"-early", "-late", "-cell_delay", "-net_delay"}:
            fail(f"{path}: no rule for the derate in: {line}")
        value = float(words[len(flags) + 1])
        target = re.search(r"\[get_lib_cells \{(\S+)\}\]$", line)
        if target:
            if kinds != {"cell"}:
                fail(f"{path}: a cell's derate other than of its cell delay in: {line}")
            cells.setdefault(target.group(1).split("/")[-1], dict(derates["cell"]))[side] = value
        elif line.rstrip().endswith("]"):
            fail(f"{path}: no rule for the derate of these objects in: {line}")
        else:
            for kind in kinds or {"cell", "net"}:
                derates[kind][side] = value
    return derates, cells


def main():
    parser = argparse.ArgumentParser(description="Apply a constraints file's derates to the min and max delays of an SDF")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--sdc", help="the constraints as write_sdc writes them, without which no derate is applied")
    parser.add_argument("--early", action="store_true", help="write each early delay as the late one too")
    args = parser.parse_args()
    if args.sdc:
        derates, macros = read_derates(Path(args.sdc))
    else:
        derates, macros = {kind: {"early": 1.0, "late": 1.0} for kind in ("cell", "net")}, {}
    macros = {name: (values["early"], values["late"]) for name, values in macros.items()}

    source = Path(args.input)
    if not source.is_file():
        fail(f"no file {source}")
    lines = []
    celltype = None
    section = None
    depth = 0
    counts = {"cell": 0, "net": 0, "macro": 0}
    with open(source) as handle:
        for line in handle:
            stripped = line.lstrip()

            # Leave out the timing checks, so that the timer goes on calculating them from the slews.
            if depth or stripped.startswith("(TIMINGCHECK"):
                depth += line.count("(") - line.count(")")
                continue

            # follow the cell and the section that a line belongs to
            if stripped.startswith("(CELLTYPE"):
                celltype = stripped.split('"')[1]
                section = None
            elif stripped.startswith("(DELAY"):
                section = "delay"

            # scale the interconnect by the net derate and each cell by its own
            if section == "delay" and TRIPLE.search(line):
                if stripped.startswith("(INTERCONNECT"):
                    early, late = derates["net"]["early"], derates["net"]["late"]
                    counts["net"] += 1
                elif celltype in macros:
                    early, late = macros[celltype]
                    counts["macro"] += 1
                else:
                    early, late = derates["cell"]["early"], derates["cell"]["late"]
                    counts["cell"] += 1
                line = scale_line(line, early, late, args.early)
            lines.append(line)

    if not counts["cell"] or not counts["net"]:
        fail(f"{source} holds {counts['cell']} cell and {counts['net']} net delays, expected both")
    Path(args.output).write_text("".join(lines))
    summary = ", ".join(f"{kind} {values['early']}/{values['late']}" for kind, values in derates.items())
    summary += "".join(f", {name} {early}/{late}" for name, (early, late) in sorted(macros.items()))
    print(f"handoff_sdf_derate: derates early/late {summary}")
    if args.early:
        print("handoff_sdf_derate: early delays written in place of the late ones")
    print(f"handoff_sdf_derate: scaled {counts['cell']} cell, {counts['macro']} macro and {counts['net']} net delay "
          f"lines, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
