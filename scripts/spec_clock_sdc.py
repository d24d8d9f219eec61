#!/usr/bin/env python3
"""Rewrite a constraint file of the 0.909 ns speed grade for the specification's 1.0 GHz clock."""

import argparse
import re
import sys

GRADE_PS = 909.0
SPEC_PS = 1000.0

# the specification's port delays at 1.0 GHz, in ps, and the slice budgets at
# the same shares of the cycle
SPEC_DELAYS = {400, 550, 500, 600, 700, 750, 300, 200}


def scaled(value_ps):
    # each budget is a share of the cycle, rounded to 10 ps
    return round(value_ps * SPEC_PS / GRADE_PS / 10.0) * 10.0


def rewrite(text, unit):
    factor = 1000.0 if unit == "ns" else 1.0
    lines = []
    clocks = 0
    delays = 0
    continued = False
    for number, line in enumerate(text.splitlines(), 1):
        clock = re.match(r"(\s*create_clock -name clk -period )([0-9.]+)(.*)", line)
        core_delay = re.search(r"set_(input|output)_delay", line) and re.search(r"-max", line) and (
            re.search(r"-clock \[get_clocks \{clk\}\]", line) or "{*}$core" in line)
        bound = re.match(r"(\s*set_max_delay )([0-9.]+)(.*)", line)
        if line.lstrip().startswith("set_max_delay") and line.endswith("\\"):
            continued = True
        elif continued and not line.endswith("\\"):
            continued = False
            bound = re.match(r"(.* )([0-9.]+)()$", line)
        if clock:
            if abs(float(clock.group(2)) * factor - GRADE_PS) > 0.5:
                sys.exit("FAIL spec_clock_sdc: line %d: clk period %s is not the grade's" % (number, clock.group(2)))
            line = "%s%s%s" % (clock.group(1), format_value(SPEC_PS, unit), clock.group(3))
            clocks += 1
        elif core_delay:
            pattern = r"(set_(?:input|output)_delay )(-?[0-9.]+)( )" if unit == "ns" else r"(-max )(-?[0-9.]+)( )"
            match = re.search(pattern, line)
            if not match:
                sys.exit("FAIL spec_clock_sdc: line %d unparsed: %s" % (number, line))
            new_ps = scaled(float(match.group(2)) * factor)
            if new_ps not in SPEC_DELAYS:
                sys.exit("FAIL spec_clock_sdc: line %d: %s scales to %.0f ps, no delay of the specification"
                         % (number, match.group(2), new_ps))
            line = line[:match.start(2)] + format_value(new_ps, unit) + line[match.end(2):]
            delays += 1
        elif bound:
            if abs(float(bound.group(2)) * factor - GRADE_PS) > 0.5:
                sys.exit("FAIL spec_clock_sdc: line %d: bound %s is not one grade period" % (number, bound.group(2)))
            line = "%s%s%s" % (bound.group(1), format_value(SPEC_PS, unit), bound.group(3))
        lines.append(line)
    if clocks != 1 or delays == 0:
        sys.exit("FAIL spec_clock_sdc: %d clk definitions and %d port delays found" % (clocks, delays))
    return "\n".join(lines) + "\n", delays


def format_value(value_ps, unit):
    return "%.6f" % (value_ps / 1000.0) if unit == "ns" else "%.0f" % value_ps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", choices=["ns", "ps"], required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        text = open(args.input).read()
    except OSError as error:
        sys.exit("FAIL spec_clock_sdc: %s" % error)
    result, delays = rewrite(text, args.unit)
    with open(args.output, "w") as out:
        out.write(result)
    print("spec_clock_sdc: %s at 1.0 GHz, %d port delays rescaled" % (args.output, delays))


if __name__ == "__main__":
    main()
