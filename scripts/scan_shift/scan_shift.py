#!/usr/bin/env python3
# Scan shift simulation

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time


def fail(message):
    print(f"scan shift: {message}")
    print("scan shift: FAIL")
    sys.exit(1)


def read_chains(path):
    """Return {chain: [instance, ...]} in shift order from a chain listing."""
    chains = collections.defaultdict(dict)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split(None, 2)
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                fail(f"{path}:{number}: can't read '{line}'")
            chains[int(words[0])][int(words[1])] = words[2]
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [positions[p] for p in range(len(positions))]
    if not ordered:
        fail(f"{path}: no chains listed")
    return ordered


def read_ports(path, module):
    """Return [(direction, range, name)] of a module in a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\(", text)
    if not header:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    ports = re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;", body)
    if not ports:
        fail(f"no port declarations in {module} of {path}")
    return ports


def count_instances(path, top, module):
    """Count the instances of a module in the top module of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not header:
        fail(f"no module {top} in {path}")
    body = text[header.end():text.find("endmodule", header.end())]
    count = len(re.findall(r"^\s*" + re.escape(module) + r"\s+[\\A-Za-z_]", body, re.M))
    if count == 0:
        fail(f"no instance of {module} in {top}")
    return count


def verilog_name(listed):
    """Turn a database instance name into its escaped netlist name."""
    plain = listed.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def cut_chain(netlist, output, instance):
    """Copy the netlist with the scan input of one flop tied low."""
    with open(netlist) as handle:
        text = handle.read()
    name = verilog_name(instance)
    start = text.find(name + " (") if name.endswith(" ") else -1
    if start < 0:
        match = re.search(re.escape(name) + r"\s*\(", text)
        start = match.start() if match else -1
    if start < 0:
        fail(f"cut: no instance {instance} in {netlist}")
    end = text.find(";", start)
    block = text[start:end]
    cut, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", block)
    if count != 1:
        fail(f"cut: {instance} has {count} SI pins")
    with open(output, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print(f"scan shift: cut the chain at {instance}, whose scan input is now tied low")


def write_harness(path, module, ports, clocks, chains, longest, period):
    width = max(chains) + 1
    lines = [f"localparam int CHAINS = {width};",
             f"localparam int LONGEST = {longest};",
             f"localparam int PERIOD_NS = {period};",
             "logic shift_clock;",
             "logic scan_en;",
             "logic [CHAINS-1:0] scan_in;",
             "wire [CHAINS-1:0] scan_out;",
             "",
             f"{module} design_under_test ("]
    connections = []
    found = set()
    for direction, bits, name in ports:
        found.add(name)
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    for name in list(clocks) + ["scan_en", "scan_in", "scan_out"]:
        if name not in found:
            fail(f"{module} has no port {name}")
    lines.append("  " + ",\n  ".join(connections))
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then its blocks'")
    parser.add_argument("--models", action="append", default=[], help="a file of cell or memory models, or a list (.f)")
    parser.add_argument("--chains", required=True, help="the level's chain listing")
    parser.add_argument("--block-chains", action="append", default=[],
                        help="FILE:MODULE:FIRST, the chains of each instance of block MODULE, from chain FIRST on")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--period", type=int, default=10, help="shift period in ns")
    parser.add_argument("--cut", type=int, help="cut this chain in the middle of a netlist copy first")
    parser.add_argument("--simulator", required=True, help="the simulator's command, with its options")
    parser.add_argument("--files-option", required=True, help="the simulator's option for a file list")
    parser.add_argument("--top-option", required=True, help="the simulator's option for the top module")
    parser.add_argument("--include-option", required=True, help="the simulator's prefix for an include folder")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    for path in arguments.netlist + arguments.models + [arguments.chains, testbench]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Count each chain's flops
    expected = {chain: len(flops) for chain, flops in read_chains(arguments.chains).items()}
    level_chains = read_chains(arguments.chains)
    for entry in arguments.block_chains:
        try:
            path, module, first = entry.rsplit(":", 2)
            first = int(first)
        except ValueError:
            fail(f"can't read --block-chains {entry}")
        block = read_chains(path)
        count = count_instances(arguments.netlist[0], arguments.top, module)
        print(f"scan shift: {count} instances of {module}, {len(block)} chains each")
        for copy in range(count):
            for chain, flops in block.items():
                number = first + copy * len(block) + chain
                if number in expected:
                    fail(f"chain {number} is listed twice")
                expected[number] = len(flops)
    if sorted(expected) != list(range(len(expected))):
        fail(f"chains listed: {sorted(expected)}, not 0 to {len(expected) - 1}")
    print(f"scan shift: {len(expected)} chains listed, {sum(expected.values())} flops")

    # Cut one chain of a copy, to show that the check fails
    netlists = list(arguments.netlist)
    if arguments.cut is not None:
        flops = level_chains.get(arguments.cut)
        if not flops:
            fail(f"chain {arguments.cut} has no flops at this level")
        copy = os.path.join(arguments.work, "cut_netlist.v")
        cut_chain(netlists[0], copy, flops[len(flops) // 2])
        netlists[0] = copy

    # Write the harness and the file list
    ports = read_ports(netlists[0], arguments.top)
    write_harness(os.path.join(arguments.work, "scan_shift_harness.svh"), arguments.top, ports,
                  set(arguments.clock), expected, max(expected.values()), arguments.period)
    files = [arguments.include_option + os.path.abspath(arguments.work)]
    for path in arguments.models:
        if path.endswith(".f"):
            with open(path) as handle:
                files += [line.strip() for line in handle if line.strip()]
        else:
            files.append(os.path.abspath(path))
    files += [os.path.abspath(path) for path in netlists] + [testbench]
    file_list = os.path.abspath(os.path.join(arguments.work, "files.f"))
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Run the simulation
    command = shlex.split(arguments.simulator) + [arguments.files_option, file_list,
                                                  arguments.top_option, "scan_shift_tb"]
    log = os.path.abspath(os.path.join(arguments.work, "simulation.log"))
    print(f"scan shift: simulating, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=arguments.work).returncode
    print(f"scan shift: simulation ended with status {status} after {time.time() - start:.0f} s")

    # Read each chain's result
    measured = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+|none) mismatches (\d+)\s*$", line)
            if match:
                length = None if match.group(2) == "none" else int(match.group(2))
                measured[int(match.group(1))] = (length, int(match.group(3)))
            elif line.startswith("scan shift:"):
                print(line.rstrip())
    if status != 0:
        os.system(f"tail -20 {shlex.quote(log)}")
        fail(f"the simulation ended with status {status}")

    failed = 0
    print(f"{'chain':>6} {'listed':>7} {'shifted':>8} {'mismatches':>11}  result")
    for chain in sorted(expected):
        if chain not in measured:
            print(f"{chain:>6} {expected[chain]:>7} {'-':>8} {'-':>11}  FAIL (no result)")
            failed += 1
            continue
        length, mismatches = measured[chain]
        good = length == expected[chain] and mismatches == 0
        failed += 0 if good else 1
        shown = "none" if length is None else str(length)
        print(f"{chain:>6} {expected[chain]:>7} {shown:>8} {mismatches:>11}  {'pass' if good else 'FAIL'}")
    for chain in sorted(set(measured) - set(expected)):
        print(f"scan shift: chain {chain} is simulated but not listed")
        failed += 1

    if failed:
        print(f"scan shift: {failed} of {len(expected)} chains failed")
        print("scan shift: FAIL")
        sys.exit(1)
    print(f"scan shift: all {len(expected)} chains shift, each with the length listed")
    print("scan shift: PASS")


if __name__ == "__main__":
    main()
