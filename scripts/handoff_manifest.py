#!/usr/bin/env python3
"""Hand-off manifest"""
import argparse
import hashlib
import json
import sys
from pathlib import Path

MADE = {
    "gds": "6_final.gds of the level, streamed out by KLayout from the final database",
    "lef": "views/LEVEL.lef, write_abstract_lef on the final database",
    "lib": "views/LEVEL_CORNER.lib, write_timing_model in a session of that corner alone",
    "netlist": "6_final.v, write_verilog of the final database, with scan",
    "spef": "flow/handoff_spef.tcl, extraction of the final database in a session of that corner",
    "sdc": "flow/handoff_sdc.tcl, write_sdc in a session of that mode and corner, port delays as numbers",
    "scan": "flow/scan_def.py, chains traced in the final database",
    "ir": "scripts/handoff_ir.py, from sign-off's IR runs",
    "pins": "scripts/handoff_pins.py, from the top's LEF",
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Hand-off manifest")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=BUILD:SIGNOFF")
    args = parser.parse_args()
    handoff = Path(args.handoff)

    # Collect what each level's sign-off read
    read = {}
    problems = []
    for entry in args.level:
        name, folders = entry.split("=", 1)
        build, signoff = folders.split(":", 1)
        report = Path(signoff) / "report.json"
        if not report.is_file():
            problems.append(f"{name}: no sign-off report {report}")
            continue
        inputs = json.loads(report.read_text()).get("inputs", {})
        for key, value in inputs.items():
            read.setdefault(value, []).append(f"{report.parent.name}:{key}")

        # Hold the database and the GDS to the ones that sign-off judged
        for source in ("6_final.odb", "6_final.gds"):
            path = Path(build) / source
            if not path.is_file():
                problems.append(f"{name}: missing {path}")
            elif digest(path) not in inputs.values():
                problems.append(f"{name}: {path} is not the file that sign-off read in {report}")
            else:
                print(f"handoff_manifest: {name} {source} is the one sign-off read in {report}", flush=True)

    lines = ["# Elver-FPC hand-off", "# file  bytes  sha256  sign-off input  how it was made"]
    count = 0
    for folder in MADE:
        for path in sorted((handoff / folder).glob("*")):
            if path.suffix in (".log", ".raw") or not path.is_file():
                continue
            value = digest(path)
            lines.append(f"{path.relative_to(handoff)}  {path.stat().st_size}  {value}  {','.join(read.get(value, ['-']))}  "
                         f"{MADE[folder]}")
            count += 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {count} files listed in {args.out}")
    for text in problems:
        print(f"handoff_manifest: FAIL {text}")
    if problems:
        Path(args.out).unlink()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
