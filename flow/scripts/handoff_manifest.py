#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


# name the run that the database belongs to
def run_identity(record, database, database_digest, final):
    unrecorded = f"database of {final}, run unrecorded"
    if not record.is_file():
        return unrecorded, f"No sign-off record at {record}."
    report = json.loads(record.read_text())
    recorded = report.get("inputs", {}).get(str(database))
    if recorded is None:
        recorded = next((value for key, value in report.get("inputs", {}).items() if key.endswith(".odb")), None)
    if recorded != database_digest:
        return unrecorded, f"The sign-off record {record} was made on another database ({str(recorded)[:16]})."
    identity = (f"sign-off run recorded in {record}: signoff {report.get('version', '?')}, "
                f"verdict {report.get('verdict', '?')}")
    return identity, f"The record lists this database ({database_digest[:16]}) among its inputs."


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sources")
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--release", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--final", required=True, help="folder of the flow's final views")
    parser.add_argument("--parasitics", required=True, help="folder of the sign-off extraction")
    parser.add_argument("--record", required=True, help="sign-off report.json")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()
    handoff = Path(args.handoff)
    top = "grouse_crr"

    # describe each view
    views = [(f"{top}.gds", f"copy of {args.final}/{top}.gds, streamed by the flow's gds target with the "
                            "platform's layer map, fill included", "flow/handoff.mk (cp)"),
             (f"{top}.lef", "abstract: pins, M1 to M5 and M8 covered outside the pin windows, M6 and M7 as drawn",
              "flow/scripts/handoff_abstract.tcl, flow/scripts/handoff_abstract.py"),
             ("abstract_check.rpt", "abstract's shapes on reserved M6 and M7 tracks, pins against the database",
              "flow/scripts/handoff_check_abstract.py")]
    for corner in args.corners:
        tag = corner.lower()
        views.append((f"{top}_{tag}.lib", f"timing model, mode func, {corner} cells with the {corner} extraction, "
                      "input checks derated, late clock-to-output arcs",
                      "flow/scripts/handoff_model.tcl, flow/scripts/handoff_sdf_derate.py, "
                      "flow/scripts/handoff_model_merge.py"))
        views.append((f"{top}_{tag}_min.lib", f"timing model for minimum delays (read_liberty -min) at {corner}: "
                      f"{top}_{tag}.lib with early clock-to-output arcs",
                      "flow/scripts/handoff_model.tcl, flow/scripts/handoff_sdf_derate.py, "
                      "flow/scripts/handoff_model_merge.py"))
    views.append(("model_check.rpt", "models against flat timing, port slack by group and corner",
                  "flow/scripts/handoff_model_check.tcl, flow/scripts/handoff_model_report.py"))
    views += [(f"{top}.v", "netlist without fill, decap and tap cells", "flow/scripts/handoff_netlist.tcl"),
              (f"{top}_lvs.v", "netlist with every cell and the supplies, for LVS", "flow/scripts/handoff_netlist.tcl")]
    for corner in args.corners:
        views.append((f"{top}_{corner.lower()}.spef", f"copy of {args.parasitics}/{corner}.spef",
                      "flow/handoff.mk (cp)"))
    for mode in ("func", "shift"):
        views.append((f"{top}_{mode}.sdc", f"constraints/{top}_{mode}.sdc as read against the built tree",
                      "flow/scripts/handoff_sdc.tcl"))
    missing = [name for name, _, _ in views if not (handoff / name).is_file()]
    if missing:
        sys.exit(f"handoff_manifest: missing views: {' '.join(missing)}")

    # identify the source
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"dirty, {len(changes)} paths changed or untracked"
    database = Path(args.database)
    database_digest = digest(database)
    identity, note = run_identity(Path(args.record), database, database_digest, args.final)

    lines = [f"# {top} hand-off views, release {args.release}", "",
             f"Commit: {commit} (working tree {tree} when the views were written)", "",
             f"Run: {identity}", "", note, "",
             f"Database: {database} (sha256 {database_digest})", "",
             "| View | Contents | Written by | Bytes | sha256 |", "|---|---|---|---|---|"]
    for name, contents, script in views:
        path = handoff / name
        lines.append(f"| {name} | {contents} | {script} | {path.stat().st_size} | {digest(path)[:16]} |")
    (handoff / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: release {args.release}, {len(views)} views, commit {commit[:12]} ({tree}), {identity}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
