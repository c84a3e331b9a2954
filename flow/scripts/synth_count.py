#!/usr/bin/env python3
# Cell counts by lane count

import sys
from pathlib import Path


def read_report(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2:
            values[fields[0]] = fields[-1]
    for key in ("design", "standard_cells", "cell_area_um2", "slvt_share_pct"):
        if key not in values:
            sys.exit(f"synth_count: {path} has no {key}")
    return values


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: synth_count.py SYNTH_REPORT...")
    print(f"{'lanes':<8}{'cells':>10}{'area um2':>12}{'SLVT %':>9}")
    for path in sys.argv[1:]:
        values = read_report(path)
        lanes = values["design"].split("=")[-1]
        print(f"{lanes:<8}{values['standard_cells']:>10}{values['cell_area_um2']:>12}{values['slvt_share_pct']:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
