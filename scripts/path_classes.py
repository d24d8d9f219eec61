#!/usr/bin/env python3
"""Path classes of the endpoints that scripts/path_classes.tcl lists, as a table."""

import argparse
import re
import sys

# class, pattern on "start -> end"; ports first, since their budgets bind
CLASSES = [
    ("copy outputs against 500 ps", r"-> copy\d_(data|valid)"),
    ("copy credit inputs against 500 ps", r"^copy\d_credit"),
    ("west inputs against 364 ps", r"^desc_"),
    ("west outputs against 364 ps", r"-> (desc_ready|free)"),
    ("transmit-done inputs against 455 ps", r"^txd\d_"),
    ("transmit-done ready against 455 ps", r"-> txd\d_ready"),
    ("scan ports against 364 ps", r"(^scan_|-> scan_out)"),
    ("memory clock-gate enables", r"-> \S*(u_read_gate|u_write_gate|u_clock_gate)\.u_icg/ENA"),
    ("transmit-done skid and credit registers", r"u_txd_port\."),
    ("underflow counters", r"(underflow|-> u_ring_top\S*underflow)"),
    ("read-modify-write and free queue behind the register files", r"u_bank\d[./](g_sram\[\d\]\.u_rmw|u_free_queue)"),
    ("cache match, merge and allocation", r"u_bank\d[./]u_cache"),
    ("bank flow control", r"u_bank\d[./]u_flow"),
    ("count merge and increment copies", r"u_count_merge|u_bank\d[./]g_lane_key"),
    ("bus stations", r"station|g_broadcast|g_copy\[\d\]"),
    ("copy port registers", r"copy_port_|g_copy_port"),
    ("slice pins", r"u_slice\d/"),
    ("ingress", r"u_ingress\."),
    ("free port", r"u_free_port\."),
    ("ring", r"u_ring_top|u_ring_node"),
    ("slice head lookup and SRAM reads", r"u_head_lookup|u_walker|u_table_access|g_head|g_node"),
    ("slice walk queue and copy port", r"u_walk_queue|u_copy_port"),
    ("slice ingress", r"u_ingress"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="+", help="label=file, from scripts/path_classes.tcl")
    args = parser.parse_args()

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Stage")
    print("     - Class")
    print("     - Failing")
    print("     - Listed")
    print("     - Worst (ps)")
    print("     - TNS (ps)")
    print("     - Worst path")
    print("     - Depth")
    print("     - Cell, wire, memory, skew (ps)")
    for item in args.tsv:
        label, _, path = item.partition("=")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit("FAIL path_classes: %s" % error)
        if not lines or lines[0].split("\t")[0] != "slack":
            sys.exit("FAIL path_classes: %s has no header" % path)
        classes = {}
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 8:
                sys.exit("FAIL path_classes: %s:%d unparsed" % (path, number))
            slack, start, end = float(fields[0]), fields[1], fields[2]
            key = "%s -> %s" % (start, end)
            name = next((name for name, pattern in CLASSES if re.search(pattern, key)), "other")
            entry = classes.setdefault(name, {"count": 0, "failing": 0, "tns": 0.0, "worst": None})
            entry["count"] += 1
            entry["failing"] += slack < 0
            entry["tns"] += min(slack, 0.0)
            if entry["worst"] is None or slack < float(entry["worst"][0]):
                entry["worst"] = fields
        if not classes:
            print("   * - %s" % label)
            print("     - none")
            for _ in range(7):
                print("     -")
        for name, entry in sorted(classes.items(), key=lambda item: float(item[1]["worst"][0])):
            slack, start, end, depth, cell, wire, memory, skew = entry["worst"]
            print("   * - %s" % label)
            print("     - %s" % name)
            print("     - %d" % entry["failing"])
            print("     - %d" % entry["count"])
            print("     - %s" % slack)
            print("     - %.1f" % entry["tns"])
            print("     - ``%s`` to ``%s``" % (start, end))
            print("     - %s" % depth)
            print("     - %s, %s, %s, %s" % (cell, wire, memory, skew))


if __name__ == "__main__":
    main()
