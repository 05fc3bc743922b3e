#!/usr/bin/env python3
# Banned cells and the SLVT share of a layout

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# Cells that carry no logic: taps, fill and decaps, and the memories and slice blocks,
# which are not standard cells
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_STANDARD = re.compile(r"^(fake|rdc_slice$)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def read_components(path):
    # Yield each component's instance and master from the DEF's COMPONENTS section
    inside = False
    declared = None
    count = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                fields = text.rstrip(";").split()
                if len(fields) != 2 or not fields[1].isdigit():
                    sys.exit(f"check_banned: {path}: can't read '{text}'")
                declared = int(fields[1])
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END COMPONENTS"):
                break
            if text.startswith("-"):
                match = COMPONENT.match(text)
                if not match:
                    sys.exit(f"check_banned: {path}: can't read component line '{text}'")
                count += 1
                yield match.group(1), match.group(2)
    if declared is None:
        sys.exit(f"check_banned: {path}: no COMPONENTS section")
    if count != declared:
        sys.exit(f"check_banned: {path}: {count} components read, {declared} declared")


def main():
    parser = argparse.ArgumentParser(description="Fails when a layout holds a banned cell, or more SLVT cells than a share.")
    parser.add_argument("--banned", type=Path, help="the banned cells, one a line")
    parser.add_argument("--slvt-limit", type=float, help="the largest SLVT share of the logic cells, in percent")
    parser.add_argument("defs", type=Path, nargs="+", help="the layouts' DEF files")
    arguments = parser.parse_args()

    if arguments.banned is None and arguments.slvt_limit is None:
        sys.exit("check_banned: give --banned, --slvt-limit or both")
    if arguments.banned is None:
        return slvt_shares(arguments.defs, arguments.slvt_limit)

    # Read the banned list
    if not arguments.banned.is_file():
        sys.exit(f"check_banned: no banned list {arguments.banned}")
    banned = {line.strip() for line in arguments.banned.read_text().splitlines() if line.strip()}
    if not banned:
        sys.exit(f"check_banned: the banned list {arguments.banned} is empty")
    print(f"check_banned: {len(banned)} banned cells in {arguments.banned}", flush=True)

    # Count the banned instances of each layout
    failures = 0
    for path in arguments.defs:
        if not path.is_file():
            print(f"FAIL banned/{path.name}: no file {path}")
            failures += 1
            continue
        found = {}
        total = 0
        for instance, master in read_components(path):
            total += 1
            if master in banned:
                found.setdefault(master, []).append(instance)
        if total == 0:
            print(f"FAIL banned/{path}: no component")
            failures += 1
            continue
        count = sum(len(names) for names in found.values())
        if count:
            failures += 1
            print(f"FAIL banned/{path}: {count} banned instances among {total}")
            for master, names in sorted(found.items()):
                print(f"  {master}: {len(names)}, such as {names[0]}")
        else:
            print(f"PASS banned/{path}: no banned cell among {total} instances")

    # Report the verdict
    if arguments.slvt_limit is not None:
        failures += slvt_shares(arguments.defs, arguments.slvt_limit, final=False)
    if failures:
        print(f"check_banned: {failures} failures in {len(arguments.defs)} layouts")
        sys.exit(1)
    print("check_banned: every layout passed")


def slvt_shares(defs, limit, final=True):
    # Count each layout's logic cells and its SLVT cells against the limit
    # Every standard cell but taps, fill and decaps counts; macros and blocks don't.
    failures = 0
    for path in defs:
        if not path.is_file():
            print(f"FAIL slvt/{path}: no file")
            failures += 1
            continue
        logic = 0
        slvt = 0
        for instance, master in read_components(path):
            if PHYSICAL.match(master) or NOT_STANDARD.match(master):
                continue
            if not STANDARD.search(master):
                sys.exit(f"check_banned: {path}: can't tell the threshold voltage of {instance} ({master})")
            logic += 1
            if SLVT.search(master):
                slvt += 1
        if logic == 0:
            print(f"FAIL slvt/{path}: no logic cell")
            failures += 1
            continue
        share = 100.0 * slvt / logic
        verdict = "PASS" if share <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} slvt/{path}: {slvt} of {logic} logic cells are SLVT, {share:.1f}%, the limit is {limit:g}%")
    if final:
        if failures:
            print(f"check_banned: {failures} of {len(defs)} layouts failed")
            sys.exit(1)
        print("check_banned: every layout passed")
    return failures


if __name__ == "__main__":
    main()
