import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile


def remove(folder, level):
    os.remove(os.path.join(folder, "%s_typical.spef" % level))


def slow_as_fast(folder, level):
    shutil.copy(os.path.join(folder, "%s_slow.lib" % level), os.path.join(folder, "%s_fast.lib" % level))


def rename_pin(folder, level):
    path = os.path.join(folder, "%s.lef" % level)
    text = open(path).read()
    text = re.sub(r"^(  (?:PIN|END) )clk$", r"\1clk_in", text, flags=re.M)
    open(path, "w").write(text)


def shift_in_func(folder, level):
    path = os.path.join(folder, "%s_func.sdc" % level)
    text = open(path).read()
    text = text.replace("set_case_analysis 0 [get_ports {scan_en}]", "set_case_analysis 1 [get_ports {scan_en}]")
    open(path, "w").write(text)


# each bad copy must fail with its own fault, and the intact copy must pass
CASES = [
    ("intact", None, []),
    ("missing_spef", remove, ["_typical.spef is missing"]),
    ("slow_model_as_fast", slow_as_fast, ["clock-to-output does not fall", "minimum period does not fall"]),
    ("renamed_lef_pin", rename_pin, ["LEF lacks 1 pins, such as clk", "LEF has 1 pins more, such as clk_in"]),
    ("shift_case_in_func", shift_in_func, ["does not hold scan_en at 0"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("level")
    args = parser.parse_args()
    failed = 0
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.folder))) as scratch:
        for name, damage, expected in CASES:
            copy = os.path.join(scratch, name)
            shutil.copytree(args.folder, copy)
            if damage:
                damage(copy, args.level)
            run = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_views.py"),
                                  copy, args.level], capture_output=True, text=True)
            faults = [line for line in run.stdout.splitlines() if line.startswith("FAULT")]
            found = all(any(text in line for line in faults) for text in expected)
            good = run.returncode == (1 if expected else 0) and len(faults) == len(expected) and found
            print("%s %-20s exit %d, %d faults" % ("PASS" if good else "FAIL", name, run.returncode, len(faults)))
            for line in faults:
                print("    " + line.replace(copy + "/", ""))
            failed += not good
            shutil.rmtree(copy)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
