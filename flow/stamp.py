#!/usr/bin/env python3
# Stage content stamps

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def read_design():
    design = Path("design.json")
    if not design.exists():
        sys.exit("stamp: no design.json")
    return json.loads(design.read_text())


def rtl_files():
    listed = read_design()["files"]
    missing = [name for name in listed if not Path(name).exists()]
    if missing:
        sys.exit(f"stamp: design.json lists missing files: {' '.join(missing)}")
    return listed


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_digest(inputs, command):
    digest = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if path.is_dir():
            members = sorted(member for member in path.rglob("*") if member.is_file())
        elif path.is_file():
            members = [path]
        else:
            sys.exit(f"stamp: input {name} does not exist")
        for member in members:
            digest.update(f"{member}\0{file_digest(member)}\n".encode())
    digest.update(("command " + " ".join(command)).encode())
    return digest.hexdigest()


def run(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stamp: no command given")
    stamp = Path(args.stamp)
    digest = stage_digest(args.input, command)
    outputs_present = all(Path(name).exists() for name in args.output)
    if stamp.exists() and stamp.read_text().strip() == digest and outputs_present:
        print(f"stamp: {args.name} is up to date ({digest[:12]})")
        return 0

    # Drop the old stamp first so that a failed run is never taken as current.
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    print(f"stamp: running {args.name} ({digest[:12]})", flush=True)
    log = open(args.log, "w") if args.log else None
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        sys.stdout.write(line)
        if log:
            log.write(line)
    status = process.wait()
    if log:
        log.close()
    if status != 0:
        print(f"stamp: {args.name} failed with status {status}", file=sys.stderr)
        return status
    missing = [name for name in args.output if not Path(name).exists()]
    if missing:
        print(f"stamp: {args.name} did not write {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(digest + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when the content of its inputs changes")
    commands = parser.add_subparsers(dest="action", required=True)
    commands.add_parser("rtl", help="print the RTL file list")
    commands.add_parser("includes", help="print the RTL include directories")
    stage = commands.add_parser("run", help="run a stage unless its stamp matches")
    stage.add_argument("--name", required=True)
    stage.add_argument("--stamp", required=True)
    stage.add_argument("--log")
    stage.add_argument("--input", action="append", default=[])
    stage.add_argument("--output", action="append", default=[])
    stage.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.action == "rtl":
        print(" ".join(rtl_files()))
        return 0
    if args.action == "includes":
        print(" ".join(read_design().get("inc", [])))
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
