#!/usr/bin/env python3
"""Cells that the layout added to a level, by kind and by stage.

Reads the DEF that each stage of the layout left and sorts every component
by the name that the repair, clock tree and scan steps give their cells, so
that the growth from the synthesized netlist can be traced to its step.
Prints an RST table, and fails when a stage's DEF is missing or a component
can't be sorted.
"""

import argparse
import re
import sys

# instance name prefixes of the cells that each step adds
KINDS = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|gate_clone|remap)\d+")),
    ("design repair", re.compile(r"^(max_cap|max_length|load_slew|max_fanout|wire|load)\d+")),
    ("hold repair", re.compile(r"^hold\d+")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_)")),
]
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
MACRO = re.compile(r"^(erc_slice|fakeregfile|fakeram)")


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL layout_cells: can't read {path}: {error}")
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL layout_cells: no COMPONENTS section in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body.group(1), re.M):
        yield match.group(1).replace("\\", ""), match.group(2)


def sort_stage(path):
    counts = {"synthesized logic": 0, "scan flops": 0, "SLVT": 0, "cells": 0}
    for kind, _ in KINDS:
        counts[kind] = 0
    for name, master in components(path):
        if FILL.match(master) or MACRO.match(master):
            continue
        counts["cells"] += 1
        if master.endswith("_SL"):
            counts["SLVT"] += 1
        if master.startswith("SDF"):
            counts["scan flops"] += 1
        leaf = name.split("/")[-1]
        for kind, pattern in KINDS:
            if pattern.match(leaf):
                counts[kind] += 1
                break
        else:
            counts["synthesized logic"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage and the DEF it left, in flow order")
    parser.add_argument("--title", default="Cells by kind and stage")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL layout_cells: --stage {item} names no DEF")
        stages.append((name, sort_stage(path)))

    rows = ["synthesized logic", "scan flops"] + [kind for kind, _ in KINDS] + ["cells", "SLVT"]
    widths = " ".join(["30"] + ["12"] * len(stages))
    print(args.title)
    print("=" * len(args.title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print(f"   :widths: {widths}")
    print()
    print("   * - Kind")
    for name, _ in stages:
        print(f"     - {name}")
    for row in rows:
        print(f"   * - {row}")
        for _, counts in stages:
            value = counts[row]
            if row == "SLVT":
                print(f"     - {value:,} ({100.0 * value / max(counts['cells'], 1):.1f}%)")
            else:
                print(f"     - {value:,}")
    print()
    print("Scan flops are counted among the synthesized logic as well. Taps, fill,")
    print("decaps and macros are left out.")


if __name__ == "__main__":
    main()
