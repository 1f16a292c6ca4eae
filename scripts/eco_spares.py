#!/usr/bin/env python3
# Spares that an ECO took, with the reach of their wires

import argparse
import csv
import re
import sys

from eco_logic import read_placement

NAME = "eco_spares"


def read_nets(path):
    # Read the pins of each net, and stop at the routing of the nets
    nets = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                current = start.group(1).replace("\\", "")
                nets[current] = []
                line = line[start.end():]
            if current is not None:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                    nets[current].append((instance.replace("\\", ""), pin))
                if "+" in line or line.rstrip().endswith(";"):
                    current = None
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the spares that an ECO took, with the distance to each pin "
                                                 "that they connect to.")
    parser.add_argument("def_file", help="routed DEF of the ECO")
    parser.add_argument("used", help="eco_spares.csv that the ECO's routing script wrote")
    parser.add_argument("--out", required=True, help="table to write")
    options = parser.parse_args()

    print(f"{NAME}: reading {options.def_file}", flush=True)
    places = read_placement(options.def_file)
    nets = read_nets(options.def_file)
    with open(options.used) as handle:
        used = list(csv.DictReader(handle))
    if not used:
        print(f"FAIL {NAME}: {options.used} lists no spare")
        sys.exit(1)
    pins_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of.setdefault(instance, []).append((pin, net))

    # Measure from each spare to every other cell on its nets
    rows = []
    farthest = 0.0
    for entry in used:
        spare = entry["spare"]
        if spare not in places:
            print(f"FAIL {NAME}: spare {spare} is not placed in {options.def_file}")
            sys.exit(1)
        x, y = places[spare]
        reach = []
        for pin, net in pins_of.get(spare, []):
            if net.startswith("spare_") and net.endswith(("_low", "_high")):
                continue
            others = [places[instance] for instance, other in nets[net] if instance != spare and instance in places]
            for ox, oy in others:
                reach.append((abs(ox - x) + abs(oy - y), pin, net))
        if not reach:
            print(f"FAIL {NAME}: spare {spare} connects to no placed cell")
            sys.exit(1)
        distance, pin, net = max(reach)
        farthest = max(farthest, distance)
        rows.append((entry["gate"], entry["master"], spare, f"{x:.3f}", f"{y:.3f}", f"{distance:.2f}", pin, net))

    with open(options.out, "w") as handle:
        handle.write("use\tmaster\tspare\tx_um\ty_um\tfarthest_um\tpin\tnet\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"PASS {NAME}: {len(rows)} spares taken, the farthest cell on their nets {farthest:.2f} um away "
          f"(cell origin to cell origin, Manhattan); table in {options.out}")


if __name__ == "__main__":
    main()
