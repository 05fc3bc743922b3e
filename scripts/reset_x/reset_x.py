#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description="Run the top from an all-unknown start through its resets.")
    parser.add_argument("--name", required=True, help="name of the run and of its folder")
    parser.add_argument("--files", nargs="+", required=True, help="sources, netlists and models, or lists (.f)")
    parser.add_argument("--tie-reset", help="FILE:NET, a copy of FILE with the reset NET of one instance tied off")
    parser.add_argument("--simulator", required=True, help="the simulator's command, with its options")
    parser.add_argument("--files-option", required=True, help="the simulator's option for a file list")
    parser.add_argument("--top-option", required=True, help="the simulator's option for the top module")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    prefix = f"reset x, {arguments.name}:"

    def fail(message):
        print(f"{prefix} {message}")
        print(f"{prefix} FAIL")
        sys.exit(1)

    work = os.path.abspath(os.path.join(arguments.work, arguments.name))
    os.makedirs(work, exist_ok=True)
    testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")

    # Expand the file lists
    files = []
    for path in arguments.files:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        if path.endswith(".f"):
            with open(path) as handle:
                files += [line.strip() for line in handle if line.strip()]
        else:
            files.append(os.path.abspath(path))
    files.append(testbench)

    # Tie one instance's reset off in a copy of its file
    if arguments.tie_reset:
        path, net = arguments.tie_reset.rsplit(":", 1)
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b1)", text)
        if count != 1:
            fail(f"{net} is connected {count} times in {path}, not once")
        copy = os.path.join(work, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        if os.path.abspath(path) not in files:
            fail(f"{path} is not among the files")
        files[files.index(os.path.abspath(path))] = copy
        print(f"{prefix} {net} tied off in a copy of {path}")

    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Simulate
    command = shlex.split(arguments.simulator) + [arguments.files_option, file_list, arguments.top_option, "reset_x_tb"]
    log = os.path.join(work, "simulation.log")
    print(f"{prefix} simulating {len(files)} files, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work).returncode
    print(f"{prefix} simulation ended with status {status} after {time.time() - start:.0f} s")

    # Read the testbench's verdict
    verdicts = []
    outputs = 0
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            if line.startswith("reset x:") or line.startswith("RESET_X "):
                print(f"  {line}")
            if re.fullmatch(r"RESET_X (PASS|FAIL)", line):
                verdicts.append(line.split()[1])
            elif re.fullmatch(r"RESET_X \w+ unknown in \d+ of \d+ \w+ cycles", line):
                outputs += 1
    if status != 0:
        os.system(f"grep -v '^RESET_X\\|^reset x:' {shlex.quote(log)} | tail -20")
        fail(f"the simulation ended with status {status}")
    if verdicts != ["PASS"]:
        fail(f"the testbench's verdict is {verdicts or 'missing'}")
    if outputs != 9:
        fail(f"{outputs} control outputs reported, not 9")
    print(f"{prefix} PASS")


if __name__ == "__main__":
    main()
