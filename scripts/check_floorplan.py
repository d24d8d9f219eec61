import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

import odb

# utilization is read from the placed design, whose cell area still moves by a
# few percent with each synthesis and repair round, so the target holds to
# within 2 points (about 4% of the cell and macro area)
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 2.0

OUTLINE_RATIO = 2.5
OUTLINE_TOLERANCE = 0.1
CHANNEL_MAX_UM = 12.0

# a macro edge with cells against it leaves the router no way to its pins
KEEPOUT_MIN_UM = 1.0

LEVELS = {
    "erc_slice": {
        "top_layer": "M5",
        "pin_sides": [
            ("in_desc_*", "west"),
            ("in_slot*", "west"),
            ("copy_*", "east"),
            ("count*", "south"),
            ("slot_req", "south"),
            ("walk_credit", "south"),
            ("slice_id", "south"),
            ("clk", "north"),
            ("ring_clk", "north"),
            ("core_reset_n", "north"),
            ("ring_reset_n", "north"),
            ("ring_*", "north"),
            ("scan_*", "north"),
            ("test_mode", "north"),
        ],
        "chains": [(j, j, "ring_clk" if j == 3 else "clk") for j in range(4)],
        "through_chains": [],
    },
    "erc_top": {
        "top_layer": "M7",
        "pin_sides": [
            ("desc_*", "west"),
            ("free*", "west"),
            ("copy*", "east"),
            ("txd*", "east"),
            ("clk", "north"),
            ("ring_clk", "north"),
            ("rst_n", "north"),
            ("ring_rst_n", "north"),
            ("ring_*", "north"),
            ("scan_*", "north"),
            ("test_mode", "north"),
        ],
        "chains": [(16 + j, 16 + j, None) for j in range(4)],
        "through_chains": [(4 * k + j, "u_slice%d" % k, j) for k in range(4) for j in range(4)],
    },
}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--chains-out")
    parser.add_argument("--slice-chains")
    parser.add_argument("--plusargs-out")
    parser.add_argument("--head-pattern", default="head")
    parser.add_argument("--node-pattern", default="node")
    return parser.parse_args(sys.argv[1:])


class Report:
    def __init__(self, script, level, pending_file):
        self.script = script
        self.level = level
        self.pending = read_pending(pending_file)
        self.failed = 0
        self.opened = 0
        self.passed = 0

    def item(self, name, ok, text, level=None):
        key = "%s.%s.%s" % (self.script, level or self.level, name)
        if ok:
            verdict = "PASS"
            self.passed += 1
        elif any(fnmatch.fnmatchcase(key, row) for row in self.pending):
            verdict = "OPEN"
            self.opened += 1
        else:
            verdict = "FAIL"
            self.failed += 1
        print("%s %s: %s" % (verdict, key, text), flush=True)


def read_pending(path):
    rows = []
    if path and os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    rows.append(words[0])
    return rows


def flow_settings(config, names):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "--no-print-directory", "-s", "-f", os.path.join(flow_home, "Makefile"),
               "DESIGN_CONFIG=" + os.path.abspath(config)] + ["print-" + name for name in names]
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def overlaps(a, b):
    c = intersect(a, b)
    return c[2] > c[0] and c[3] > c[1]


def core_box(block):
    rows = [box_tuple(row.getBBox()) for row in block.getRows()]
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))


def nearest_side(rect, point):
    distances = {
        "west": abs(point[0] - rect[0]),
        "east": abs(rect[2] - point[0]),
        "south": abs(point[1] - rect[1]),
        "north": abs(rect[3] - point[1]),
    }
    return min(distances, key=distances.get)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def memories(block, masters):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in masters),
                  key=lambda inst: inst.getName())


def is_supply(term):
    return term.getSigType() in ("POWER", "GROUND")


def pin_side(inst):
    # the macro edge nearest to the centre of its signal pins
    points = []
    for iterm in inst.getITerms():
        if is_supply(iterm) or not iterm.getMTerm().getMPins():
            continue
        box = iterm.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not points:
        return None
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    return nearest_side(box_tuple(inst.getBBox()), centre)


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


# settings

def check_routing_layers(report, block, level, settings):
    wanted = LEVELS[level]["top_layer"]
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    high_pins = []
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(wanted)
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if limit is not None and layer.getRoutingLevel() > limit.getRoutingLevel():
                    high_pins.append("%s on %s" % (bterm.getName(), layer.getName()))
    ok = top == wanted and bottom != "" and not high_pins
    text = "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s (wanted %s)" % (bottom or "unread", top or "unread", wanted)
    if high_pins:
        text += ", pins above it: " + ", ".join(high_pins[:5])
    report.item("routing_layers", ok, text)


# utilization

def check_utilization(report, block):
    core = core_box(block)
    if core is None:
        report.item("utilization", False, "no rows, so no core area")
        return
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += size
        else:
            cells += size
    scale = block.getDbUnitsPerMicron() ** 2
    value = 100.0 * (cells + macros) / area(core)
    ok = abs(value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report.item("utilization", ok, "%.1f%% (cells %.0f um2 and macros %.0f um2 over a core of %.0f um2; %.0f +/- %.0f)"
                % (value, cells / scale, macros / scale, area(core) / scale, UTILIZATION_TARGET, UTILIZATION_TOLERANCE))


# keep-outs

def keepout_sides(block, inst, core, blockages, rows, macro_boxes):
    # each side of a macro inside the core needs a strip free of rows, a
    # placement blockage or a halo
    width = int(KEEPOUT_MIN_UM * block.getDbUnitsPerMicron())
    box = box_tuple(inst.getBBox())
    halo = inst.getHalo()
    halo_sides = box_tuple(halo) if halo is not None else (0, 0, 0, 0)
    strips = {
        "west": ((box[0] - width, box[1], box[0], box[3]), halo_sides[0]),
        "south": ((box[0], box[1] - width, box[2], box[1]), halo_sides[1]),
        "east": ((box[2], box[1], box[2] + width, box[3]), halo_sides[2]),
        "north": ((box[0], box[3], box[2], box[3] + width), halo_sides[3]),
    }
    missing = []
    for side, (strip, halo_width) in strips.items():
        strip = intersect(strip, core)
        if area(strip) == 0 or halo_width >= width:
            continue
        if any(overlaps(strip, other) and area(intersect(strip, other)) == area(strip) for other in macro_boxes):
            continue
        if any(area(intersect(strip, blockage)) == area(strip) for blockage in blockages):
            continue
        if not any(overlaps(strip, row) for row in rows):
            continue
        missing.append(side)
    return missing


def check_keepouts(report, block, insts):
    core = core_box(block)
    if core is None or not insts:
        report.item("keepouts", False, "no core rows or no memories to judge")
        return
    blockages = [box_tuple(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    rows = [box_tuple(row.getBBox()) for row in block.getRows()]
    macro_boxes = [box_tuple(i.getBBox()) for i in block.getInsts() if i.getMaster().isBlock()]
    bare = []
    for inst in insts:
        others = [b for b in macro_boxes if b != box_tuple(inst.getBBox())]
        missing = keepout_sides(block, inst, core, blockages, rows, others)
        if missing:
            bare.append("%s (%s)" % (inst.getName(), " ".join(missing)))
    text = "%d memories with a keep-out of %.1f um or more on every side inside the core" % (len(insts) - len(bare), KEEPOUT_MIN_UM)
    if bare:
        text += "; without: " + ", ".join(bare[:6])
    report.item("keepouts", not bare, text)


# macro placement

def check_slice_srams(report, block, args):
    srams = memories(block, {"fakeram_256x64"})
    core = core_box(block)
    middle = (core[0] + core[2]) / 2 if core else 0
    problems = []
    groups = {"head": [], "node": []}
    for inst in srams:
        name = inst.getName()
        if re.search(args.head_pattern, name):
            groups["head"].append(inst)
        elif re.search(args.node_pattern, name):
            groups["node"].append(inst)
        else:
            problems.append("%s is neither head nor node table" % name)
    wanted = {"head": ("west", "east"), "node": ("east", "west")}
    placed = []
    for role, insts in groups.items():
        if len(insts) != 2:
            problems.append("%d %s-table SRAMs, not 2" % (len(insts), role))
        side, facing = wanted[role]
        for inst in insts:
            x = centre(box_tuple(inst.getBBox()))[0]
            where = "west" if x < middle else "east"
            pins = pin_side(inst)
            placed.append("%s %s pins %s" % (inst.getName(), inst.getOrient(), pins))
            if where != side:
                problems.append("%s lies in the %s half" % (inst.getName(), where))
            if pins != facing:
                problems.append("%s has its pins to the %s" % (inst.getName(), pins))
        if len(insts) == 2:
            a, b = (box_tuple(i.getBBox()) for i in insts)
            if abs(a[0] - b[0]) > block.getDbUnitsPerMicron():
                problems.append("%s-table SRAMs are not stacked" % role)
    text = "; ".join(problems) if problems else "head tables west, pins east; node tables east, pins west (%s)" % ", ".join(placed)
    report.item("macro_orientation", not problems and len(srams) == 4, text if srams else "no SRAM found")


def connected_cells_centre(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or is_supply(iterm) or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if iterm.getMTerm().getName() in ("clk", "rclk", "wclk"):
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getMaster().isBlock():
                continue
            points.append(centre(box_tuple(cell.getBBox())))
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def faces(rect, side, point):
    middle = centre(rect)
    if side == "east":
        return point[0] > middle[0]
    if side == "west":
        return point[0] < middle[0]
    if side == "north":
        return point[1] > middle[1]
    return point[1] < middle[1]


def is_pair(block, a, b, others):
    # side by side or stacked, with no other macro between them
    ra, rb = box_tuple(a.getBBox()), box_tuple(b.getBBox())
    grid = block.getDbUnitsPerMicron()
    if abs(ra[1] - rb[1]) <= grid and abs(ra[3] - rb[3]) <= grid:
        between = (min(ra[2], rb[2]), ra[1], max(ra[0], rb[0]), ra[3])
    elif abs(ra[0] - rb[0]) <= grid and abs(ra[2] - rb[2]) <= grid:
        between = (ra[0], min(ra[3], rb[3]), ra[2], max(ra[1], rb[1]))
    else:
        return False
    return not any(overlaps(between, box_tuple(o.getBBox())) for o in others if o not in (a, b))


def check_top_regfiles(report, block):
    regfiles = memories(block, {"fakeregfile_128x64"})
    banks = {}
    problems = []
    for inst in regfiles:
        match = re.search(r"bank\D{0,3}(\d+)", inst.getName())
        if match is None:
            problems.append("%s is in no bank" % inst.getName())
            continue
        banks.setdefault(int(match.group(1)), []).append(inst)
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    pairs = []
    for bank, insts in sorted(banks.items()):
        if len(insts) != 4:
            problems.append("bank %d has %d register files" % (bank, len(insts)))
            continue
        a, b, c, d = insts
        pairings = [((a, b), (c, d)), ((a, c), (b, d)), ((a, d), (b, c))]
        paired = next((pairing for pairing in pairings if all(is_pair(block, *pair, macros) for pair in pairing)), None)
        if paired is None:
            problems.append("bank %d register files are not in pairs" % bank)
        else:
            pairs.append("bank %d %s" % (bank, " and ".join(
                "%s-%s" % tuple(pin_side(inst) for inst in pair) for pair in paired)))
        for inst in insts:
            logic = connected_cells_centre(inst)
            side = pin_side(inst)
            if logic is None:
                problems.append("%s drives no placed cell" % inst.getName())
            elif not faces(box_tuple(inst.getBBox()), side, logic):
                problems.append("%s has its pins to the %s, away from its logic" % (inst.getName(), side))
    if len(banks) != 4:
        problems.append("%d banks found, not 4" % len(banks))
    text = "; ".join(problems[:8]) if problems else "register files in pairs, pins facing their cache logic (%s)" % ", ".join(pairs)
    report.item("macro_orientation", not problems, text)


# pins

def check_pin_sides(report, block, level):
    die = box_tuple(block.getDieArea())
    rules = LEVELS[level]["pin_sides"]
    wrong = []
    unknown = []
    count = 0
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(bus_name(name), pattern)), None)
        if wanted is None:
            unknown.append(name)
            continue
        boxes = [box_tuple(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append("%s unplaced" % name)
            continue
        count += 1
        side = nearest_side(die, centre(boxes[0]))
        if side != wanted:
            wrong.append("%s %s, not %s" % (name, side, wanted))
    problems = wrong + ["%s has no stated side" % name for name in unknown]
    text = "%d pins on their stated sides" % (count - len(wrong))
    if problems:
        text += "; " + ", ".join(problems[:8]) + (" and %d more" % (len(problems) - 8) if len(problems) > 8 else "")
    report.item("pin_sides", not problems and count > 0, text)


# slices and outline

def check_slices(report, block):
    dbu = block.getDbUnitsPerMicron()
    slices = sorted((i for i in block.getInsts() if i.getMaster().getName() == "erc_slice"),
                    key=lambda i: i.getBBox().xMin())
    names = [i.getName() for i in slices]
    if names != ["u_slice%d" % k for k in range(4)]:
        report.item("channels", False, "slices west to east are %s" % (", ".join(names) or "none"))
        return
    widths = []
    for west, east in zip(slices, slices[1:]):
        widths.append((east.getBBox().xMin() - west.getBBox().xMax()) / dbu)
    ok = all(0 <= width <= CHANNEL_MAX_UM for width in widths)
    report.item("channels", ok, "channels %s um wide (at most %.0f)" % (", ".join("%.2f" % w for w in widths), CHANNEL_MAX_UM))


def check_outline(report, block):
    die = box_tuple(block.getDieArea())
    width = microns(block, die[2] - die[0])
    height = microns(block, die[3] - die[1])
    ratio = width / height if height else 0
    ok = abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE
    report.item("outline", ok, "%.1f by %.1f um, %.2f to 1 (%.1f +/- %.1f)" % (width, height, ratio, OUTLINE_RATIO, OUTLINE_TOLERANCE))


# scan

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_flop(master):
    return master.getName().startswith(("SDF", "DFF"))


def signal_inputs(inst):
    return [t for t in inst.getITerms() if t.isInputSignal() and not is_supply(t)]


def is_repeater(inst):
    master = inst.getMaster()
    if master.isBlock() or SEQUENTIAL.match(master.getName()):
        return False
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    return len(signal_inputs(inst)) == 1 and len(outputs) == 1


def is_inverting(inst):
    return inst.getMaster().getName().startswith(("INV", "CKINV"))


def driver(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_back(iterm):
    # follow a pin back through buffers and inverters to its source
    inversions = 0
    net = iterm.getNet()
    for _ in range(200):
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source, inversions
        inst = source.getInst()
        if not is_repeater(inst):
            return source, inversions
        inversions += is_inverting(inst)
        net = signal_inputs(inst)[0].getNet()
    return None, inversions


def clock_source(inst, cache):
    term = inst.findITerm("CLK")
    if term is None:
        return None
    net = term.getNet()
    if net is None:
        return None
    key = net.getName()
    if key in cache:
        return cache[key]
    cache[key] = None
    source, _ = trace_back(term)
    result = None
    if isinstance(source, odb.dbBTerm):
        result = source.getName()
    elif source is not None and source.getInst().getMaster().getName().startswith("ICG"):
        result = clock_source(source.getInst(), cache)
    elif source is not None:
        result = "%s/%s" % (source.getInst().getName(), source.getMTerm().getName())
    cache[key] = result
    return result


def trace_chain(block, out_name, in_name, through):
    # walk from a scan output back to its scan input
    bterm = block.findBTerm(out_name)
    if bterm is None:
        return None, "no pin %s" % out_name
    flops = []
    inversions = 0
    passes = []
    net = bterm.getNet()
    seen = set()
    while True:
        source = driver(net)
        if source is None:
            return None, "%s meets an undriven net after %d flops" % (out_name, len(flops))
        if isinstance(source, odb.dbBTerm):
            if source.getName() == in_name:
                return {"flops": flops, "inversions": inversions, "through": passes}, None
            return None, "%s starts at %s, not %s" % (out_name, source.getName(), in_name)
        inst = source.getInst()
        if inst.getName() in seen:
            return None, "%s loops at %s" % (out_name, inst.getName())
        seen.add(inst.getName())
        master = inst.getMaster()
        if is_scan_flop(master):
            flops.append(inst)
            inversions += source.getMTerm().getName() == "QN"
            net = inst.findITerm("SI").getNet()
        elif master.getName().startswith(("DLL", "DHL")):
            net = inst.findITerm("D").getNet()
        elif is_repeater(inst):
            inversions += is_inverting(inst)
            net = signal_inputs(inst)[0].getNet()
        elif master.isBlock() and through is not None:
            pin = source.getMTerm().getName()
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if match is None or (inst.getName(), int(match.group(1))) != through:
                return None, "%s passes %s/%s" % (out_name, inst.getName(), pin)
            passes.append((inst.getName(), int(match.group(1))))
            term = inst.findITerm("scan_in[%s]" % match.group(1))
            net = term.getNet() if term is not None else None
        else:
            return None, "%s stops at %s (%s)" % (out_name, inst.getName(), master.getName())


def check_scan(report, block, level, args):
    cache = {}
    chains = []
    problems = []
    on_chain = set()
    for number, port, clock in LEVELS[level]["chains"]:
        local = port - 16 if level == "erc_top" else port
        result, error = trace_chain(block, "scan_out[%d]" % port, "scan_in[%d]" % port, None)
        if error:
            problems.append(error)
            continue
        clocks = sorted({str(clock_source(inst, cache)) for inst in result["flops"]})
        edges = sorted({inst.getMaster().getName()[3] for inst in result["flops"]})
        on_chain.update(inst.getName() for inst in result["flops"])
        if not result["flops"]:
            problems.append("chain %d is empty" % number)
        if len(clocks) != 1 or (clock is not None and clocks != [clock]) or len(edges) > 1:
            problems.append("chain %d clocked by %s" % (number, " and ".join(clocks)))
        chains.append({"chain": number, "local": local, "length": len(result["flops"]),
                       "inversions": result["inversions"] % 2, "clock": clocks[0] if clocks else None})
    for number, instance, pin in LEVELS[level]["through_chains"]:
        result, error = trace_chain(block, "scan_out[%d]" % number, "scan_in[%d]" % number, (instance, pin))
        if error:
            problems.append(error)
        elif result["flops"] or result["through"] != [(instance, pin)]:
            problems.append("chain %d holds top flops or misses %s" % (number, instance))
        else:
            chains.append({"chain": number, "instance": instance, "local": pin,
                           "inversions": result["inversions"] % 2})
    scan_flops = [i for i in block.getInsts() if is_scan_flop(i.getMaster())]
    off_chain = [i.getName() for i in scan_flops if i.getName() not in on_chain]
    plain = [i.getName() for i in block.getInsts()
             if is_flop(i.getMaster()) and not is_scan_flop(i.getMaster()) and "sync" not in i.getName()]
    if off_chain:
        problems.append("%d scan flops on no chain (%s)" % (len(off_chain), ", ".join(off_chain[:3])))
    if plain:
        problems.append("%d flops outside synchronizers without scan (%s)" % (len(plain), ", ".join(plain[:3])))
    summary = ", ".join("%d: %s" % (c["chain"], "%d on %s" % (c["length"], c["clock"]) if "length" in c else "through %s" % c["instance"])
                        for c in chains)
    text = "; ".join(problems[:6]) if problems else "%d scan flops; chains %s" % (len(scan_flops), summary)
    report.item("scan_chains", not problems and bool(scan_flops), text)

    enables = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not (is_scan_flop(inst.getMaster()) or name.startswith("ICG")):
            continue
        term = inst.findITerm("SE")
        source, _ = trace_back(term) if term is not None and term.getNet() is not None else (None, 0)
        if not (isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"):
            enables.append(inst.getName())
    text = "every scan flop and clock gate enabled from scan_en"
    if not scan_flops:
        text = "no scan flop"
    elif enables:
        text = "%d scan flops or clock gates not on scan_en (%s)" % (len(enables), ", ".join(enables[:3]))
    report.item("scan_enable", not enables and bool(scan_flops), text)
    return chains


def write_chains(args, chains):
    if args.slice_chains:
        with open(args.slice_chains) as handle:
            inner = {c["chain"]: c for c in json.load(handle)["chains"]}
        for chain in chains:
            if "instance" in chain:
                inside = inner.get(chain["local"], {})
                chain["length"] = inside.get("length")
                chain["clock"] = inside.get("clock")
                chain["inversions"] = (chain["inversions"] + inside.get("inversions", 0)) % 2
    chains = sorted(chains, key=lambda c: c["chain"])
    os.makedirs(os.path.dirname(os.path.abspath(args.chains_out)), exist_ok=True)
    with open(args.chains_out, "w") as handle:
        json.dump({"level": args.level, "def": args.def_file, "chains": chains}, handle, indent=1)
    if args.plusargs_out:
        with open(args.plusargs_out, "w") as handle:
            for chain in chains:
                if chain.get("length") is not None:
                    handle.write("+chain%d_length=%d\n+chain%d_invert=%d\n"
                                 % (chain["chain"], chain["length"], chain["chain"], chain["inversions"]))


def load(args, settings):
    db = odb.dbDatabase.create()
    lefs = [settings.get("TECH_LEF", "")]
    lefs += args.lef or (settings.get("SC_LEF", "").split() + settings.get("ADDITIONAL_LEFS", "").split())
    for lef in lefs:
        if not os.path.isfile(lef):
            raise FileNotFoundError("LEF %s" % (lef or "(none set)"))
        odb.read_lef(db, lef)
    if not os.path.isfile(args.def_file):
        raise FileNotFoundError("DEF %s" % args.def_file)
    odb.read_def(db.getTech(), args.def_file)
    return db.getChip().getBlock()


def main():
    args = parse_args()
    report = Report("check_floorplan", args.level, args.pending)
    names = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
    settings = flow_settings(args.config, names) if os.path.isfile(args.config) else {}
    try:
        block = load(args, settings)
    except (FileNotFoundError, RuntimeError) as error:
        report.item("design", False, "can't read %s" % error)
        return 1

    check_routing_layers(report, block, args.level, settings)
    if args.level == "erc_slice":
        check_utilization(report, block)
        check_keepouts(report, block, memories(block, {"fakeram_256x64"}))
        check_slice_srams(report, block, args)
    else:
        check_slices(report, block)
        check_outline(report, block)
        check_keepouts(report, block, memories(block, {"fakeregfile_128x64"}))
        check_top_regfiles(report, block)
    check_pin_sides(report, block, args.level)
    chains = check_scan(report, block, args.level, args)
    if args.chains_out:
        write_chains(args, chains)

    print("%s floorplan items: %d passed, %d failed, %d open" % (args.level, report.passed, report.failed, report.opened))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
