import argparse
import os
import re
import sys

CORNERS = ["slow", "typical", "fast"]
MODES = {"func": "0", "shift": "1"}
SUPPLIES = {"VDD", "VSS"}


def expected_files(level):
    files = ["%s.%s" % (level, kind) for kind in ("gds", "lef", "v", "odb", "def")]
    files += ["%s_%s.lib" % (level, corner) for corner in CORNERS]
    files += ["%s_%s.spef" % (level, corner) for corner in CORNERS]
    files += ["%s_%s.sdc" % (level, mode) for mode in MODES]
    return files


# liberty, as groups of attributes and subgroups

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    root = Group("file", path)
    stack = [root]
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = pending + line.rstrip("\n")
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            pending = ""
            text = re.sub(r"/\*.*?\*/", "", line).strip()
            if not text:
                continue
            match = GROUP.match(text)
            if match:
                group = Group(match.group(1), match.group(2))
                stack[-1].groups.append(group)
                stack.append(group)
                continue
            if text == "}":
                stack.pop()
                if not stack:
                    raise ValueError("%s:%d: unbalanced brace" % (path, number))
                continue
            match = SIMPLE.match(text) or COMPLEX.match(text)
            if not match:
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, text[:80]))
            stack[-1].attributes[match.group(1)] = match.group(2)
    if len(stack) != 1:
        raise ValueError("%s: %d groups left open" % (path, len(stack) - 1))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


def table_values(group):
    text = group.attributes.get("values", "")
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = (pin.attributes.get("direction"), pin)
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name] = (pin.attributes.get("direction", bus.attributes.get("direction")), pin)
    return pins


def first_entry(pin, types, tables):
    """the largest first table entry (least slew and load) of the pin's arcs of these types, or None"""
    first = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") not in types:
            continue
        for table in sum((timing.children(kind) for kind in tables), []):
            values = table_values(table)
            if values:
                first.append(values[0])
    return max(first) if first else None


def clock_to_output(pin):
    return first_entry(pin, ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"))


def minimum_period(pin):
    return first_entry(pin, ("minimum_period",), ("rise_constraint", "fall_constraint"))


# LEF, DEF, netlist and SPEF ports

def lef_pins(path):
    macros = []
    pins = {}
    size = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macros.append(words[1])
            elif words[:1] == ["SIZE"] and not name:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                name = words[1]
                pins[name] = None
            elif name and words[:1] == ["DIRECTION"]:
                pins[name] = words[1].lower()
            elif name and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                pins[name] = "supply"
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return macros, pins, size


def def_pins(path):
    design = None
    pins = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[:1] == ["-"]:
                direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
                use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                pins[words[1].replace("\\", "")] = "supply" if use in ("POWER", "GROUND") else direction
    return design, pins


def netlist_ports(path, level):
    ports = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(level), text, re.S | re.M)
    if not match:
        raise ValueError("%s: no module %s" % (path, level))
    body = match.group(1)
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    return ports


def spef_ports(path):
    design = None
    ports = {}
    names = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif re.match(r"\*[A-Z]", words[0]):
                section = words[0]
                if section == "*D_NET":
                    break
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}[words[1]]
    return design, ports


def sdc_faults(path, level, ports, scan_enable):
    faults = []
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^current_design %s$" % re.escape(level), text, re.M):
        faults.append("%s names no current_design %s" % (path, level))
    for clock in ("clk", "ring_clk"):
        if not re.search(r"^create_clock -name %s " % clock, text, re.M):
            faults.append("%s creates no clock %s" % (path, clock))
    if re.search(r"^\s*source\b", text, re.M):
        faults.append("%s sources another file" % path)
    case = re.search(r"^set_case_analysis (\S+) \[get_ports \{scan_en\}\]", text, re.M)
    if not case or case.group(1) != scan_enable:
        faults.append("%s does not hold scan_en at %s" % (path, scan_enable))
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text):
        for name in group.split():
            if name not in ports:
                faults.append("%s names port %s, which the views lack" % (path, name))
    return faults


def gds_top(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells()]
    box = tops[0].dbbox() if len(tops) == 1 else None
    return [cell.name for cell in tops], box


def falling(figure, table):
    partial = []
    rising = []
    for pin in sorted(table["slow"]):
        row = [table[corner].get(pin) for corner in CORNERS]
        if None in row and any(value is not None for value in row):
            partial.append(pin)
        elif None not in row and not row[0] > row[1] > row[2]:
            rising.append("%s %s ps" % (pin, row))
    faults = []
    if partial:
        faults.append("%d pins have a %s at some corners only, such as %s" % (len(partial), figure, partial[0]))
    if rising:
        faults.append("%s does not fall from slow to typical to fast on %d pins, such as %s"
                      % (figure, len(rising), rising[0]))
    return faults


def compare(name, pins, reference, faults):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    if missing:
        faults.append("%s lacks %d pins, such as %s" % (name, len(missing), ", ".join(missing[:4])))
    if extra:
        faults.append("%s has %d pins more, such as %s" % (name, len(extra), ", ".join(extra[:4])))
    wrong = sorted(pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin])
    if wrong:
        faults.append("%s gives another direction for %d pins, such as %s (%s, netlist %s)"
                      % (name, len(wrong), wrong[0], pins[wrong[0]], reference[wrong[0]]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("level")
    args = parser.parse_args()
    level = args.level
    path = lambda name: os.path.join(args.folder, name)
    faults = []

    # presence
    for name in expected_files(level):
        if not os.path.isfile(path(name)):
            faults.append("%s is missing" % name)
        elif os.path.getsize(path(name)) == 0:
            faults.append("%s is empty" % name)
        else:
            print("file %-26s %12d bytes" % (name, os.path.getsize(path(name))))
    if faults:
        for fault in faults:
            print("FAULT " + fault)
        print("VIEWS FAIL %s" % level)
        return 1

    # signal pins, with the netlist as reference
    ports = netlist_ports(path(level + ".v"), level)
    macros, lef, size = lef_pins(path(level + ".lef"))
    if macros != [level]:
        faults.append("LEF holds macros %s" % macros)
    compare("LEF", {pin: way for pin, way in lef.items() if way != "supply"}, ports, faults)
    design, placed = def_pins(path(level + ".def"))
    if design != level:
        faults.append("DEF design is %s" % design)
    compare("DEF", {pin: way for pin, way in placed.items() if way != "supply"}, ports, faults)
    if set(pin for pin, way in lef.items() if way == "supply") != SUPPLIES:
        faults.append("LEF supply pins are not %s" % " and ".join(sorted(SUPPLIES)))

    names, box = gds_top(path(level + ".gds"))
    if names != [level]:
        faults.append("GDS top cells are %s" % names)
    elif not size or abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        faults.append("GDS extent %.3f x %.3f um differs from the LEF size %s" % (box.width(), box.height(), size))

    delays = {}
    periods = {}
    for corner in CORNERS:
        library = read_liberty(path("%s_%s.lib" % (level, corner)))
        cells = library.children("cell")
        if [cell.name for cell in cells] != [level]:
            faults.append("%s Liberty holds cells %s" % (corner, [cell.name for cell in cells]))
            continue
        pins = liberty_pins(cells[0])
        compare("%s Liberty" % corner, {pin: way for pin, (way, _) in pins.items()}, ports, faults)
        delays[corner] = {pin: clock_to_output(group) for pin, (way, group) in pins.items() if way == "output"}
        periods[corner] = {pin: minimum_period(group) for pin, (way, group) in pins.items() if way == "input"}

        design, spef = spef_ports(path("%s_%s.spef" % (level, corner)))
        if design != level:
            faults.append("%s SPEF design is %s" % (corner, design))
        compare("%s SPEF" % corner, spef, ports, faults)

    for mode, scan_enable in MODES.items():
        faults += sdc_faults(path("%s_%s.sdc" % (level, mode)), level, ports, scan_enable)

    # clock-to-output and minimum period fall from slow to typical to fast
    if len(delays) == len(CORNERS):
        if not any(value is not None for value in delays["slow"].values()):
            faults.append("no output has a clock arc")
        if not any(value is not None for value in periods["slow"].values()):
            faults.append("no clock has a minimum period")
        faults += falling("clock-to-output", delays)
        faults += falling("minimum period", periods)
        for corner in CORNERS:
            values = [value for value in delays[corner].values() if value is not None]
            clocks = ", ".join("%s %.1f ps" % item for item in sorted(periods[corner].items()) if item[1] is not None)
            print("clock-to-output %-7s %4d outputs, %.1f to %.1f ps, minimum period %s"
                  % (corner, len(values), min(values), max(values), clocks))

    print("pins %d signal, size %.3f x %.3f um" % (len(ports), box.width(), box.height()) if box else "pins %d" % len(ports))
    for fault in faults:
        print("FAULT " + fault)
    print("VIEWS %s %s" % ("FAIL" if faults else "PASS", level))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
