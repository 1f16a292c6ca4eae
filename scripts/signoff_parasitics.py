#!/usr/bin/env python3
"""Sign-off parasitics of the routed layout"""

import argparse
import hashlib
import json
import os
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def key(path):
    # Sign-off names its inputs by their path from the project's root, where it runs, without resolving links.
    return os.path.relpath(os.path.abspath(path))


def mismatch(report, inputs, path):
    if not Path(path).is_file():
        return f"{path} is missing"
    recorded = inputs.get(key(path))
    if recorded is None:
        return f"{report} lists no input {key(path)}"
    if recorded != sha256(path):
        return f"{report} was made from another layout than {path}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--gds", help="the layout's GDS, held to the report wherever it lists a GDS")
    parser.add_argument("--require", action="store_true", help="fail where the parasitics do not match")
    parser.add_argument("corners", nargs="+", help="corner names, for example SS FF")
    args = parser.parse_args()

    # Match the layout by content
    # Sign-off records the checksum of every input, so its parasitics belong to this layout only when the DEF that
    # it read has the checksum of the DEF that is there now. A sign-off with a frozen start also lists the start's
    # DEF but not its GDS, so the GDS tells the layout that it judged from the one that it started from.
    report = Path(args.report)
    problem = None
    if not report.is_file():
        problem = f"{report} is missing"
    else:
        inputs = json.loads(report.read_text()).get("inputs", {})
        problem = mismatch(report, inputs, args.def_file)
        if problem is None and args.gds and any(name.endswith(".gds") for name in inputs):
            problem = mismatch(report, inputs, args.gds)

    # List each corner's file
    files = [report.parent / "parasitics" / f"{corner}.spef" for corner in args.corners]
    if problem is None:
        missing = [str(file) for file in files if not file.is_file()]
        if missing:
            problem = "missing " + ", ".join(missing)
    if problem is not None:
        print(f"signoff_parasitics: {problem}", file=sys.stderr)
        return 1 if args.require else 0
    print(" ".join(str(file) for file in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
