#!/usr/bin/env python3
# Cells and registers of each unit

import argparse
import re
import sys
from pathlib import Path

# Units of each level, each with the instance paths that it holds, with a dot between levels whether they were kept
# or flattened. A path goes to the first unit whose pattern matches it or one of its parents, so the credit counters
# come ahead of the units that hold them.
UNITS = {
    "rdc_slice": [
        ("Credit counters", [r"refills\.credits", r"responses\.port\[\d+\]\.counter"]),
        ("Slice registers (reset, configuration, cycle count, input registers)", [r"\."]),
        ("Request and doorbell buffers", [r"request_buffer", r"doorbell_buffer"]),
        ("Event arbiter", [r"arbiter"]),
        ("Queue-state table", [r"queue_state"]),
        ("Update stage", [r"update"]),
        ("Line table", [r"lines"]),
        ("Parking table and queue-match CAM", [r"parking"]),
        ("Demand predictor and read requests", [r"refills"]),
        ("Reorder buffer", [r"reorder"]),
        ("Descriptor cache", [r"cache"]),
        ("Response outputs", [r"responses"]),
    ],
    "rdc_top": [
        ("Credit counters", [r"request_steering\.slice\[\d+\]\.request_credits",
                             r"doorbell_routing\.slice\[\d+\]\.doorbell_credits"]),
        ("Synchronizers", [r"apb_registers\.apb_reset_sync", r"apb_registers\.core_sync", r"core_control\.apb_sync",
                           r"core_control\.core_reset_sync", r"statistics\.acknowledge_sync"]),
        ("Read request buffers", [r"request_arbiter\.slice\[\d+\]\.request_buffer"]),
        ("Response buffers", [r"response_arbiter[01]\.slice\[\d+\]\.response_buffer"]),
        ("Top level (ties)", [r"\."]),
        ("Request steering", [r"request_steering"]),
        ("Doorbell routing", [r"doorbell_routing"]),
        ("Request arbiter", [r"request_arbiter"]),
        ("Tag pool", [r"tag_pool"]),
        ("Completion distribution", [r"completion_distribution"]),
        ("Response arbiters", [r"response_arbiter[01]"]),
        ("Statistics", [r"statistics"]),
        ("Core control", [r"core_control"]),
        ("APB registers", [r"apb_registers"]),
    ],
}

KINDS = ("logic", "register", "clock_gate", "macro")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
INSTANCE = re.compile(r"^\s+(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s+\($")


def fail(text):
    print(f"unit_cells: {text}", file=sys.stderr)
    sys.exit(1)


def read_units(path):
    """Cells of each instance path and kind, as the synthesis run counted them."""
    counts = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or words[1] not in KINDS or not words[2].isdigit():
            fail(f"{path}:{number}: can't read '{line}'")
        counts[(words[0], words[1])] = int(words[2])
    if not counts:
        fail(f"{path} holds no counts")
    return counts


def read_cells(path):
    values = {}
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    for key in ("standard_cells", "sequential", "clock_gates"):
        if key not in values:
            fail(f"{path} has no {key}")
    return values


def unit_of(level, path):
    dotted = path.replace("/", ".")
    for unit, patterns in UNITS[level]:
        for pattern in patterns:
            if re.fullmatch(pattern + r"(\..*)?", dotted):
                return unit
    fail(f"{level}: instance path {path} belongs to no unit")


def flat_registers(netlist):
    """Names of the registers and clock gates of the flat netlist."""
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    registers = []
    gates = []
    with netlist.open() as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if SEQUENTIAL.match(master):
                registers.append(name)
            elif master.startswith("ICG"):
                gates.append(name)
    if not registers:
        fail(f"{netlist} holds no registers")
    return registers, gates


def flat_unit(level, name, kept_paths):
    """Unit of a flat name, by the longest kept instance path that begins it."""
    best = "."
    for path in kept_paths:
        dotted = path.replace("/", ".")
        if name.startswith(dotted + ".") and len(dotted) > len(best):
            best = path
    return unit_of(level, best)


def group_name(name):
    """A register's name without its indexes and cell suffix, for the register groups."""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def level_table(level, flat_dir, unit_dir, groups):
    kept = read_units(unit_dir / f"{level}_kept" / "units.txt")
    across = read_units(unit_dir / f"{level}_across" / "units.txt")
    flat = read_cells(flat_dir / level / "cells.txt")
    registers, gates = flat_registers(flat_dir / level / "synth.v")

    # add up each unit's cells, registers and clock gates
    names = [unit for unit, _ in UNITS[level]]
    table = {unit: {"cells": 0, "across": 0, "register": 0, "clock_gate": 0, "macro": 0} for unit in names}
    for (path, kind), count in kept.items():
        row = table[unit_of(level, path)]
        if kind == "macro":
            row["macro"] += count
            continue
        row["cells"] += count
        if kind in ("register", "clock_gate"):
            row[kind] += count
    for (path, kind), count in across.items():
        if kind != "macro":
            table[unit_of(level, path)]["across"] += count

    # count the flat netlist's registers and clock gates by name and hold them to the kept run's
    kept_paths = sorted({path for path, _ in kept if path != "."})
    flat_count = {unit: {"register": 0, "clock_gate": 0} for unit in names}
    group_count = {}
    for name in registers:
        unit = flat_unit(level, name, kept_paths)
        flat_count[unit]["register"] += 1
        key = (unit, group_name(name))
        group_count[key] = group_count.get(key, 0) + 1
    for name in gates:
        flat_count[flat_unit(level, name, kept_paths)]["clock_gate"] += 1
    mismatches = [unit for unit in names
                  if flat_count[unit]["register"] != table[unit]["register"]
                  or flat_count[unit]["clock_gate"] != table[unit]["clock_gate"]]

    kept_total = sum(row["cells"] for row in table.values())
    across_total = sum(row["across"] for row in table.values())
    flat_total = int(flat["standard_cells"])
    lines = [f"{level}", "",
             f"{'Unit':<70} {'Cells':>7} {'Across':>7} {'Regs':>6} {'Gates':>5} {'Macros':>6} {'Share':>6}"]
    for unit in names:
        row = table[unit]
        share = 100.0 * row["cells"] / kept_total
        lines.append(f"{unit:<70} {row['cells']:>7} {row['across']:>7} {row['register']:>6} "
                     f"{row['clock_gate']:>5} {row['macro']:>6} {share:>5.1f}%")
    registers_total = sum(row["register"] for row in table.values())
    lines.append(f"{'Sum of units':<70} {kept_total:>7} {across_total:>7} {registers_total:>6}")
    lines.append(f"{'Flat synthesis':<70} {flat_total:>7} {'':>7} {flat['sequential']:>6} "
                 f"{flat['clock_gates']:>5}")
    lines.append(f"units kept: {kept_total - flat_total:+d} cells ({100.0 * (kept_total - flat_total) / flat_total:+.1f}%) "
                 f"against the flat synthesis; optimised across the borders: {across_total - flat_total:+d} cells")
    lines.append(f"registers and clock gates by name in the flat netlist: "
                 f"{'equal to the units' if not mismatches else 'DIFFERENT in ' + ', '.join(mismatches)}")
    if groups:
        lines.append("")
        lines.append("register groups of the flat netlist, largest first")
        for (unit, name), count in sorted(group_count.items(), key=lambda item: -item[1]):
            if count >= groups:
                lines.append(f"  {count:>6}  {unit:<40} {name}")
    if int(flat["sequential"]) != len(registers):
        mismatches.append("flat total")
        lines.append(f"the flat netlist names {len(registers)} registers, its cells.txt {flat['sequential']}")
    lines += settled_registers(level, flat_dir, unit_dir, kept_paths, flat)
    return lines, not mismatches


def settled_registers(level, flat_dir, unit_dir, kept_paths, flat):
    """Registers of the RTL that the flat run has no own cell for, once constant and equal ones may go."""
    run = unit_dir / f"{level}_settled"
    settled = read_cells(run / "cells.txt")
    record = run / "registers.txt"
    if not record.is_file():
        fail(f"{record} is missing")
    groups = {}
    for number, line in enumerate(record.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{record}:{number}: can't read '{line}'")
        source, fate, _, _, _, detail = fields
        if fate == "kept":
            continue
        if fate == "merged":
            why = "equal to " + group_name(detail)
        elif detail.startswith("constant"):
            why = detail
        elif detail == "unused":
            why = "read by nothing, no cell in any run"
        else:
            why = f"{fate} {detail}"
        key = (flat_unit(level, source, kept_paths), group_name(source), why)
        groups[key] = groups.get(key, 0) + 1
    cells = int(settled["standard_cells"]) - int(flat["standard_cells"])
    registers = int(settled["sequential"]) - int(flat["sequential"])
    lines = ["", f"with constant and equal registers let go: {cells:+d} cells, {registers:+d} registers "
             f"against the flat synthesis"]
    for (unit, name, why), count in sorted(groups.items()):
        lines.append(f"  {count:>4}  {unit:<40} {name:<48} {why}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="cells and registers of each unit")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat synthesis runs")
    parser.add_argument("--units", type=Path, required=True, help="folder of the runs with the units kept")
    parser.add_argument("--levels", nargs="+", default=list(UNITS), choices=list(UNITS))
    parser.add_argument("--groups", type=int, default=0, help="list register groups of at least this many bits")
    parser.add_argument("--out", type=Path, help="also write the tables here")
    options = parser.parse_args()

    text = []
    passed = True
    for level in options.levels:
        print(f"unit_cells: counting {level}", file=sys.stderr)
        lines, level_passed = level_table(level, options.flat, options.units, options.groups)
        text += lines + [""]
        passed = passed and level_passed
    print("\n".join(text))
    if options.out:
        options.out.write_text("\n".join(text))
    if not passed:
        fail("the registers of the units and of the flat netlist differ")


if __name__ == "__main__":
    main()
