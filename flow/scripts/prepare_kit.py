#!/usr/bin/env python3
# Run-time kit copy

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_TAGS = {"LVT": "L", "SLVT": "SL"}
MACROS = ["fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"]
CORNERS = ["SS", "FF"]
OPENROAD_FILES = ["openRoad/make_tracks.tcl", "openRoad/tapcell.tcl", "setRC.tcl"]


def copy_text(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as handle:
        text = handle.read()
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    return text


def liberty_source(platform, family, vt, corner):
    matches = sorted((platform / "lib/NLDM").glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_2*.lib*"))
    if not matches:
        sys.exit(f"prepare_kit: no {family} {vt} {corner} Liberty file")
    return matches[0]


def source_files(platform):
    files = [platform / "lef/asap7_tech_1x_201209.lef"]
    files += [platform / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS.values()]
    files += [platform / f"lef/{macro}.lef" for macro in MACROS]
    files += [liberty_source(platform, family, vt, corner)
              for corner in CORNERS for vt in VT_TAGS for family in FAMILIES]
    files += [platform / f"lib/NLDM/{macro}.lib" for macro in MACROS]
    files += [platform / name for name in OPENROAD_FILES]
    return files


def main():
    parser = argparse.ArgumentParser(description="Copy the ASAP7 files that the flow reads")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms/asap7"))
    parser.add_argument("--out", default="build/flow/kit")
    parser.add_argument("--slvt-area-factor", type=float, default=1.0)
    parser.add_argument("--list", action="store_true", help="print the platform files that are copied")
    args = parser.parse_args()
    platform = Path(args.platform)
    out = Path(args.out)
    if not platform.is_dir():
        sys.exit(f"prepare_kit: no platform at {platform}")
    if args.list:
        print(" ".join(str(path) for path in source_files(platform)))
        return 0

    # copy the LEFs
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS.values()]
    lefs += [platform / f"lef/{macro}.lef" for macro in MACROS]
    for lef in lefs:
        copy_text(lef, out / "lef" / lef.name)
    print(f"prepare_kit: {len(lefs)} LEF files")

    # unpack the Liberty files
    count = 0
    for corner in CORNERS:
        for vt in VT_TAGS:
            for family in FAMILIES:
                source = liberty_source(platform, family, vt, corner)
                name = source.name.removesuffix(".gz")
                text = copy_text(source, out / "lib" / name)
                count += 1

                # Inflate SLVT areas in the mapping copy, so that ABC takes SLVT only where the delay target needs it.
                if corner == "SS":
                    if vt == "SLVT" and args.slvt_area_factor != 1.0:
                        text = re.sub(r"(\n\s*area\s*:\s*)([0-9.eE+-]+)",
                                      lambda m: f"{m.group(1)}{float(m.group(2)) * args.slvt_area_factor:.5f}", text)
                    (out / "map").mkdir(parents=True, exist_ok=True)
                    (out / "map" / name).write_text(text)
    for macro in MACROS:
        copy_text(platform / f"lib/NLDM/{macro}.lib", out / "lib" / f"{macro}.lib")
        count += 1
    print(f"prepare_kit: {count} Liberty files, SLVT area factor {args.slvt_area_factor} for mapping")

    # copy the OpenROAD settings
    (out / "openroad").mkdir(parents=True, exist_ok=True)
    for name in OPENROAD_FILES:
        shutil.copyfile(platform / name, out / "openroad" / Path(name).name)
    print(f"prepare_kit: kit copy in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
