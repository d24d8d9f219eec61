import argparse
import glob
import json
import os
import re
import sys

import odb

from check_floorplan import Report, check_outline, check_slices, check_utilization, flow_settings

SLVT_MAX_PCT = 25.0
# The planned size, corrected from the measured counts by kind at the
# cache's floor (doc/plan.rst, Size); the first estimate was 103,000.
CELLS_TARGET = 86927
CELLS_TOLERANCE_PCT = 5.0
MACROS = 32
DESC_TO_COPY_MAX = 11
TXD_TO_FREE_MAX = 10
IR_DROP_MAX_PCT = 3.0


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--bench-log", action="append", default=[])
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    return parser.parse_args(sys.argv[1:])


def load(def_file, config):
    settings = flow_settings(config, ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]) if os.path.isfile(config) else {}
    lefs = [settings.get("TECH_LEF", "")] + settings.get("SC_LEF", "").split() + settings.get("ADDITIONAL_LEFS", "").split()
    missing = [f for f in lefs + [def_file] if not os.path.isfile(f)]
    if missing:
        return None, "can't read %s" % ", ".join(f or "(a LEF of %s)" % config for f in missing)
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_file)
    return db.getChip().getBlock(), None


def is_physical(master):
    name = master.getName()
    return master.isFiller() or master.getType() == "CORE_WELLTAP" or name.startswith(("DECAP", "FILLER", "TAPCELL"))


def count_cells(block):
    cells = 0
    slvt = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master.getName() != "erc_slice"
        elif not is_physical(master):
            cells += 1
            slvt += master.getName().endswith("_SL")
    return cells, slvt, macros


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 100.0


def check_cells(report, counts):
    for level in ("erc_slice", "erc_top"):
        cells, slvt, _ = counts[level]
        value = share(slvt, cells)
        report.item("slvt_share", cells > 0 and value <= SLVT_MAX_PCT,
                    "%.1f%% (%d SLVT of %d cells; at most %.0f%%)" % (value, slvt, cells, SLVT_MAX_PCT), level)
    cells = 4 * counts["erc_slice"][0] + counts["erc_top"][0]
    slvt = 4 * counts["erc_slice"][1] + counts["erc_top"][1]
    value = share(slvt, cells)
    report.item("slvt_share", value <= SLVT_MAX_PCT,
                "%.1f%% (%d SLVT of %d cells, four slices and the top; at most %.0f%%)" % (value, slvt, cells, SLVT_MAX_PCT), "all")
    low = CELLS_TARGET * (1 - CELLS_TOLERANCE_PCT / 100)
    high = CELLS_TARGET * (1 + CELLS_TOLERANCE_PCT / 100)
    report.item("placed_cells", low <= cells <= high,
                "%d (four slices of %d and the top's %d; %d +/- %.0f%%)"
                % (cells, counts["erc_slice"][0], counts["erc_top"][0], CELLS_TARGET, CELLS_TOLERANCE_PCT), "all")
    macros = 4 * counts["erc_slice"][2] + counts["erc_top"][2]
    report.item("macros", macros == MACROS, "%d (four slices of %d and the top's %d; %d wanted)"
                % (macros, counts["erc_slice"][2], counts["erc_top"][2], MACROS), "all")


def check_latency(report, patterns):
    logs = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    figures = {}
    failed = 0
    for path in logs:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        # a figure counts only from a run that passed
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            failed += 1
            continue
        for line in lines:
            match = re.match(r"\s*FIGURE\s+(\w+)\s+([-+0-9.eE]+)\s*$", line)
            if match:
                figures.setdefault(match.group(1), []).append((float(match.group(2)), os.path.basename(path)))
    for name, bound in (("desc_to_copy_cycles", DESC_TO_COPY_MAX), ("txd_to_free_cycles", TXD_TO_FREE_MAX)):
        values = figures.get(name)
        if not values:
            report.item(name, False, "no FIGURE %s line in %d passing bench runs (%d failed)"
                        % (name, len(logs) - failed, failed), "erc_top")
            continue
        worst, source = max(values)
        report.item(name, worst <= bound, "worst %g cycles over %d figures of passing runs (%s; at most %d)"
                    % (worst, len(values), source, bound), "erc_top")


# Each rail's drop is read from the ir check of each level's sign-off report.
# The levels' drops add, so their sum per rail is held to the specification's
# limit, while sign-off holds each level to its own share.
def read_ir(path):
    if not os.path.isfile(path):
        return None, "no report %s" % path
    with open(path) as handle:
        report = json.load(handle)
    section = report.get("checks", {}).get("ir")
    if not isinstance(section, dict) or not section.get("items"):
        return None, "no ir check in %s" % path
    drops = {}
    for item in section["items"]:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops:
        return None, "no rail's drop in the ir check of %s" % path
    return drops, None


def check_ir(report, paths):
    drops = {}
    for level, path in paths.items():
        values, error = read_ir(path)
        if error:
            # named apart from the drop, so that no pending row covers it
            report.item("ir_report", False, error, level)
            continue
        drops[level] = values
    if len(drops) != len(paths):
        return
    rails = sorted(set().union(*(values.keys() for values in drops.values())))
    for rail in rails:
        missing = [level for level in paths if rail not in drops[level]]
        if missing:
            report.item("ir_report_%s" % rail, False, "no drop of %s in the report of %s" % (rail, ", ".join(missing)), "all")
            continue
        total = sum(drops[level][rail] for level in paths)
        parts = ", ".join("%s %.2f%%" % (level, drops[level][rail]) for level in paths)
        report.item("ir_drop_%s" % rail, total <= IR_DROP_MAX_PCT,
                    "%.2f%% through both levels (%s; at most %.0f%%)" % (total, parts, IR_DROP_MAX_PCT), "all")


def main():
    args = parse_args()
    report = Report("check_targets", "erc_slice", args.pending)
    slice_block, error = load(args.slice_def, args.slice_config)
    if error:
        report.item("design", False, error, "erc_slice")
    top_block, error = load(args.top_def, args.top_config)
    if error:
        report.item("design", False, error, "erc_top")

    if slice_block and top_block:
        check_cells(report, {"erc_slice": count_cells(slice_block), "erc_top": count_cells(top_block)})
    if slice_block:
        check_utilization(report, slice_block)
    if top_block:
        report.level = "erc_top"
        check_slices(report, top_block)
        check_outline(report, top_block)
    check_latency(report, args.bench_log)
    check_ir(report, {"erc_slice": args.slice_report, "erc_top": args.top_report})

    print("targets: %d passed, %d failed, %d open" % (report.passed, report.failed, report.opened))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
