import argparse
import glob
import json
import os
import re
import sys

import odb

from check_floorplan import Report, check_outline, check_slices, check_utilization, flow_settings

SLVT_MAX_PCT = 25.0
CELLS_TARGET = 103000
CELLS_TOLERANCE_PCT = 5.0
MACROS = 32
DESC_TO_COPY_MAX = 11
TXD_TO_FREE_MAX = 10
IR_DROP_MAX_PCT = {"erc_slice": 1.0, "erc_top": 2.0, "all": 3.0}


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


def read_ir(path):
    if not os.path.isfile(path):
        return None, "no report %s" % path
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    value = figures.get("ir_drop_pct")
    if isinstance(value, dict):
        value = max(value.values()) if value else None
    if not isinstance(value, (int, float)):
        return None, "no ir_drop_pct in %s" % path
    return float(value), None


def check_ir(report, paths):
    drops = {}
    for level, path in paths.items():
        value, error = read_ir(path)
        if error:
            report.item("ir_drop", False, error, level)
            continue
        drops[level] = value
        report.item("ir_drop", value <= IR_DROP_MAX_PCT[level], "%.2f%% (at most %.0f%%)" % (value, IR_DROP_MAX_PCT[level]), level)
    if len(drops) == 2:
        total = sum(drops.values())
        report.item("ir_drop", total <= IR_DROP_MAX_PCT["all"],
                    "%.2f%% through both levels (at most %.0f%%)" % (total, IR_DROP_MAX_PCT["all"]), "all")
    else:
        report.item("ir_drop", False, "the drop of both levels is not known", "all")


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
