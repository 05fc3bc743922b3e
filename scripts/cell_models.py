#!/usr/bin/env python3
# Kit cell models by Vt

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the kit's cell models once for each Vt that a netlist uses.")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--vt", action="append", required=True, help="cell name suffix, such as L or SL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"cell models: no RVT models in {arguments.kit}")
    os.makedirs(arguments.out, exist_ok=True)

    # Rename the cells, and keep the shared primitives in the first file only
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    written = []
    primitives_kept = False
    for vt in arguments.vt:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            if primitives_kept:
                text = primitive.sub("", text)
            elif primitive.search(text):
                primitives_kept = True
            name = os.path.basename(source).replace("_RVT_", f"_{vt}_")
            path = os.path.abspath(os.path.join(arguments.out, name))
            with open(path, "w") as handle:
                handle.write(text)
            written.append(path)

    with open(os.path.join(arguments.out, "cells.f"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    print(f"cell models: {len(written)} files for Vt {' '.join(arguments.vt)} in {arguments.out}")


if __name__ == "__main__":
    main()
