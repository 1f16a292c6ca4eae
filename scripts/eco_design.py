#!/usr/bin/env python3
# Design description of a patched copy of the RTL

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the design description of a patched copy of the RTL.")
    parser.add_argument("design", help="the release's design.json")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("--cases", required=True, help="folder of the bench cases")
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)

    # Point the sources and the bench at the patched copy
    files = []
    for path in design["files"]:
        patched = os.path.join(options.rtl, os.path.relpath(path, "rtl"))
        if not os.path.isfile(patched):
            sys.exit(f"eco_design: {patched} is missing")
        files.append(patched)
    design["files"] = files
    design["bench"]["data"] = [options.cases]
    design["bench"]["plusargs"] = [" ".join([word for word in run.split() if not word.startswith("+cases=")] +
                                            [f"+cases={options.cases}"]) for run in design["bench"]["plusargs"]]
    for run in design["bench"]["plusargs"]:
        test = run.split()[0].removeprefix("+test=")
        for suffix in (".stim", ".exp"):
            if not os.path.isfile(os.path.join(options.cases, test + suffix)):
                sys.exit(f"eco_design: case {test}{suffix} is missing from {options.cases}")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print(f"eco_design: {len(files)} patched sources, {len(design['bench']['plusargs'])} bench runs", file=sys.stderr)


if __name__ == "__main__":
    main()
