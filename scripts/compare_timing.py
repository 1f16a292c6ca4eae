#!/usr/bin/env python3
# Comparison of two port timing tables

import argparse
import sys

NAME = "compare_timing"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def finish(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {NAME}: {text}", flush=True)
    sys.exit(0 if ok else 1)


# Read a table of port_timing.tcl as {(group, check): value}, with None where no path exists
def read_table(path):
    rows = {}
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("#") or not line.strip():
                    continue
                group, check, value = line.rstrip("\n").split("\t")
                rows[(group, check)] = None if value == "none" else float(value)
    except (OSError, ValueError) as error:
        finish(False, f"cannot read {path}: {error}")
    if not rows:
        finish(False, f"{path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("candidate", help="table of the view under test")
    parser.add_argument("reference", help="table to hold it to")
    parser.add_argument("--labels", nargs=2, default=("candidate", "reference"))
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    say(f"comparing {args.candidate} with {args.reference}")
    candidate = read_table(args.candidate)
    reference = read_table(args.reference)

    # Pair the rows
    problems = []
    for key in sorted(set(candidate) ^ set(reference)):
        problems.append(f"{' '.join(key)} is in one table only")
    width = max(len(label) for label in args.labels) + 2
    if args.title:
        print(args.title)
    print(f"{'group':<11}{'check':<7}{args.labels[0]:>{width}}{args.labels[1]:>{width}}{'difference':>12}")
    largest = 0.0
    for key in [key for key in reference if key in candidate]:
        ours, theirs = candidate[key], reference[key]
        if ours is None or theirs is None:
            shown = [("none" if value is None else f"{value:.3f}") for value in (ours, theirs)]
            print(f"{key[0]:<11}{key[1]:<7}{shown[0]:>{width}}{shown[1]:>{width}}{'':>12}")
            if (ours is None) != (theirs is None):
                problems.append(f"{' '.join(key)} has a path in one table only")
            continue
        difference = ours - theirs
        largest = max(largest, abs(difference))
        print(f"{key[0]:<11}{key[1]:<7}{ours:>{width}.3f}{theirs:>{width}.3f}{difference:>+12.3f}")
        if abs(difference) > args.tolerance:
            problems.append(f"{' '.join(key)} differs by {difference:+.3f} ps")

    # Judge
    if problems:
        finish(False, f"{len(problems)} beyond {args.tolerance} ps or unpaired: {'; '.join(problems)}")
    finish(True, f"{len(reference)} rows agree within {args.tolerance} ps, largest difference {largest:.3f} ps")


if __name__ == "__main__":
    main()
