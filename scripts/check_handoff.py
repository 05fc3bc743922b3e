#!/usr/bin/env python3
# Hand-off set check

import argparse
import sys
from pathlib import Path

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
LEVELS = ["rdc_slice", "rdc_top"]


def signoff_files(level):
    # Constraints of each mode and the sign-off timing reports
    files = []
    for mode in MODES:
        files.append(f"{level}/{level}_{mode}.sdc")
        files.append(f"{level}/timing/{mode}_SS_setup.rpt")
        files.append(f"{level}/timing/{mode}_FF_hold.rpt")
    return files


def expected_files(levels):
    files = []
    if "rdc_slice" in levels:
        files.append("rdc_slice/rdc_slice.gds")
        files.append("rdc_slice/rdc_slice.lef")
        files.extend(f"rdc_slice/rdc_slice_{corner}.lib" for corner in CORNERS)
        files.append("rdc_slice/rdc_slice.v")
        files.extend(f"rdc_slice/rdc_slice_{corner}.spef" for corner in CORNERS)
        files.extend(signoff_files("rdc_slice"))

    # The kit has one extraction model, so the top has one SPEF for every corner
    if "rdc_top" in levels:
        files.append("rdc_top/rdc_top.gds")
        files.append("rdc_top/rdc_top.v")
        files.append("rdc_top/rdc_top.spef")
        files.extend(signoff_files("rdc_top"))

    if levels == LEVELS:
        files.extend(["README.txt", "SHA256SUMS"])
    return files


def main():
    parser = argparse.ArgumentParser(description="Fails when a hand-off set lacks a file or holds an empty one.")
    parser.add_argument("folder", type=Path, help="the set's folder, such as build/handoff/original")
    parser.add_argument("--level", choices=LEVELS, help="check only this level's part of the set")
    parser.add_argument("--list", action="store_true", help="print the expected files and stop")
    arguments = parser.parse_args()
    levels = [arguments.level] if arguments.level else LEVELS
    files = expected_files(levels)

    if arguments.list:
        print("\n".join(files))
        return

    # Look at every expected file
    print(f"check_handoff: {len(files)} files expected in {arguments.folder}", flush=True)
    if not arguments.folder.is_dir():
        print(f"FAIL {arguments.folder}: no such folder")
    failures = 0
    for name in files:
        path = arguments.folder / name
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failures += 1
        elif path.stat().st_size == 0:
            print(f"FAIL {name}: empty")
            failures += 1
        else:
            print(f"  {name}: {path.stat().st_size:,} bytes")

    # Report the verdict
    if failures:
        print(f"check_handoff: {failures} of {len(files)} files missing or empty in {arguments.folder}")
        sys.exit(1)
    print(f"PASS {arguments.folder}: all {len(files)} files present, none empty")


if __name__ == "__main__":
    main()
