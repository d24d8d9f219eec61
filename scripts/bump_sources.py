import argparse
import re
import sys

# bump array over the die (um)
BUMP_PITCH = 54.0
BUMP_COLUMNS = 8
BUMP_ROWS = (30.08, 84.08, 138.08)
PAD_SIZE = 16.0

# strap centres of the top's M8 and M9 mesh (um), as the grid script draws them
STRAP_PITCH = 6.0
DIE = (417.798, 167.13)
NETS = {
    "VDD": {"bump": (6.78, 0.0), "M9": 6.78, "M8": 4.88},
    "VSS": {"bump": (3.78, 3.0), "M9": 3.78, "M8": 1.88},
}


def centres(first, limit):
    values = []
    value = first
    while value < limit:
        values.append(round(value, 3))
        value += STRAP_PITCH
    return values


def pad_points(net):
    plan = NETS[net]
    columns = centres(plan["M9"], DIE[0])
    rows = centres(plan["M8"], DIE[1])
    half = PAD_SIZE / 2
    points = []
    for column in range(BUMP_COLUMNS):
        for row in BUMP_ROWS:
            x0 = plan["bump"][0] + column * BUMP_PITCH
            y0 = row + plan["bump"][1]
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
    args = parser.parse_args()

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
        print("%s: %d points under %d pads" % (net, len(pad_points(net)), BUMP_COLUMNS * len(BUMP_ROWS)))


if __name__ == "__main__":
    main()
