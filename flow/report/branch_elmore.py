#!/usr/bin/env python3
# Elmore delay and coupling by sink of clock nets

import argparse
import collections
import re
import sys


def plain(name):
    return name.replace("\\", "")


# Read one net of a SPEF: its pins, ground and coupling capacitance by node
# in fF, and its resistors
def read_net(path, target):
    names = {}
    in_map = False
    net = None
    part = None
    unit = 1.0
    pins, ground, coupling, resistors = [], collections.Counter(), collections.Counter(), []
    found = False

    def node(token):
        head, _, tail = token.rpartition(":")
        if not head:
            head, tail = token, ""
        head = plain(names.get(head, head))
        return f"{head}:{tail}" if tail else head

    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                name = line.split()[1]
                net = plain(names.get(name, name))
                part = None
                found = found or net == target
                continue
            if net != target:
                continue
            fields = line.split()
            if line.startswith(("*CONN", "*CAP", "*RES")):
                part = fields[0]
            elif line.startswith("*END"):
                net = None
            elif part == "*CONN" and len(fields) >= 3:
                pins.append((node(fields[1]), fields[2]))
            elif part == "*CAP" and len(fields) == 3:
                ground[node(fields[1])] += float(fields[2]) * unit
            elif part == "*CAP" and len(fields) == 4:
                coupling[node(fields[1])] += float(fields[3]) * unit
            elif part == "*RES" and len(fields) == 4:
                resistors.append((node(fields[1]), node(fields[2]), float(fields[3])))
    if not found:
        sys.exit(f"ERROR  net {target} not in {path}")
    return pins, ground, coupling, resistors


# Walk the resistor tree from the driver, taking coupling as ground as
# the timers do
def by_sink(pins, ground, coupling, resistors):
    drivers = [name for name, direction in pins if direction == "O"]
    if len(drivers) != 1:
        sys.exit(f"ERROR  {len(drivers)} drivers")
    neighbours = collections.defaultdict(list)
    for first, second, ohm in resistors:
        neighbours[first].append((second, ohm))
        neighbours[second].append((first, ohm))
    parent = {drivers[0]: (None, 0.0)}
    order = [drivers[0]]
    for name in order:
        for other, ohm in neighbours[name]:
            if other not in parent:
                parent[other] = (name, ohm)
                order.append(other)
    sinks = [name for name, direction in pins if direction == "I"]
    missing = [name for name in sinks if name not in parent]
    if missing:
        sys.exit(f"ERROR  sinks off the resistor tree: {missing}")

    # Capacitance below each node, then delay down the tree (ohm times fF in ps)
    below = {name: ground[name] + coupling[name] for name in order}
    for name in reversed(order):
        up = parent[name][0]
        if up is not None:
            below[up] += below[name]
    delay = {drivers[0]: 0.0}
    for name in order[1:]:
        up, ohm = parent[name]
        delay[name] = delay[up] + ohm * below[name] * 1e-3

    # Coupling on the nodes that lead to one sink alone
    reach = collections.defaultdict(set)
    for sink in sinks:
        name = sink
        while name is not None:
            reach[name].add(sink)
            name = parent[name][0]
    own = collections.Counter()
    for name, farad in coupling.items():
        if len(reach.get(name, ())) == 1:
            own[next(iter(reach[name]))] += farad
    return {sink: (delay[sink], own[sink]) for sink in sinks}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("spef", nargs="+", help="label=path")
    args = parser.parse_args()
    print("net\tsink\t" + "\t".join(f"{s.split('=')[0]}_elmore_ps\t{s.split('=')[0]}_own_coupling_ff" for s in args.spef))
    for net in args.net:
        columns = []
        for spec in args.spef:
            label, _, path = spec.partition("=")
            print(f"reading {net} from {label}", file=sys.stderr)
            columns.append(by_sink(*read_net(path, net)))
        for sink in sorted(columns[0]):
            cells = "\t".join(f"{c[sink][0]:.2f}\t{c[sink][1]:.2f}" for c in columns)
            print(f"{net}\t{sink}\t{cells}")


if __name__ == "__main__":
    main()
