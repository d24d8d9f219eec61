#!/usr/bin/env python3
# Nets are matched by their functions under random simulation from the
# register outputs, ports and macro outputs, so a match is likely but not
# proved. Sign-off's equivalence check proves the patched netlist.

import argparse
import fnmatch
import gzip
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in read_text(path).splitlines():
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match and cell is None:
                cell = {"name": match.group(1), "pins": {}, "sequential": False}
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
                if match and pin is None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) or \
                        re.match(r"clock_gating_integrated_cell\s*:", text):
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        pin["function"] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cells.setdefault(cell["name"], cell)
                cell = None
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = []
    position = 0

    def net_at(index):
        name = tokens[index]
        if name.startswith("\\"):
            return bare(name), index + 1
        if "'" in name:
            value = name.split("'")[1][1:]
            return ("1'b1" if value.strip("_") not in ("0", "") and int(value, 2) else "1'b0"), index + 1
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "endmodule", "wire", "assign"):
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            while position < len(tokens) and tokens[position] != ";" and word != "endmodule":
                position += 1
            position += 1
            continue
        if word in ("input", "output", "inout"):
            position += 1
            low = high = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = bare(tokens[position])
                    if high is None:
                        ports[name] = word
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = word
                position += 1
            position += 1
            continue
        master = word
        name = bare(tokens[position + 1])
        position += 2
        assert tokens[position] == "(", f"{path}: unexpected {tokens[position]} after {master} {name}"
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            assert tokens[position] == ".", f"{path}: {name}: named connections only"
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    net, position = net_at(position)
                    bits.append(net)
                position += 1
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            elif tokens[position] == ")":
                pass
            else:
                net, position = net_at(position)
                pins[pin] = net
            assert tokens[position] == ")", f"{path}: {name}.{pin}"
            position += 1
        position += 2
        instances.append((name, master, pins))
    return ports, instances


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def expression(function):
    text = function.strip()
    if text in ("0", "1"):
        return "MASK" if text == "1" else "0"
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"([\w\]])\s+(?=[~(\w])", r"\1 & ", text)


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_verilog(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.by_name = {}
        for instance in self.instances:
            name, master, pins = instance
            self.by_name[name] = instance
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = instance
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return "output" if re.match(r"(rd_out|Q|QN|GCLK)", pin) else "input"
        entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
        return entry["direction"] if entry else "input"

    def is_register(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["sequential"]

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.signatures[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            instance = self.driver.get(current)
            if instance is None:
                if self.ports.get(current) != "input":
                    raise SystemExit(f"net {current} has no driver")
                self.signatures[current] = random.Random("port " + current).getrandbits(WIDTH)
                stack.pop()
                continue
            name, master, pins = instance
            output = next(pin for pin, value in pins.items() if value == current and self.direction(master, pin) == "output")
            if self.is_register(master):
                self.signatures[current] = random.Random(f"state {register_key(name)} {output}").getrandbits(WIDTH)
                stack.pop()
                continue
            inputs = {pin: value for pin, value in pins.items() if self.direction(master, pin) == "input"}
            missing = [value for value in inputs.values() if value not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["pins"][output]["function"]
            values = {pin: self.signatures[value] for pin, value in inputs.items()}
            values["MASK"] = MASK
            self.signatures[current] = eval(expression(function), {"__builtins__": {}}, values) & MASK
            stack.pop()
        return self.signatures[net]

    def cone(self, net):
        """Combinational gates behind a net, up to registers and ports."""
        found = set()
        stack = [net]
        while stack:
            instance = self.driver.get(stack.pop())
            if instance is None or instance[0] in found or self.is_register(instance[1]):
                continue
            found.add(instance[0])
            stack.extend(value for pin, value in instance[2].items() if self.direction(instance[1], pin) == "input")
        return found


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synthesized", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the registers that the change reaches")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    routed = Netlist(arguments.routed, cells)
    synthesized = Netlist(arguments.synthesized, cells)
    routed_registers = {register_key(name): instance for name, instance in routed.by_name.items()
                        if routed.is_register(instance[1])}

    for net in routed.driver:
        routed.signature(net)
    for net, kind in routed.ports.items():
        if kind == "input":
            routed.signature(net)
    candidates = {}
    for net, value in routed.signatures.items():
        candidates.setdefault(value, []).append(net)

    changed = []
    for name, master, pins in synthesized.instances:
        key = register_key(name)
        if not synthesized.is_register(master) or not any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.registers):
            continue
        if key not in routed_registers:
            raise SystemExit(f"register {name} has no counterpart in the routed netlist")
        old_name, old_master, old_pins = routed_registers[key]
        new_value = synthesized.signature(pins["D"])
        if new_value == routed.signature(old_pins["D"]):
            print(f"unchanged {key}")
            continue
        changed.append((old_name, pins["D"], old_pins["D"]))
        print(f"changed {key}: register {old_name}, old data net {old_pins['D']}")
    if not changed:
        raise SystemExit("no register among the patterns has a changed next state")

    old_cones = set()
    for _, _, old_net in changed:
        old_cones |= routed.cone(old_net)

    def chosen(nets):
        def rank(net):
            driver = routed.driver.get(net)
            in_cone = driver is not None and driver[0] in old_cones
            buffered = driver is not None and re.match(r"(BUF|HB)", driver[1]) is not None
            return (not in_cone, buffered, net)
        return min(nets, key=rank)

    new_nets = {}
    added = []
    reused = {}
    for _, new_net, _ in changed:
        stack = [new_net]
        while stack:
            net = stack.pop()
            if net in new_nets or net in reused:
                continue
            value = synthesized.signature(net)
            if value in candidates:
                reused[net] = chosen(candidates[value])
                continue
            instance = synthesized.driver.get(net)
            if instance is None or synthesized.is_register(instance[1]):
                raise SystemExit(f"net {net} of the new cone has no counterpart and cannot be traced further")
            name, master, pins = instance
            for pin, value_net in pins.items():
                if synthesized.direction(master, pin) == "output":
                    new_nets[value_net] = f"{arguments.prefix}_net_{len(new_nets)}"
            added.append(instance)
            stack.extend(value_net for pin, value_net in pins.items() if synthesized.direction(master, pin) == "input")

    def reference(net):
        return new_nets[net] if net in new_nets else reused[net]

    with open(arguments.out, "w") as out:
        out.write(f"# written by eco/cones.py from {arguments.synthesized} and {arguments.routed}\n")
        out.write("set eco_nets " + tcl_list(new_nets.values()) + "\n")
        out.write("set eco_cells {\n")
        for index, (name, master, pins) in enumerate(added):
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{arguments.prefix}_cell_{index} {master} {{{connections}}} {{{name}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for old_name, new_net, old_net in changed:
            out.write(f"  {{{{{old_name}}} D {reference(new_net)} {{{old_net}}}}}\n")
        out.write("}\n")

    print(f"registers changed: {len(changed)}")
    print(f"gates in the old cones: {len(old_cones)}")
    print(f"gates added: {len(added)} ({', '.join(sorted(set(master for _, master, _ in added)))})")
    print(f"nets reused: {len(reused)}")
    for net, old in sorted(reused.items()):
        print(f"  {net} -> {old}")


if __name__ == "__main__":
    sys.exit(main())
