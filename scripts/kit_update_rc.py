#!/usr/bin/env python3
# Wire capacitance of the kit update

import argparse
import os
import re
import sys
from pathlib import Path

# Capacitance factors of the update, by routing layer
FACTORS = {1: 1.08, 2: 1.08, 3: 1.08, 4: 1.08, 5: 1.08, 6: 1.05, 7: 1.05}

HEADER = re.compile(r"^Metal\s+(\d+)\s+(\w+)")
LAYER_RC = re.compile(r"^set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
WIRE_RC = re.compile(r"^set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")


def log(text):
    print(f"kit_update_rc: {text}", file=sys.stderr, flush=True)


def scale_rules(source, target):
    # Scale the coupling and fringe columns of every capacitance table; resistance tables stay
    layer = None
    kind = None
    inside = False
    scaled = 0
    lines = []
    for number, line in enumerate(source.read_text().splitlines(), 1):
        header = HEADER.match(line)
        if header:
            layer = int(header.group(1))
            kind = header.group(2)
        elif line.startswith("DIST count"):
            if layer is None:
                sys.exit(f"kit_update_rc: {source}:{number}: a table before any layer header")
            inside = True
        elif line.startswith("END DIST"):
            inside = False
        elif inside and kind != "RESOVER" and layer in FACTORS:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"kit_update_rc: {source}:{number}: expected four columns, found '{line}'")
            factor = FACTORS[layer]
            fields[1] = f"{float(fields[1]) * factor:g}"
            fields[2] = f"{float(fields[2]) * factor:g}"
            line = " ".join(fields)
            scaled += 1
        lines.append(line)
    if inside:
        sys.exit(f"kit_update_rc: {source}: a table without END DIST")
    if scaled == 0:
        sys.exit(f"kit_update_rc: {source}: no capacitance row found")
    target.write_text("\n".join(lines) + "\n")
    log(f"{scaled} capacitance rows scaled in {target}")


def scale_layer_rc(source, target):
    # Scale the estimate's capacitance per layer, and the averages by the lower layers' factor
    layers = set()
    wires = set()
    lines = ["# Wire estimates of the kit update, written by scripts/kit_update_rc.py"]
    for line in source.read_text().splitlines():
        layer_rc = LAYER_RC.match(line)
        wire_rc = WIRE_RC.match(line)
        if layer_rc and int(layer_rc.group(1)) in FACTORS:
            layer = int(layer_rc.group(1))
            capacitance = float(layer_rc.group(3)) * FACTORS[layer]
            lines.append(f"set_layer_rc -layer M{layer} -resistance {layer_rc.group(2)} -capacitance {capacitance:.6E}")
            layers.add(layer)
        elif wire_rc:
            capacitance = float(wire_rc.group(3)) * FACTORS[1]
            lines.append(f"set_wire_rc {wire_rc.group(1)} -resistance {wire_rc.group(2)} -capacitance {capacitance:.6E}")
            wires.add(wire_rc.group(1))
    missing = sorted(set(FACTORS) - layers)
    if missing or wires != {"-signal", "-clock"}:
        sys.exit(f"kit_update_rc: {source}: missing layers {missing} or wire averages {sorted(wires)}")
    target.write_text("\n".join(lines) + "\n")
    log(f"{len(layers)} layers and {len(wires)} wire averages written to {target}")


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", type=Path, default=platform / "rcx_patterns.rules")
    parser.add_argument("--layer-rc", type=Path, default=platform / "setRC.tcl")
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    # Write both views of the raised capacitance
    arguments.out.mkdir(parents=True, exist_ok=True)
    scale_rules(arguments.rules, arguments.out / "rcx_patterns.rules")
    scale_layer_rc(arguments.layer_rc, arguments.out / "setRC.tcl")


if __name__ == "__main__":
    main()
