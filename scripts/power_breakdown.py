#!/usr/bin/env python3
"""Power and cell area of a layout by class, unit and threshold flavour, from sign-off's power table."""

import argparse
import collections
import glob
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(text):
    print(f"FAIL power_breakdown: {text}")
    sys.exit(1)


def cell_areas(platform):
    areas = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    if not files:
        fail(f"no cell LEF under {platform}/lef")
    for path in files:
        master = None
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and master:
                areas[master] = float(match.group(1)) * float(match.group(2))
    return areas


def cell_class(name, master):
    """Sort an instance by what put it there."""
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if master.startswith(("DECAP", "FILLER", "TAPCELL")):
        return "taps and fillers"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("clkbuf_", "clkload", "clknet")) or master.startswith("ICG"):
        return "clock tree"
    if master.startswith(("SDF", "DFF")):
        return "registers"
    if re.match(r"hold\d+$", name) or master.startswith("HB"):
        return "hold buffers"
    if name.startswith(("input", "output", "scan_in_buffer", "scan_out_buffer", "scan_en_buffer")):
        return "port and scan_en buffers"
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith(("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew")):
        return "repair buffers"
    return "logic"


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("gen_lane"):
        return "lanes (6)"
    if head.startswith("u_"):
        return head
    return "top level and inserted"


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return FLAVOURS[match.group(1)] if match else "macro"


def table(title, rows, total_mw):
    print(f"\n{title}")
    print(f"{'':32s} {'cells':>7s} {'mW':>8s} {'share':>6s} {'um2':>8s}")
    for key, (count, power, area) in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f"{key:32s} {count:7d} {power * 1e3:8.3f} {100 * power * 1e3 / total_mw:5.1f}% {area:8.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sign-off's power/instances.tsv")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7"))
    args = parser.parse_args()

    if not Path(args.table).is_file():
        fail(f"{args.table} is missing")
    areas = cell_areas(args.platform)
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    leakage = collections.defaultdict(lambda: [0, 0.0, 0.0])
    parts = collections.Counter()
    total = 0.0
    cell_area = 0.0
    rows = 0
    with open(args.table) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.table} has an unknown header {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unreadable line in {args.table}: {line.strip()}")
            name, master = fields[0], fields[1]
            internal, switching, leaking, power = (float(value) for value in fields[2:])
            rows += 1
            kind = cell_class(name, master)
            area = 0.0 if kind in ("macros", "taps and fillers") else areas.get(master)
            if area is None:
                fail(f"{master} of {name} has no size in the cell LEFs")
            for group, key in ((classes, kind), (units, unit_of(name)), (leakage, flavour_of(master))):
                group[key][0] += 1
                group[key][1] += power if group is not leakage else leaking
                group[key][2] += area
            parts["internal"] += internal
            parts["switching"] += switching
            parts["leakage"] += leaking
            total += power
            cell_area += area
    if rows == 0:
        fail(f"{args.table} holds no instances")

    total_mw = total * 1e3
    print(f"power_breakdown: {rows} instances, {total_mw:.2f} mW (internal {parts['internal'] * 1e3:.2f}, "
          f"switching {parts['switching'] * 1e3:.2f}, leakage {parts['leakage'] * 1e3:.3f}), "
          f"cell area {cell_area:.1f} um2 without macros, taps and fillers")
    table("By class", classes, total_mw)
    table("By unit", units, total_mw)
    print("\nLeakage by threshold flavour")
    for key, (count, power, area) in sorted(leakage.items(), key=lambda item: -item[1][1]):
        print(f"{key:32s} {count:7d} {power * 1e3:8.3f} mW")
    print(f"PASS power_breakdown: {total_mw:.2f} mW, {cell_area:.1f} um2")


if __name__ == "__main__":
    main()
