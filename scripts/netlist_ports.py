#!/usr/bin/env python3
# Netlist port edits

import argparse
import re
import sys


def fail(message):
    print(f"netlist ports: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with outputs turned into wires or inverted.")
    parser.add_argument("--module", required=True)
    parser.add_argument("--remove", action="append", default=[], help="an output to turn into a wire")
    parser.add_argument("--invert", action="append", default=[], help="a one-bit output to invert")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find the module's header and body
    header = re.compile(r"(\bmodule\s+\\?" + re.escape(arguments.module) + r"\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        fail(f"no module {arguments.module} in {arguments.netlist}")
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {arguments.module} has no end")
    body = text[match.end():end]
    ports = [word.strip() for word in match.group(2).split(",")]

    # Take each removed port off the header and declare it as a wire
    for port in arguments.remove:
        if port not in ports:
            fail(f"{arguments.module} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body, count=1)
        if count != 1:
            fail(f"no output declaration of {port}")
        print(f"netlist ports: {arguments.module}.{port} is now a wire")

    # Drive each inverted port through an inverter from its old net
    for port in arguments.invert:
        if port not in ports:
            fail(f"{arguments.module} has no port {port}")
        inner = port + "_before_inversion"
        declaration = re.compile(r"\boutput\s+(?:wire\s+)?" + re.escape(port) + r"\s*;")
        if not declaration.search(body):
            fail(f"no one-bit output declaration of {port}")
        uses = re.compile(r"(?<![\w$\\])" + re.escape(port) + r"(?![\w$])")
        body, count = uses.subn(inner, body)
        body = re.sub(r"\boutput\s+(?:wire\s+)?" + re.escape(inner) + r"\s*;",
                      f"output {port};\n  wire {inner};\n  assign {port} = ~{inner};", body, count=1)
        print(f"netlist ports: {arguments.module}.{port} is inverted ({count - 1} connections moved)")

    joined = ",\n    ".join(ports)
    text = text[:match.start()] + match.group(1) + joined + match.group(3) + body + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
