#!/usr/bin/env python3
"""Join the top's and the slice's parasitics across the slice's edge.

Each level's extraction ends at the slice's pins: the top's net to
``u_slice3/in_desc_data[28]`` stops at the hard macro's pin, and the slice's
own net starts at its port. Read into one flat netlist as they are, a net
across the edge keeps the top's network, whose loads inside the slice are
not among its nodes, so the timer gives the top's wire no delay up to them
and the slice's wire none at all.

This script writes, for one corner:

* a copy of the top's parasitics in which every net that reaches a slice pin
  carries the slice's side too: the slice's pin node becomes an internal
  node of the top's net, the slice's nodes join under the top's net name,
  and the slice's pins are named through their slice instance;
* for each slice instance, a copy of the slice's parasitics without the port
  nets that were joined, to be read under that instance's path.

Coupling capacitance on a joined net is written as capacitance to ground on
its own node, which is how the timer reads coupling without
``-keep_capacitive_coupling``. Any line that the script does not recognise,
a slice pin without a port net in the slice's parasitics, or a port net that
reaches more than one port ends the run with an error.
"""

import argparse
import sys


class SpefError(Exception):
    pass


def read_spef(path):
    """Header lines, name map and nets (name, total, body lines)."""
    header = []
    names = {}
    nets = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    in_map = False
    while index < len(lines):
        line = lines[index]
        if line.startswith("*D_NET"):
            break
        header.append(line)
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
            in_map = False
        elif in_map and line.startswith("*"):
            key, _, name = line.partition(" ")
            if not name:
                raise SpefError(f"{path}:{index + 1}: unparsed name map line '{line}'")
            names[key] = name
        index += 1
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        fields = line.split()
        if fields[0] != "*D_NET" or len(fields) != 3:
            raise SpefError(f"{path}:{index + 1}: expected *D_NET, read '{line}'")
        body = []
        index += 1
        while index < len(lines) and lines[index].strip() != "*END":
            body.append(lines[index])
            index += 1
        if index == len(lines):
            raise SpefError(f"{path}: net {fields[1]} has no *END")
        nets.append((fields[1], fields[2], body))
        index += 1
    return header, names, nets


def split_net(path, net, body):
    """The *CONN, *CAP and *RES entries of one net, as lists of fields."""
    conn, caps, ress = [], [], []
    section = None
    for line in body:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            continue
        if section == "*CONN" and fields[0] in ("*I", "*P") and len(fields) >= 3:
            conn.append(fields)
        elif section == "*CAP" and len(fields) in (3, 4):
            caps.append(fields)
        elif section == "*RES" and len(fields) == 4:
            ress.append(fields)
        else:
            raise SpefError(f"{path}: net {net}: unparsed line '{line}'")
    return conn, caps, ress


def resolve(names, token):
    return names.get(token, token)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--top", required=True, help="the top's parasitics")
    parser.add_argument("--slice", required=True, help="the slice's parasitics")
    parser.add_argument("--instances", nargs="+", required=True, help="the slice's instances in the top")
    parser.add_argument("--out", required=True, help="the joined top parasitics")
    parser.add_argument("--slice-out", required=True,
                        help="pattern of each instance's slice parasitics, with {instance}")
    args = parser.parse_args()

    try:
        top_header, top_names, top_nets = read_spef(args.top)
        slice_header, slice_names, slice_nets = read_spef(args.slice)
    except (OSError, SpefError) as error:
        sys.exit(f"ERROR: {error}")

    divider = None
    for line in top_header:
        if line.startswith("*DIVIDER"):
            divider = line.split()[1]
    if divider is None:
        sys.exit(f"ERROR: {args.top}: no *DIVIDER")

    # the slice's port nets, by port
    port_nets = {}
    for net, _, body in slice_nets:
        conn, caps, ress = split_net(args.slice, net, body)
        ports = [resolve(slice_names, entry[1]) for entry in conn if entry[0] == "*P"]
        if len(ports) > 1:
            sys.exit(f"ERROR: {args.slice}: net {resolve(slice_names, net)} reaches ports {', '.join(ports)}")
        if ports:
            port_nets[ports[0]] = (net, conn, caps, ress)

    instances = set(args.instances)
    joined = {inst: set() for inst in instances}
    boundary_count = 0
    out_nets = []
    for net, net_total, body in top_nets:
        conn, caps, ress = split_net(args.top, net, body)
        boundaries = []
        for entry in conn:
            if entry[0] != "*I":
                continue
            inst_token, _, pin = entry[1].rpartition(":")
            inst = resolve(top_names, inst_token)
            if inst in instances:
                if pin not in port_nets:
                    sys.exit(f"ERROR: {args.slice}: no port net for {inst}/{pin}, which the top's net "
                             f"{resolve(top_names, net)} reaches")
                boundaries.append((entry[1], inst, pin))
        if not boundaries:
            out_nets.append((net, None, (net_total, body)))
            continue

        # one internal node of the top's net for each boundary pin, and room
        # beneath it for the slice's own internal nodes
        node_map = {}
        new_conn = [entry for entry in conn if entry[1] not in {b[0] for b in boundaries}]
        own = {entry[1] for entry in conn}
        grounded = {}
        order = []

        def add_cap(node, value):
            if node not in grounded:
                grounded[node] = 0.0
                order.append(node)
            grounded[node] += value

        new_res = []
        for number, (token, inst, pin) in enumerate(boundaries, start=1):
            base = number * 1000000
            node_map[token] = f"{net}:{base}"
            slice_net, slice_conn, slice_caps, slice_ress = port_nets[pin]
            slice_own = {entry[1] for entry in slice_conn}

            def rename(node, slice_net=slice_net, base=base, inst=inst, pin=pin):
                if ":" not in node:
                    if resolve(slice_names, node) != pin:
                        raise SpefError(f"node {node} of the slice's net for {pin} is no port of it")
                    return f"{net}:{base}"
                owner, _, tail = node.rpartition(":")
                if owner == slice_net:
                    if not tail.isdigit() or int(tail) >= 1000000:
                        raise SpefError(f"internal node {node} of the slice's net for {pin}")
                    return f"{net}:{base + int(tail)}"
                return f"{inst}{divider}{resolve(slice_names, owner)}:{tail}"

            try:
                for entry in slice_conn:
                    if entry[0] == "*P":
                        continue
                    new_conn.append([entry[0], rename(entry[1])] + entry[2:])
                for entry in slice_caps:
                    nodes = entry[1:-1]
                    mine = [n for n in nodes if n in slice_own or (":" in n and n.rpartition(":")[0] == slice_net)
                            or (":" not in n and resolve(slice_names, n) == pin)]
                    if not mine:
                        raise SpefError(f"capacitance '{' '.join(entry)}' on no node of the slice's net for {pin}")
                    add_cap(rename(mine[0]), float(entry[-1]))
                for entry in slice_ress:
                    new_res.append((rename(entry[1]), rename(entry[2]), entry[3]))
            except SpefError as error:
                sys.exit(f"ERROR: {args.slice}: {error}")
            joined[inst].add(pin)
            boundary_count += 1

        def top_node(node):
            return node_map.get(node, node)

        for entry in caps:
            nodes = entry[1:-1]
            mine = [n for n in nodes if n in own or n.rpartition(":")[0] == net]
            if not mine:
                sys.exit(f"ERROR: {args.top}: capacitance '{' '.join(entry)}' on no node of net {net}")
            add_cap(top_node(mine[0]), float(entry[-1]))
        top_res = [(top_node(entry[1]), top_node(entry[2]), entry[3]) for entry in ress]
        out_nets.append((net, (new_conn, order, grounded, top_res + new_res), None))

    try:
        with open(args.out, "w") as out:
            out.write("\n".join(top_header).rstrip("\n") + "\n\n")
            for net, parts, body in out_nets:
                if parts is None:
                    net_total, body = body
                    out.write("\n".join([f"*D_NET {net} {net_total}"] + body + ["*END", "", ""]))
                    continue
                conn, order, grounded, res = parts
                total = sum(grounded.values())
                lines = [f"*D_NET {net} {total:.6g}", "*CONN"]
                lines += [" ".join(entry) for entry in conn]
                lines.append("*CAP")
                lines += [f"{i} {node} {grounded[node]:.6g}" for i, node in enumerate(order, start=1)]
                lines.append("*RES")
                lines += [f"{i} {a} {b} {value}" for i, (a, b, value) in enumerate(res, start=1)]
                lines += ["*END", "", ""]
                out.write("\n".join(lines))
        for inst in sorted(instances):
            with open(args.slice_out.format(instance=inst), "w") as out:
                out.write("\n".join(slice_header).rstrip("\n") + "\n\n")
                for net, net_total, body in slice_nets:
                    conn = [line.split() for line in body if line.startswith("*P ")]
                    if conn and resolve(slice_names, conn[0][1]) in joined[inst]:
                        continue
                    out.write("\n".join([f"*D_NET {net} {net_total}"] + body + ["*END", "", ""]))
    except OSError as error:
        sys.exit(f"ERROR: {error}")
    counts = ", ".join(f"{inst} {len(joined[inst])}" for inst in sorted(instances))
    print(f"joined {boundary_count} slice pins on "
          f"{sum(1 for _, parts, _ in out_nets if parts is not None)} top nets ({counts})")


if __name__ == "__main__":
    main()
