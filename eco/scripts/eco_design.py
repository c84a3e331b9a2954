#!/usr/bin/env python3
# Patched design description

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="write design.json for the patched copy, with its paths from the project root")
parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

copy = Path(args.copy)
design = json.loads((copy / "design.json").read_text())

# point the sources, the bench and the model at the copy
design["files"] = [str(copy / name) for name in design["files"]]
design["inc"] = [str(copy / name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [str(copy / name) for name in bench["files"]]
bench["inc"] = [str(copy / name) for name in bench["inc"]]
bench["data"] = [str(copy / name) for name in bench["data"]]
design["model"] = str(copy / design["model"])

missing = [name for name in design["files"] + bench["files"] + [design["model"]] if not Path(name).exists()]
if missing:
    raise SystemExit(f"eco_design: missing in the copy: {' '.join(missing)}")
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: wrote {args.out} with {len(design['files'])} design and {len(bench['files'])} bench files")
