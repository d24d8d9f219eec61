#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys

GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def liberty_outputs(paths):
    """Output pins of every cell in the Liberty files."""
    outputs = collections.defaultdict(set)
    cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
    pin_re = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w.\[\]]+)\"?\s*\)")
    direction_re = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = cell_re.match(line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = pin_re.match(line)
                if found:
                    pin = found.group(1)
                    continue
                found = direction_re.match(line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path, outputs):
    """Cell of each instance, the nets it drives and the nets it reads."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instance_re = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    connection_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    cells = {}
    drives = {}
    reads = {}
    for cell, name, body in instance_re.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        cells[name] = cell
        out_nets, in_nets = [], []
        for pin, net in connection_re.findall(body.strip()):
            nets = [n.strip().lstrip("\\") for n in net.strip("{}").split(",") if n.strip()]
            if pin in outputs.get(cell, ()):
                out_nets.extend(nets)
            else:
                in_nets.extend(nets)
        drives[name] = out_nets
        reads[name] = in_nets
    return cells, drives, reads


def unit_of(name, depth):
    """The unit of a named register: its instance path to the given depth of
    module instances, with the indices of generate blocks left out."""
    path = []
    for part in name.replace("/", ".").split(".")[:-1]:
        if sum(1 for taken in path if not taken.startswith("g_")) == depth:
            break
        path.append(re.sub(r"^(g_\w+)\[\d+\]$", r"\1[*]", part))
    while path and path[-1].startswith("g_"):
        path.pop()
    return ".".join(path)


def kind_of(name, cell, clock_cells):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "memory macro"
    if cell == "erc_slice":
        return "slice (hardened)"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap, fill, decap"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    if name.startswith("hold"):
        return "hold repair buffer"
    if name.startswith(("rebuffer", "split", "gate_")):
        return "setup repair buffer"
    if name.startswith(("input", "output")):
        return "port buffer"
    if name.startswith(("wire", "max_length", "max_cap", "slew", "fanout", "load_slew")):
        return "design repair buffer"
    if name in clock_cells:
        return "clock tree buffer"
    if name.startswith(("TIE", "tie")) or cell.startswith("TIE"):
        return "tie cell"
    return "logic (synthesis)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--label", default="")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--rows", type=int, default=0, help="units listed before the rest are summed")
    parser.add_argument("--source", default="", help="the run named in the generated file's first line")
    args = parser.parse_args()
    base = args.signoff_dir
    report_path = os.path.join(base, "report.json")
    tsv_path = os.path.join(base, "power", "instances.tsv")
    tcl_path = os.path.join(base, "power", "power.tcl")
    netlist_path = os.path.join(base, "layout", "final.v")
    for path in (report_path, tsv_path, tcl_path, netlist_path):
        if not os.path.exists(path):
            fail(f"missing {path}")

    figures = json.load(open(report_path)).get("figures", {})
    keys = ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"report.json lacks the figures {', '.join(missing)}")

    libs = re.findall(r'"([^"]+\.lib(?:\.gz)?)"', open(tcl_path).read())
    if not libs:
        fail("no Liberty files named in power.tcl")
    outputs = liberty_outputs(libs)
    cells, drives, reads = read_netlist(netlist_path, outputs)

    power = {}
    with open(tsv_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {tsv_path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{tsv_path}:{number}: cannot read '{line.strip()}'")
            power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])

    # loads of each net, and the clock network: every buffer, inverter and
    # gate reached from a clock gate or from a clock tree buffer
    loads = collections.defaultdict(list)
    driver = {}
    for name, nets in reads.items():
        for net in nets:
            loads[net].append(name)
    for name, nets in drives.items():
        for net in nets:
            driver[net] = name
    clock_cells = set()
    frontier = [n for n in cells if n.startswith(("clkbuf", "clkload", "clock_", "cts"))]
    while frontier:
        name = frontier.pop()
        if name in clock_cells:
            continue
        clock_cells.add(name)
        for net in drives.get(name, []):
            for load in loads[net]:
                cell = cells.get(load, "")
                if re.match(r"(BUF|INV|CKINV|HB)", cell) and load not in clock_cells:
                    frontier.append(load)

    # unit of each cell: a register or gate by its name, any other cell by
    # the registers that its outputs reach, then by those that feed it
    named = {}
    macros = {}
    for name, cell in cells.items():
        if cell.startswith(("fakeram", "fakeregfile")):
            macros[name] = (unit_of(name, args.depth) or "erc_top") + " (memories)"
        elif cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or (
                "." in name and not name.startswith(("hold", "rebuffer", "split", "clkbuf"))):
            named[name] = unit_of(name, args.depth) or "erc_top"
    unit = dict(named)
    unit.update(macros)

    def reach(name, step):
        seen = set()
        queue = [name]
        found = collections.Counter()
        while queue and len(seen) < 400:
            current = queue.pop(0)
            for net in step(current):
                for other in net:
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in named:
                        found[named[other]] += 1
                    else:
                        queue.append(other)
        return found

    forward = lambda n: [loads[net] for net in drives.get(n, [])]
    backward = lambda n: [[driver[net]] for net in reads.get(n, []) if net in driver]
    for name in cells:
        if name in unit:
            continue
        found = reach(name, forward) or reach(name, backward)
        unit[name] = found.most_common(1)[0][0] if found else "(ports and top level)"

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unmatched = 0
    for name, (cell, values) in power.items():
        kind = kind_of(name, cell, clock_cells)
        if kind == "tap, fill, decap":
            continue
        if name not in cells:
            unmatched += 1
        row_unit = unit.get(name, "(not in the netlist)")
        if kind in ("clock tree buffer", "clock gate") and not row_unit.startswith("u_"):
            row_unit = "(clock tree)"
        if kind in ("hold repair buffer", "setup repair buffer", "design repair buffer", "port buffer",
                    "clock tree buffer"):
            row_unit = f"({kind}s)"
        for table, key in ((by_unit, row_unit), (by_kind, kind)):
            table[key][0] += 1
            for i in range(4):
                table[key][i + 1] += values[i] * 1000.0

    label = f" ({args.label})" if args.label else ""
    if args.source:
        print(f".. generated by scripts/power_breakdown.py from {args.source}; do not edit")
        print()
    print(f"Sign-off's group figures{label}")
    print()
    print(".. list-table::\n   :header-rows: 1\n\n   * - Figure\n     - mW")
    for key in keys:
        print(f"   * - ``{key}``\n     - {figures[key]:.3f}")
    print()
    for title, table in (("unit", by_unit), ("kind of cell", by_kind)):
        total = sum(row[4] for row in table.values())
        print(f"Power by {title}{label}, from power/instances.tsv (total {total:.3f} mW)")
        print()
        print(".. list-table::\n   :header-rows: 1\n")
        print(f"   * - {title.capitalize()}\n     - Cells\n     - Internal mW\n     - Switching mW\n"
              "     - Leakage mW\n     - Total mW\n     - Share")
        rows = sorted(table.items(), key=lambda item: -item[1][4])
        if title == "unit" and args.rows and len(rows) > args.rows + 1:
            rest = [0, 0.0, 0.0, 0.0, 0.0]
            for _, row in rows[args.rows:]:
                rest = [a + b for a, b in zip(rest, row)]
            rows = rows[:args.rows] + [(f"{len(table) - args.rows} other units", rest)]
        for key, row in rows:
            share = 100.0 * row[4] / total if total else 0.0
            name = key if key.endswith("units") else f"``{key}``"
            print(f"   * - {name}\n     - {row[0]}\n     - {row[1]:.3f}\n     - {row[2]:.3f}\n"
                  f"     - {row[3]:.3f}\n     - {row[4]:.3f}\n     - {share:.1f}%")
        print()
    if unmatched:
        print(f"note: {unmatched} instances of power/instances.tsv are not in layout/final.v")


if __name__ == "__main__":
    main()
