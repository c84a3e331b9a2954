#!/usr/bin/env python3
# Timing model against flat timing

import argparse
import csv
import sys
from pathlib import Path

OUTPUT_TOLERANCE_PS = 0.01
INPUT_TOLERANCE_PS = 0.5
COLUMNS = {"group", "direction", "ports", "check", "slack_ps", "startpoint", "endpoint"}


def fail(message):
    print(f"handoff_model_report: ERROR {message}")
    sys.exit(2)


def read_slacks(path):
    if not path.is_file():
        fail(f"no file {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != COLUMNS:
        fail(f"{path} is not a table of group slacks")
    table = {}
    for row in rows:
        key = (row["group"], row["check"])
        if row["slack_ps"] != "none":
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                fail(f"{path}: slack {row['slack_ps']!r} of {key} is not a number")
        table[key] = row
    return table


# judge one row against the limits
def outside_limits(direction, difference):
    if direction == "output":
        return difference > OUTPUT_TOLERANCE_PS
    return abs(difference) > INPUT_TOLERANCE_PS


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks through the timing models with flat timing")
    parser.add_argument("work", help="folder with CORNER_flat.tsv, CORNER_model.tsv and CORNER_model_late.tsv")
    parser.add_argument("output")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()
    work = Path(args.work)

    lines = ["Grouse-CRR timing model against flat timing", "",
             "Flat: the final netlist with the corner's sign-off SPEF and the functional SDC without its driving "
             "cell, clocks propagated.",
             "Model: grouse_crr_CORNER.lib, with grouse_crr_CORNER_min.lib read by read_liberty -min, in a wrapper "
             "with those port delays restated against the clock ports.",
             "Late only: grouse_crr_CORNER.lib alone, whose late clock-to-output arcs then time hold as well.",
             "Worst slack in ps of the paths from each input group or to each output group. Each difference is "
             "model less flat.",
             f"Limits: at an output group the model shows at most {OUTPUT_TOLERANCE_PS:.2f} ps more slack than "
             f"flat timing, and at an input group it is within {INPUT_TOLERANCE_PS:.1f} ps of flat timing.", ""]
    outside = []
    worst_output_hold = None
    worst_late_hold = None
    for corner in args.corners:
        tag = corner.lower()
        flat = read_slacks(work / f"{tag}_flat.tsv")
        model = read_slacks(work / f"{tag}_model.tsv")
        late = read_slacks(work / f"{tag}_model_late.tsv")
        if set(flat) != set(model) or set(flat) != set(late):
            fail(f"{corner}: the flat and model tables list different groups")

        # tabulate one corner
        lines.append(f"Corner {corner}")
        lines.append(f"{'group':<10} {'ports':>5} {'check':<6} {'flat':>9} {'model':>9} {'diff':>8} "
                     f"{'late only':>10} {'diff':>8}  flat path")
        for key, row in flat.items():
            direction = row["direction"]
            if direction not in ("input", "output"):
                fail(f"{corner} {key}: direction {direction!r}")
            if len({table[key]["slack_ps"] == "none" for table in (flat, model, late)}) != 1:
                fail(f"{corner} {key}: a path in one table and none in another")
            if row["slack_ps"] == "none":
                lines.append(f"{key[0]:<10} {row['ports']:>5} {key[1]:<6} {'none':>9} {'none':>9}")
                continue
            difference = model[key]["slack_ps"] - row["slack_ps"]
            late_difference = late[key]["slack_ps"] - row["slack_ps"]
            mark = ""
            if outside_limits(direction, difference):
                mark = "  OUTSIDE LIMIT"
                outside.append(f"{corner} {key[0]} {key[1]} {difference:+.3f} ps")
            if direction == "output" and key[1] == "hold":
                if worst_output_hold is None or difference > worst_output_hold[0]:
                    worst_output_hold = (difference, corner, key[0])
                if worst_late_hold is None or late_difference > worst_late_hold[0]:
                    worst_late_hold = (late_difference, corner, key[0])
            lines.append(f"{key[0]:<10} {row['ports']:>5} {key[1]:<6} {row['slack_ps']:>9.2f} "
                         f"{model[key]['slack_ps']:>9.2f} {difference:>+8.2f} {late[key]['slack_ps']:>10.2f} "
                         f"{late_difference:>+8.2f}  {row['startpoint']} -> {row['endpoint']}{mark}")
        lines.append("")

    # sum up
    if worst_output_hold:
        lines.append(f"Output hold, model less flat: at most {worst_output_hold[0]:+.3f} ps "
                     f"({worst_output_hold[1]} {worst_output_hold[2]}); late only: at most "
                     f"{worst_late_hold[0]:+.3f} ps ({worst_late_hold[1]} {worst_late_hold[2]})")
    if outside:
        lines.append(f"FAIL: {len(outside)} rows outside the limits: {', '.join(outside)}")
    else:
        lines.append("PASS: every row within the limits")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff_model_report: wrote {args.output}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
