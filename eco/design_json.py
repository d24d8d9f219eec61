#!/usr/bin/env python3
"""Write a design JSON whose sources come from the patched copies of rtl/ and tb/."""

import argparse
import json
import sys


def moved(path, roots):
    for root, copy in roots.items():
        if path.startswith(root + "/"):
            return copy + path[len(root):]
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the released design JSON")
    parser.add_argument("--rtl", help="patched copy of rtl/")
    parser.add_argument("--tb", help="patched copy of tb/")
    args = parser.parse_args()

    roots = {}
    if args.rtl:
        roots["rtl"] = args.rtl.rstrip("/")
    if args.tb:
        roots["tb"] = args.tb.rstrip("/")

    with open(args.design) as source:
        design = json.load(source)

    design["files"] = [moved(path, roots) for path in design["files"]]
    design["inc"] = [moved(path, roots) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, roots) for path in bench["files"]]
    bench["inc"] = [moved(path, roots) for path in bench["inc"]]
    if design.get("model"):
        design["model"] = moved(design["model"], roots)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
