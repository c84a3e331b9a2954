#!/usr/bin/env python3
# Timing model with derated checks

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup_", "hold_", "recovery_", "removal_")
PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{', re.MULTILINE)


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


def check_arcs(text):
    """{(pin, related pin, timing type): (start, end)} of the setup and hold arcs."""
    arcs = {}
    for match in PIN.finditer(text):
        end = group_end(text, match.start())
        body = text[match.start():end]
        for timing in re.finditer(r"^\s*timing\(\)\s*\{", body, re.MULTILINE):
            timing_end = group_end(body, timing.start())
            group = body[timing.start():timing_end]
            kind = re.search(r"timing_type : (\w+);", group)
            if kind and kind.group(1).startswith(CHECKS):
                related = re.search(r'related_pin : "([^"]+)";', group).group(1)
                key = (match.group(2), related, kind.group(1))
                if key in arcs:
                    fail(f"two {key[2]} arcs from {related} at pin {key[0]}")
                arcs[key] = (match.start() + timing.start(), match.start() + timing_end)
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Put the derated model's setup and hold arcs into the model")
    parser.add_argument("model", help="the model written without derates")
    parser.add_argument("derated", help="the model written from derated delays")
    parser.add_argument("output")
    args = parser.parse_args()
    for path in (args.model, args.derated):
        if not Path(path).is_file():
            fail(f"no file {path}")
    model = Path(args.model).read_text()
    derated = Path(args.derated).read_text()
    model_arcs = check_arcs(model)
    derated_arcs = check_arcs(derated)
    if not model_arcs or set(model_arcs) != set(derated_arcs):
        fail(f"the two models have different setup and hold arcs ({len(model_arcs)} and {len(derated_arcs)})")

    # replace each check arc, from the end of the file back
    merged = model
    changed = 0
    for key, (start, end) in sorted(model_arcs.items(), key=lambda item: item[1][0], reverse=True):
        derated_start, derated_end = derated_arcs[key]
        if merged[start:end] != derated[derated_start:derated_end]:
            changed += 1
        merged = merged[:start] + derated[derated_start:derated_end] + merged[end:]
    Path(args.output).write_text(merged)
    print(f"handoff_model_merge: {changed} of {len(model_arcs)} setup and hold arcs taken from {args.derated}, "
          f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
