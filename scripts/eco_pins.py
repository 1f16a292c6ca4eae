#!/usr/bin/env python3
# Pins of an ECO patch to time

import argparse
import json


def layout_name(name):
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="List the pins that an ECO patch changed, for the timer.")
    parser.add_argument("patch", help="JSON written by eco_logic.py")
    parser.add_argument("kinds", nargs="+", choices=["registers", "gates", "scan", "new-registers", "new-nets"])
    options = parser.parse_args()
    with open(options.patch) as handle:
        patch = json.load(handle)
    # Changed register inputs and clock-gate enables, whether the patch drives them or changes them through a
    # gated net in their cones
    pins = []
    covered = patch.get("covered_points", [])
    if "registers" in options.kinds:
        pins += [f"{item['instance']}/{item['pin']}" for item in patch["changed"] if item["pin"] == "D"]
        pins += [f"{key[4:]}/D" for key in covered if key.startswith("reg:")]
    if "gates" in options.kinds:
        pins += [f"{item['instance']}/{item['pin']}" for item in patch["changed"] if "u_icg" in item["instance"]]
        pins += [f"{key[5:]}/ENA" for key in covered if key.startswith("gate:")]
    if "scan" in options.kinds:
        for flop in patch.get("flops", []):
            pins += [f"{flop['spare']}/SI", f"{flop['scan_after']}/SI"]
    # New registers by their RTL names, and the nets that their spare flops drive in the layout
    names = []
    for flop in patch.get("flops", []):
        if "new-registers" in options.kinds:
            names.append(flop["register"].split("$")[0])
        if "new-nets" in options.kinds:
            names.append(flop["output"])
    if names:
        print(" ".join(names))
        return
    print(" ".join(layout_name(pin) for pin in dict.fromkeys(pins)))


if __name__ == "__main__":
    main()
