#!/usr/bin/env python3
# Grouse-CRR threshold voltage mix

import argparse
import re
import sys

SLVT_LIMIT = 0.32
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def netlist_masters(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                yield match.group(1), match.group(1).startswith("fake")


def database_masters(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    for inst in db.getChip().getBlock().getInsts():
        yield inst.getMaster().getName(), inst.getMaster().isBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a mapped Verilog netlist or an OpenROAD database")
    args = parser.parse_args()

    masters = database_masters(args.design) if args.design.endswith(".odb") else netlist_masters(args.design)
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    excluded = {"macros": 0, "taps and fillers": 0}
    unknown = set()
    for master, is_macro in masters:
        match = CELL.match(master)
        if is_macro:
            excluded["macros"] += 1
        elif not match:
            unknown.add(master)
        elif PHYSICAL.match(master):
            excluded["taps and fillers"] += 1
        else:
            counts[FLAVOURS[match.group(2)]] += 1

    total = sum(counts.values())
    print(f"vt mix: {args.design}", flush=True)
    for flavour, count in counts.items():
        share = f"{100 * count / total:.1f}%" if total else "-"
        print(f"vt mix: {flavour:5} {count:7d} {share:>6}", flush=True)
    for kind, count in excluded.items():
        print(f"vt mix: left out {count} {kind}", flush=True)
    if unknown:
        print(f"vt mix: {len(unknown)} cells are neither kit cells nor macros ({' '.join(sorted(unknown)[:5])}) FAIL",
              flush=True)
        return 1
    if total == 0:
        print("vt mix: no standard cells found FAIL", flush=True)
        return 1
    share = counts["SLVT"] / total
    passed = share <= SLVT_LIMIT
    print(f"vt mix: SLVT {100 * share:.1f}% of {total} standard cells (at most {100 * SLVT_LIMIT:.0f}%) "
          f"{'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


sys.exit(main())
