#!/usr/bin/env python3
"""Outline of the block from its synthesized netlist, by the plan's rule.

The die is 7k sites by k rows (1.4 to 1), the core (7k - 38) sites by (k - 8) rows, and k is the smallest whose
core holds the cells by their LEF outlines, each flop counted as the scan flop that replaces it, and the macros by
their outlines, at the starting utilization.
"""

import argparse
import re
import sys
from pathlib import Path

SITE_UM = 0.054
ROW_UM = 0.27
MARGIN_SITES = 19
MARGIN_ROWS = 4
SCAN_GROWTH_UM2 = (1.35 - 1.08) * 0.27


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def netlist_masters(path):
    """Count the instances of each master in a flat netlist."""
    counts = {}
    text = Path(path).read_text()
    body = text.split("endmodule")[0]
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    counts = netlist_masters(args.netlist)
    if not counts:
        sys.exit("outline: no instances in " + args.netlist)
    missing = sorted(master for master in counts if master not in sizes)
    if missing:
        sys.exit("outline: no LEF outline for " + ", ".join(missing))
    cell_area = flops = 0
    macro_area = macro_count = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if master in args.macros:
            macro_area += count * width * height
            macro_count += count
        else:
            cell_area += count * width * height
            if master.startswith("DFF"):
                flops += count
    cells_swapped = cell_area + flops * SCAN_GROWTH_UM2
    need = (cells_swapped + macro_area) / args.utilization
    for macro in args.macros:
        width, height = sizes[macro]
        print(f"macro {macro}: {width:.3f} x {height:.3f} um = {width * height:.1f} um^2, {counts.get(macro, 0)} placed")
    print(f"cells by their outlines   {cell_area:,.1f} um^2 in {sum(counts.values()) - macro_count:,} cells, {flops:,} flops")
    print(f"cells after the swap      {cell_area:,.1f} + {flops:,} x {SCAN_GROWTH_UM2:.4f} = {cells_swapped:,.1f} um^2")
    print(f"cells and macros          {cells_swapped:,.1f} + {macro_area:,.1f} = {cells_swapped + macro_area:,.1f} um^2")
    print(f"core at {args.utilization:.0%}               {cells_swapped + macro_area:,.1f} / {args.utilization} = {need:,.1f} um^2 at least")
    k = 10
    while True:
        core_w = (7 * k - 2 * MARGIN_SITES) * SITE_UM
        core_h = (k - 2 * MARGIN_ROWS) * ROW_UM
        if core_w * core_h >= need:
            break
        k += 1
    for rows in (k - 1, k):
        die_w, die_h = 7 * rows * SITE_UM, rows * ROW_UM
        core_w = (7 * rows - 2 * MARGIN_SITES) * SITE_UM
        core_h = (rows - 2 * MARGIN_ROWS) * ROW_UM
        verdict = "too small" if rows < k else "smallest"
        print(f"k = {rows}: die {7 * rows:,} sites x {rows} rows = {die_w:.3f} x {die_h:.3f} um = {die_w * die_h:,.1f} um^2,"
              f" ratio {die_w / die_h:.3f}; core {7 * rows - 2 * MARGIN_SITES:,} x {rows - 2 * MARGIN_ROWS}"
              f" = {core_w:.3f} x {core_h:.3f} um = {core_w * core_h:,.1f} um^2 ({verdict})")
    core_w = (7 * k - 2 * MARGIN_SITES) * SITE_UM
    core_h = (k - 2 * MARGIN_ROWS) * ROW_UM
    print(f"sizing utilization {(cells_swapped + macro_area) / (core_w * core_h):.2%}")
    x0, y0 = MARGIN_SITES * SITE_UM, MARGIN_ROWS * ROW_UM
    print(f"DIE_AREA = 0 0 {7 * k * SITE_UM:.3f} {k * ROW_UM:.3f}")
    print(f"CORE_AREA = {x0:.3f} {y0:.3f} {x0 + core_w:.3f} {y0 + core_h:.3f}")


if __name__ == "__main__":
    main()
