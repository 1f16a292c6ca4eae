#!/usr/bin/env python3
"""Sign-off parasitics of the routed layout"""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--key", help="the DEF's path as sign-off's report names it, if another")
    parser.add_argument("--require", action="store_true", help="fail where the parasitics do not match")
    parser.add_argument("corners", nargs="+", help="corner names, for example SS FF")
    args = parser.parse_args()

    # Match the layout by content
    # Sign-off records the checksum of every input, so its parasitics belong to this layout only when the DEF that
    # it read has the checksum of the DEF that is there now.
    report = Path(args.report)
    key = args.key or args.def_file
    problem = None
    if not report.is_file():
        problem = f"{report} is missing"
    elif not Path(args.def_file).is_file():
        problem = f"{args.def_file} is missing"
    else:
        recorded = json.loads(report.read_text()).get("inputs", {}).get(key)
        if recorded is None:
            problem = f"{report} lists no input {key}"
        elif recorded != sha256(args.def_file):
            problem = f"{report} was made from another layout than {args.def_file}"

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
