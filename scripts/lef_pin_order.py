#!/usr/bin/env python3
# Pin sides and order of one abstract against another's

import argparse
import sys

from lef_compare import AbstractError, read_abstract


def fail(text):
    print(f"FAIL lef_pin_order: {text}")
    sys.exit(1)


# Read the outline and each signal pin's rectangles of one macro
def read_pins(path, macro):
    try:
        abstract = read_abstract(path, macro)
    except AbstractError as error:
        fail(str(error))
    size = tuple(float(value) for value in abstract["size"])
    pins = {}
    for name, pin in abstract["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pins[name] = [(layer, *map(float, values)) for layer, kind, values in pin["shapes"] if kind == "RECT"]
    if not pins:
        fail(f"{path} has no signal pins in macro {macro}")
    return size, pins


# Find the edge that each pin touches and its place along that edge
def edges(size, pins, path):
    width, height = size
    placed = {}
    for name, shapes in pins.items():
        if not shapes:
            fail(f"pin {name} of {path} has no shape")
        sides = set()
        for _, x0, y0, x1, y1 in shapes:
            if abs(x0) < 1e-6:
                sides.add(("west", (y0 + y1) / 2))
            if abs(x1 - width) < 1e-6:
                sides.add(("east", (y0 + y1) / 2))
            if abs(y0) < 1e-6:
                sides.add(("south", (x0 + x1) / 2))
            if abs(y1 - height) < 1e-6:
                sides.add(("north", (x0 + x1) / 2))
        if len({side for side, _ in sides}) != 1:
            fail(f"pin {name} of {path} touches {len(sides)} edges, not one")
        placed[name] = sides.pop()
    return placed


# Compare the pins by edge and by order along each edge
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract whose pin sides and order must be kept")
    parser.add_argument("candidate")
    parser.add_argument("--macro", default="dpd")
    args = parser.parse_args()

    reference_size, reference_pins = read_pins(args.reference, args.macro)
    candidate_size, candidate_pins = read_pins(args.candidate, args.macro)
    print(f"lef_pin_order: {args.reference}: {reference_size[0]:.3f} x {reference_size[1]:.3f} um, {len(reference_pins)} pins")
    print(f"lef_pin_order: {args.candidate}: {candidate_size[0]:.3f} x {candidate_size[1]:.3f} um, {len(candidate_pins)} pins")
    if set(reference_pins) != set(candidate_pins):
        missing = sorted(set(reference_pins) - set(candidate_pins))
        extra = sorted(set(candidate_pins) - set(reference_pins))
        fail(f"pins differ: missing {missing[:5]}, added {extra[:5]}")
    reference = edges(reference_size, reference_pins, args.reference)
    candidate = edges(candidate_size, candidate_pins, args.candidate)
    moved = [name for name in sorted(reference) if reference[name][0] != candidate[name][0]]
    if moved:
        fail(f"{len(moved)} pins on another edge: " + ", ".join(
            f"{name} {reference[name][0]} to {candidate[name][0]}" for name in moved[:5]))
    faults = 0
    for edge in ("west", "east", "south", "north"):
        names = [name for name in reference if reference[name][0] == edge]
        reference_order = sorted(names, key=lambda name: reference[name][1])
        candidate_order = sorted(names, key=lambda name: candidate[name][1])
        if reference_order != candidate_order:
            first = next(index for index, (a, b) in enumerate(zip(reference_order, candidate_order)) if a != b)
            print(f"lef_pin_order: {edge} edge out of order from place {first}: {reference_order[first]} in the "
                  f"reference, {candidate_order[first]} here")
            faults += 1
        else:
            print(f"lef_pin_order: {edge} edge, {len(names)} pins in the same order")
    if faults:
        fail(f"{faults} edges out of order")
    print(f"PASS lef_pin_order: {len(reference)} pins on the same edges and in the same order")


if __name__ == "__main__":
    main()
