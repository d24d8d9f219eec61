import argparse
import re
import sys

# bump array over the die (um): every pair of the chip's 54 um array whose
# VDD bump is centred on the die. The VSS bump of a pair lies 3 um west and
# 3 um north of it, and only its crossings on the die count.
BUMP_PITCH = 54.0
FIRST_BUMP = (6.78, 30.08)
PAD_SIZE = 16.0

# strap centres of the top's M8 and M9 mesh (um), as the grid script draws them
STRAP_PITCH = 6.0
NETS = {
    "VDD": {"bump": (6.78, 0.0), "M9": 6.78, "M8": 4.88},
    "VSS": {"bump": (3.78, 3.0), "M9": 3.78, "M8": 1.88},
}


def die_of(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        raise SystemExit("%s has no UNITS or DIEAREA line" % path)
    scale = float(units.group(1))
    return (int(area.group(3)) / scale, int(area.group(4)) / scale)


def centres(first, limit):
    values = []
    value = first
    while value < limit:
        values.append(round(value, 3))
        value += STRAP_PITCH
    return values


def bump_centres(first, limit):
    values = []
    value = first
    while value < limit:
        values.append(value)
        value += BUMP_PITCH
    return values


def pad_points(net):
    plan = NETS[net]
    columns = centres(plan["M9"], DIE[0])
    rows = centres(plan["M8"], DIE[1])
    half = PAD_SIZE / 2
    points = []
    for x_pair in bump_centres(FIRST_BUMP[0], DIE[0]):
        for y_pair in bump_centres(FIRST_BUMP[1], DIE[1]):
            x0 = x_pair + plan["bump"][0] - NETS["VDD"]["bump"][0]
            y0 = y_pair + plan["bump"][1]
            pad = [(x, y) for x in columns if abs(x - x0) <= half
                   for y in rows if abs(y - y0) <= half]
            if not pad:
                raise SystemExit("no %s crossing under the bump at (%.2f, %.2f)" % (net, x0, y0))
            points.extend(pad)
    return points


def source_line(net):
    points = ", ".join('["M9", %g, %g]' % point for point in pad_points(net))
    return "sources.%s = [%s]\n" % (net, points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration whose [power] sources are rewritten")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout whose die the bumps cover")
    args = parser.parse_args()
    global DIE
    DIE = die_of(args.def_file)

    with open(args.config) as handle:
        lines = handle.readlines()
    found = set()
    for index, line in enumerate(lines):
        match = re.match(r"sources\.(\w+)\s*=", line)
        if match and match.group(1) in NETS:
            lines[index] = source_line(match.group(1))
            found.add(match.group(1))
    if found != set(NETS):
        sys.exit("%s lacks sources for %s" % (args.config, ", ".join(sorted(set(NETS) - found))))
    with open(args.config, "w") as handle:
        handle.writelines(lines)
    for net in sorted(NETS):
        bumps = len(bump_centres(FIRST_BUMP[0], DIE[0])) * len(bump_centres(FIRST_BUMP[1], DIE[1]))
        print("%s: %d points under %d pads" % (net, len(pad_points(net)), bumps))


if __name__ == "__main__":
    main()
