import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

BUSES = [
    ("descriptor_near", "Descriptor, broadcast register to ``u_slice0``, ``u_slice1`` and the station"),
    ("descriptor_far", "Descriptor, station to ``u_slice2`` and ``u_slice3``"),
    ("copy_link_0", "Copy link of ``u_slice0``"),
    ("copy_link_1", "Copy link of ``u_slice1``"),
    ("copy_link_2", "Copy link of ``u_slice2``"),
    ("copy_link_3", "Copy link of ``u_slice3``"),
    ("copy_credits", "Copy credits"),
    ("count_reports", "Count reports"),
    ("slot_requests", "Slot requests"),
    ("walk_credits", "Walk credits"),
    ("handle_to_merge", "Descriptor handle to the count merge"),
    ("increment_to_copies", "Increments, count merge to the register copies"),
    ("increment_to_banks", "Increments, register copies into the banks"),
    ("stages_to_banks", "Handle line stages 3 to 5 to the banks' free decisions"),
    ("increment_credits", "Increment credits and sweep done"),
    ("txd_to_copies", "Transmit-done, east port registers to the skid output registers"),
    ("txd_to_banks", "Transmit-done, skid output registers into the banks' lane registers"),
    ("decrement_credits", "Decrement credits, banks to the landing registers"),
    ("free_to_station", "Freed handles, banks to the station"),
    ("free_to_port", "Freed handles, station to the west free port registers"),
    ("ring", "Ring"),
]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
RUNS = [("func", "setup"), ("func", "hold"), ("shift", "setup"), ("shift", "hold")]
MODES = {"func": "functional", "shift": "shift"}

# register groups of the top, placed by the extent of their registers
PLACED = [
    (r"^u_ingress\.", "Descriptor port and broadcast registers, ``u_ingress``"),
    (r"^u_free_port\.", "West free port registers, ``u_free_port``"),
    (r"^u_broadcast_station\.", "``u_broadcast_station``"),
    (r"^g_copy\[0\]\.g_near\.u_copy_station\.", "``g_copy[0].g_near.u_copy_station``"),
    (r"^g_copy\[1\]\.g_near\.u_copy_station\.", "``g_copy[1].g_near.u_copy_station``"),
    (r"^copy_port_(data|valid|credit)\[", "East copy port registers, ``copy_port_*``"),
    (r"^u_txd_port\.", "``u_txd_port``"),
    (r"^u_ring_top\.", "``u_ring_top``"),
    (r"^u_(core|ring)_reset_sync\.", "Reset synchronizers"),
    (r"^u_count_merge\.(count_q|near_sum|line_handle|line_valid)", "Count merge, ``u_count_merge``"),
    (r"^u_credit_station\.", "``u_credit_station``"),
    (r"^u_free_station\.", "``u_free_station``"),
]
for number in range(4):
    PLACED += [
        (r"^u_bank%d/" % number, "``u_bank%d``, all registers" % number),
        (r"^u_bank%d/lane_" % number, "``u_bank%d``, lane registers" % number),
        (r"^u_count_merge\.g_bank\[%d\]\." % number, "Increment registers for ``u_bank%d``" % number),
    ]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routes", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--floorplan-out", required=True)
    return parser.parse_args(sys.argv[1:])


def read_routes(path):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    header, body = lines[0], lines[1:]
    return {row[0]: dict(zip(header, row)) for row in body}


def read_flat(folder):
    slack = {}
    corners = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.txt.tsv"))):
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        if not lines or lines[0][0] != "run":
            continue
        _, mode, check, corner = lines[0]
        corners[(mode, check)] = corner
        for row in lines[1:]:
            if row[0] == "bus":
                value = row[2] if row[2] == "constant" else float(row[2])
                slack[(row[1], mode, check)] = (value, row[3])
    return slack, corners


def um(value):
    return "{:,.0f}".format(float(value))


def table(header, widths, rows, title=""):
    lines = [(".. list-table:: " + title).rstrip(), "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return lines + [""]


def cell(value):
    return "constant" if value == "constant" else "%.1f" % value


def read_placement(path):
    database = None
    die = None
    blocks = []
    registers = []
    with open(path) as handle:
        for line in handle:
            row = line.rstrip("\n").split("\t")
            if row[0] == "database":
                database = row[1]
                continue
            box = tuple(float(value) for value in row[4:8])
            if row[0] == "die":
                die = box
            elif row[0] == "block":
                blocks.append((row[1], row[2], row[3], box))
            else:
                registers.append((row[1], box))
    return database, die, blocks, registers


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git_file(commit, path):
    result = subprocess.run(["git", "show", "%s:%s" % (commit, path)], capture_output=True)
    return result.stdout if result.returncode == 0 else None


# The sign-off report records a hash of every file that the run read. The
# routed top must be one of them, and every tracked input must be the same
# at the named commit, so the commit and the database name the same run.
def name_run(database, report_path, commit):
    if not os.path.isfile(database):
        return None, "no routed top %s" % database
    if not os.path.isfile(report_path):
        return None, "no sign-off report %s" % report_path
    with open(report_path) as handle:
        report = json.load(handle)
    digest = sha256(database)
    inputs = report.get("inputs", {})
    if digest not in inputs.values():
        return None, "%s is not the layout that the sign-off run in %s read" % (database, report_path)
    dirty = commit.endswith("-dirty")
    revision = commit[:-len("-dirty")] if dirty else commit
    if subprocess.run(["git", "cat-file", "-e", revision + "^{commit}"], capture_output=True).returncode:
        return None, "no commit %s" % commit
    changed = []
    for path, recorded in sorted(inputs.items()):
        if dirty:
            content = open(path, "rb").read() if os.path.isfile(path) else None
        else:
            content = git_file(revision, path)
        if content is not None and hashlib.sha256(content).hexdigest() != recorded:
            changed.append(path)
    if changed:
        return None, "the sign-off run read %s other than at commit %s" % (", ".join(changed[:5]), commit)
    text = ("the routed top ``%s`` (SHA-256 ``%s``) that the sign-off run of ``%s`` read "
            "at commit ``%s`` (SIGNOFF %s)" % (database, digest[:12], report.get("name", "erc_top"),
                                               commit, report.get("verdict", "not recorded")))
    return text, None


def span(low, high):
    return "%.1f to %.1f" % (low, high)


def size(box):
    return "%.1f x %.1f" % (box[2] - box[0], box[3] - box[1])


# the regions that an extent covers from west to east, in the strip or above it
def regions(low, high, in_strip, slices, die):
    bands = [("the west margin", die[0], slices[0][1][0])]
    for index, (name, box) in enumerate(slices):
        bands.append(("``%s``" % name, box[0], box[2]))
        if index + 1 < len(slices):
            after, next_box = slices[index + 1]
            bands.append(("channel %s to %s" % (name[-1], after[-1]), box[2], next_box[0]))
    bands.append(("the east margin", slices[-1][1][2], die[2]))
    covered = [name for name, start, end in bands if min(high, end) - max(low, start) > 0.05]
    words = covered[0] if len(covered) == 1 else ", ".join(covered[:-1]) + " and " + covered[-1]
    if in_strip:
        return "Strip, under " + words
    if all(name.startswith("``") for name in covered):
        return "Over " + words
    words = words[len("the "):] if words.startswith("the ") else words
    return words[0].upper() + words[1:]


def floorplan(args):
    if not os.path.isfile(args.placement):
        return None, "no placement %s" % args.placement
    database, die, blocks, registers = read_placement(args.placement)
    slices = sorted(((name, box) for name, master, _, box in blocks if master == "erc_slice"),
                    key=lambda item: item[1][0])
    if die is None or database is None or len(slices) != 4:
        return None, "the placement %s has no die, database or four slices" % args.placement
    run, fault = name_run(database, args.report, args.commit)
    if fault:
        return None, fault

    strip_top = min(box[1] for _, box in slices)
    slice_top = max(box[3] for _, box in slices)
    west = slices[0][1][0]
    east = slices[-1][1][2]
    rows = [["Die", span(die[0], die[2]), span(die[1], die[3]), size(die)]]
    for name, box in slices:
        orient = next(orient for block, _, orient, _ in blocks if block == name)
        rows.append(["``%s`` (%s)" % (name, orient), span(box[0], box[2]), span(box[1], box[3]), size(box)])
    for (name, box), (after, next_box) in zip(slices, slices[1:]):
        channel = (box[2], strip_top, next_box[0], slice_top)
        rows.append(["Channel %s to %s" % (name[-1], after[-1]), span(channel[0], channel[2]),
                     span(channel[1], channel[3]), size(channel)])
    for title, margin in (("West margin", (die[0], strip_top, west, die[3])),
                          ("East margin", (east, strip_top, die[2], die[3]))):
        rows.append([title, span(margin[0], margin[2]), span(margin[1], margin[3]), size(margin)])
    strip = (die[0], die[1], die[2], strip_top)
    rows.append(["Strip", span(strip[0], strip[2]), span(strip[1], strip[3]), size(strip)])
    for number in range(4):
        files = [box for name, master, _, box in blocks
                 if master != "erc_slice" and name.startswith("u_bank%d/" % number)]
        if not files:
            return None, "no register files of u_bank%d in %s" % (number, args.placement)
        extent = (min(b[0] for b in files), min(b[1] for b in files),
                  max(b[2] for b in files), max(b[3] for b in files))
        rows.append(["Register files of ``u_bank%d`` (%d)" % (number, len(files)),
                     span(extent[0], extent[2]), span(extent[1], extent[3]), size(extent)])

    placed = []
    for pattern, title in PLACED:
        boxes = [box for name, box in registers if re.match(pattern, name)]
        if not boxes:
            return None, "no register matches %s" % pattern
        extent = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                  max(b[2] for b in boxes), max(b[3] for b in boxes))
        middle = sorted((b[1] + b[3]) / 2 for b in boxes)[len(boxes) // 2]
        placed.append([title, str(len(boxes)), regions(extent[0], extent[2], middle < strip_top, slices, die),
                       span(extent[0], extent[2]), span(extent[1], extent[3])])

    lines = [
        ".. Generated by scripts/bus_table.py (make bus-plan) from the placement that",
        "   scripts/bus_routes.tcl reads off %s. Do not edit." % database,
        "",
        ".. |bus_plan_run| replace:: %s" % run,
        "",
    ]
    lines += table(["Region", "x (um)", "y (um)", "Size (um)"], [34, 22, 22, 22], rows, "Floorplan as routed")
    lines += table(["Registers", "Count", "Region", "x (um)", "y (um)"], [34, 8, 26, 16, 16], placed,
                   "Registers of the top as placed")
    with open(args.floorplan_out, "w") as handle:
        handle.write("\n".join(lines))
    return run, None


def slack_summary(slack):
    sentences = []
    for check in ("setup", "hold"):
        met = []
        for mode in ("func", "shift"):
            misses = sorted((slack[(bus, mode, check)][0], title) for bus, title in BUSES
                            if slack[(bus, mode, check)][0] != "constant" and slack[(bus, mode, check)][0] < 0)
            if not misses:
                met.append(MODES[mode])
                continue
            sentences.append("In the %s mode %d of the %d buses miss %s. The worst is %.1f ps, in the row \"%s\"." % (
                MODES[mode], len(misses), len(BUSES), check, misses[0][0], misses[0][1]))
        if len(met) == 2:
            sentences.append("Every bus meets %s in both modes." % check)
        elif met:
            sentences.append("Every bus meets %s in the %s mode." % (check, met[0]))
    return " ".join(sentences)


def main():
    args = parse_args()
    _, fault = floorplan(args)
    if fault:
        print("FAIL bus_floorplan: %s" % fault)
    else:
        print("PASS bus_floorplan: die, slices, channels and register groups in %s" % args.floorplan_out)
    missing = []
    if not os.path.isfile(args.routes):
        print("FAIL bus_plan: no route table %s" % args.routes)
        return 1
    routes = read_routes(args.routes)
    slack, corners = read_flat(args.flat)
    for run in RUNS:
        if run not in corners:
            missing.append("flat timing %s %s" % run)
    for bus, _ in BUSES:
        if bus not in routes:
            missing.append("route of %s" % bus)
        for mode, check in RUNS:
            if (bus, mode, check) not in slack:
                missing.append("%s slack of %s in %s" % (check, bus, mode))
    extra = sorted(set(routes) - {bus for bus, _ in BUSES})
    if extra:
        missing.append("a title for %s" % ", ".join(extra))
    if missing:
        print("FAIL bus_plan: no %s" % "; ".join(missing[:10]))
        return 1
    if fault:
        return 1

    wire_rows = []
    for bus, title in BUSES:
        route = routes[bus]
        wire_rows.append([title, route["nets"]] + [um(route[layer]) for layer in LAYERS]
                         + [um(route["total"]), "%s / %s" % (um(route["over_M6"]), um(route["over_M7"]))])
    slack_rows = []
    for bus, title in BUSES:
        cells = [cell(slack[(bus, mode, check)][0]) for mode, check in RUNS]
        slack_rows.append([title] + cells + [routes[bus]["stations"].replace("; ", ", ") or "none"])

    lines = [
        ".. Generated by scripts/bus_table.py (make bus-plan) from the route table of",
        "   scripts/bus_routes.tcl and the flat timing of scripts/flat_timing.tcl. Do not edit.",
        "",
        ".. |bus_slack_summary| replace:: %s" % slack_summary(slack),
        "",
    ]
    lines += table(["Bus", "Nets"] + LAYERS + ["Total", "M6 / M7 over slices"],
                   [22, 7, 8, 8, 8, 8, 9, 8, 9, 13], wire_rows)
    heads = ["%s %s, %s (ps)" % ({"setup": "Setup", "hold": "Hold"}[check], mode, corners[(mode, check)])
             for mode, check in RUNS]
    lines += table(["Bus"] + heads + ["Registers at its ends (count)"], [20, 9, 9, 9, 9, 44], slack_rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    worst = [(slack[(bus, mode, check)][0], bus, mode, check) for bus, _ in BUSES for mode, check in RUNS
             if slack[(bus, mode, check)][0] != "constant"]
    print("PASS bus_plan: %d buses, wire and flat slack in %s; worst %.1f ps (%s, %s %s)"
          % (len(BUSES), args.out, *min(worst)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
