#!/usr/bin/env python3
# Banned cells of the kit update

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_SUFFIXES = ("_SRAM", "_SL", "_L", "_R")
SLVT_SUFFIX = "_SL"
GROUP_HEAD = re.compile(r"(cell|pin|ff|ff_bank|latch|latch_bank)\s*\(\s*\"?([A-Za-z0-9_,\s]*?)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)")
# AOI and OAI cells, with the kit's A2O1A1O1I form, which is an and-or-invert gate under another name
AND_OR_INVERT = re.compile(r"^(AOI\d+|OAI\d+|[AO]\d(?:[AO]\d)+I)(x\d*p?\d+)$")

# Cells that this build keeps out of synthesis beside the banned ones, each with its reason
BUILD_EXCLUSIONS = [
    ("DFFHQx4_ASAP7_75t_*", "no scan twin: every scan flop has only QN, so the scan swap after the floorplan can't replace it"),
    ("DFFLQx4_ASAP7_75t_*", "no scan twin, as DFFHQx4"),
    ("DFFASRHQNx1_ASAP7_75t_*", "asynchronous set and reset, which no scan flop has; every flop uses a synchronous reset"),
    ("SDF*_ASAP7_75t_*", "scan flops are swapped in after the floorplan, not chosen by synthesis"),
    ("*x1p*_ASAP7_75t_*", "the platform's rule against pin congestion, so that synthesis and the flow choose from the same cells"),
    ("*xp*_ASAP7_75t_*", "the platform's rule against pin congestion, as above"),
    ("ICGx*DC_ASAP7_75t_*", "an enable setup of 75 to 150 ps at the slow corner, twice the plain clock gates', which the line table's gates, enabled from the queue-state reads, can't spare"),
]


def log(text):
    print(f"banned_cells: {text}", file=sys.stderr, flush=True)


def read_cells(path):
    # Yield each cell's name, its storage groups, whether it is a clock gate, and its input pins
    opener = gzip.open if path.suffix == ".gz" else open
    cell = None
    pin = None
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            text = line.lstrip()
            if not text or text[0] not in "cpfld":
                continue
            head = GROUP_HEAD.match(text)
            if head:
                kind, name = head.groups()
                if kind == "cell":
                    if cell:
                        yield cell
                    cell = {"name": name.strip(), "storage": set(), "gate": False, "inputs": set()}
                    pin = None
                elif kind == "pin":
                    pin = name.strip()
                elif cell:
                    cell["storage"].add(kind)
            elif text.startswith("clock_gating_integrated_cell") and cell:
                cell["gate"] = True
            elif text.startswith("direction") and cell and pin:
                direction = DIRECTION.match(text)
                if direction and direction.group(1) == "input":
                    cell["inputs"].add(pin)
                pin = None
    if cell:
        yield cell


def vt_of(name):
    for suffix in VT_SUFFIXES:
        if name.endswith(suffix):
            return suffix
    return None


def drive_value(drive):
    # x1p5 is 1.5, xp33 is 0.33, x10 is 10
    digits = drive[1:]
    if digits.startswith("p"):
        return float("0." + digits[1:])
    whole, _, fraction = digits.partition("p")
    return float(f"{whole}.{fraction or 0}")


def classify(lib_dir):
    files = sorted(p for p in lib_dir.iterdir() if p.name.startswith("asap7sc7p5t_") and ".lib" in p.name)
    if not files:
        raise SystemExit(f"banned_cells: no standard cell Liberty in {lib_dir}")
    sequential = {}
    gates = {}
    for path in files:
        count = 0
        for cell in read_cells(path):
            count += 1
            name = cell["name"]
            vt = vt_of(name)
            if vt is None:
                raise SystemExit(f"banned_cells: {path.name}: cell {name} has no Vt suffix")
            if cell["gate"]:
                sequential[name] = ("clock gate", vt)
            elif cell["storage"] & {"latch", "latch_bank"}:
                sequential[name] = ("latch", vt)
            elif cell["storage"]:
                sequential[name] = ("flip-flop", vt)
            base = name[: -len(vt) - len("_ASAP7_75t")]
            match = AND_OR_INVERT.match(base)
            if match:
                gates[name] = (match.group(1), drive_value(match.group(2)), vt, len(cell["inputs"]))
        if count == 0:
            raise SystemExit(f"banned_cells: {path.name} holds no cell")
        log(f"read {count} cells from {path.name}")
    return sequential, gates


def banned(lib_dir):
    sequential, gates = classify(lib_dir)
    result = {}
    for name, (kind, vt) in sequential.items():
        if vt == SLVT_SUFFIX:
            result[name] = f"SLVT {kind}"

    # Take the smallest drive of each function and Vt
    smallest = {}
    for name, (function, drive, vt, inputs) in gates.items():
        if inputs <= 4:
            continue
        key = (function, vt)
        if key not in smallest or drive < smallest[key][0]:
            smallest[key] = (drive, name, inputs)
    for (function, vt), (drive, name, inputs) in smallest.items():
        result[name] = f"smallest drive of {function}, {inputs} inputs"

    kinds = {}
    for reason in result.values():
        kind = "AOI/OAI" if reason.startswith("smallest") else reason
        kinds[kind] = kinds.get(kind, 0) + 1
    log("banned: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if not any(r.startswith("SLVT flip-flop") for r in result.values()) or not smallest:
        raise SystemExit("banned_cells: the kit gave no SLVT flip-flop or no wide AOI/OAI cell; refusing an empty rule")
    return result


def main():
    parser = argparse.ArgumentParser(description="Lists the cells that the kit update bans.")
    default_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    parser.add_argument("--lib-dir", type=Path, default=default_dir, help="the kit's Liberty folder")
    parser.add_argument("--build", action="store_true", help="add the build's own exclusions as patterns")
    parser.add_argument("--reasons", action="store_true", help="print each cell's reason after it")
    parser.add_argument("-o", "--output", type=Path, help="write here instead of standard output")
    arguments = parser.parse_args()

    if not arguments.lib_dir.is_dir():
        raise SystemExit(f"banned_cells: no folder {arguments.lib_dir}")
    rows = sorted(banned(arguments.lib_dir).items())
    if arguments.build:
        rows += BUILD_EXCLUSIONS
    lines = [f"{name}  # {reason}" if arguments.reasons else name for name, reason in rows]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)
        log(f"wrote {len(rows)} entries to {arguments.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
