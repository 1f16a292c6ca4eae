#!/usr/bin/env python3
# Abstract of one grade against another's

import argparse
import re
import sys


def fail(text):
    print(f"FAIL lef_compare: {text}")
    sys.exit(1)


class AbstractError(Exception):
    """An abstract that cannot be read."""


# Read the outline, pins and obstructions of one macro
# Each shape is kept as its layer and rectangle, so that the comparison is exact to the LEF's own digits.
def read_abstract(path, macro):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error}")
    abstract = {"size": None, "pins": {}, "obstructions": set()}
    inside = False
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if keyword == "END" and len(words) > 1 and words[1] == macro:
            break
        if keyword == "SIZE":
            abstract["size"] = (words[1], words[3])
        elif keyword == "PIN":
            pin = words[1]
            section = "pin"
            abstract["pins"][pin] = {"direction": None, "use": None, "shapes": set()}
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword == "DIRECTION" and section == "pin":
            abstract["pins"][pin]["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            abstract["pins"][pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if section is None:
                raise AbstractError(f"{path}:{number}: a shape outside a pin or the obstructions")
            shape = (layer, keyword, tuple(word for word in words[1:] if word != ";"))
            if section == "pin":
                abstract["pins"][pin]["shapes"].add(shape)
            else:
                abstract["obstructions"].add(shape)
    if abstract["size"] is None:
        raise AbstractError(f"{path} holds no macro {macro} with a SIZE")
    return abstract


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract of a grade with the released grade's.")
    parser.add_argument("reference", help="LEF of the released grade")
    parser.add_argument("candidate", help="LEF of the other grade")
    parser.add_argument("--macro", default="dpd")
    args = parser.parse_args()

    print(f"lef_compare: reading {args.reference} and {args.candidate}")
    try:
        reference = read_abstract(args.reference, args.macro)
        candidate = read_abstract(args.candidate, args.macro)
    except AbstractError as error:
        fail(str(error))

    # Compare outline, pins and obstructions
    differences = []
    if reference["size"] != candidate["size"]:
        differences.append(f"size {' x '.join(reference['size'])} against {' x '.join(candidate['size'])}")
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            differences.append(f"pin {name} is missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name} is new")
            continue
        old = reference["pins"][name]
        new = candidate["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append(f"pin {name} {key} {old[key]} against {new[key]}")
        if old["shapes"] != new["shapes"]:
            moved = sorted(" ".join(shape[2]) + " on " + shape[0] for shape in new["shapes"] - old["shapes"])
            differences.append(f"pin {name} shapes differ ({'; '.join(moved[:2]) or 'shapes removed'})")
    lost = reference["obstructions"] - candidate["obstructions"]
    gained = candidate["obstructions"] - reference["obstructions"]
    if lost or gained:
        differences.append(f"obstructions differ, {len(lost)} shapes removed and {len(gained)} added")

    pins = len(reference["pins"])
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    print(f"lef_compare: {pins} pins with {shapes} shapes, {len(reference['obstructions'])} obstruction shapes, "
          f"size {' x '.join(reference['size'])}")
    for difference in differences[:20]:
        print(f"lef_compare: {difference}")
    if differences:
        fail(f"{len(differences)} differences between the abstracts")
    print("PASS lef_compare: outline, pins and obstructions are the same")


if __name__ == "__main__":
    main()
