# Extraction comparison of a routed level

import argparse
import collections
import json
import re
import sys
import time

import numpy

START = time.time()


def say(text):
    print(f"[{time.time() - START:6.1f} s] {text}", flush=True)


def stop(text):
    print(f"ERROR  {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Read the technology LEF: the layers, with each routing layer's default
# width, and the cut layer of each fixed via
def read_lef(path):
    layers = {}
    vias = {}
    name = None
    current = None
    block = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and block is None and len(words) == 2:
                block = "layer"
                name = words[1]
                continue
            if words[0] == "VIA" and block is None and len(words) >= 2:
                block = "via"
                name = words[1]
                vias[name] = {"cut": None, "cuts": 0, "layers": []}
                continue
            if block == "layer":
                if words[0] == "TYPE" and name not in layers:
                    layers[name] = {"type": words[1], "width": None, "order": len(layers)}
                elif words[0] == "WIDTH" and len(words) == 3 and name in layers and layers[name]["width"] is None:
                    layers[name]["width"] = round(float(words[1]) * 1000)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = None
            elif block == "via":
                if words[0] == "LAYER":
                    current = words[1]
                    vias[name]["layers"].append(current)
                elif words[0] == "RECT" and layers.get(current, {}).get("type") == "CUT":
                    vias[name]["cut"] = current
                    vias[name]["cuts"] += 1
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = None
    if not layers or not vias:
        stop(f"no layers or vias in {path}")
    return layers, vias


# Read the DEF's routes: per net its wire length on each layer and width,
# in um, and its via cuts on each cut layer
def read_def(path, layers, vias):
    say(f"reading routes of {path}")
    rules = {}
    nets = {}
    units = None
    section = None
    text = []
    rule = None
    with open(path) as design:
        for line in design:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("VIAS "):
                    section = "vias"
                elif line.startswith("NONDEFAULTRULES "):
                    section = "rules"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if section == "vias":
                if line.startswith("END VIAS"):
                    section = None
                    continue
                words = line.split()
                if words and words[0] == "-":
                    name = words[1]
                    cut = None
                    cuts = 0
                    if "ROWCOL" in words:
                        at = words.index("ROWCOL")
                        cuts = int(words[at + 1]) * int(words[at + 2])
                        cut = words[words.index("LAYERS") + 2]
                    else:
                        for at, word in enumerate(words):
                            if word == "RECT" and layers.get(words[at + 1], {}).get("type") == "CUT":
                                cut = words[at + 1]
                                cuts += 1
                    vias[name] = {"cut": cut, "cuts": cuts}
                continue
            if section == "rules":
                if line.startswith("END NONDEFAULTRULES"):
                    section = None
                    continue
                words = line.split()
                if words[:1] == ["-"]:
                    rule = words[1]
                    rules[rule] = {}
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                net = parse_net(" ".join(text), vias, rules, layers, units)
                text = []
                if net:
                    nets[net["name"]] = net
                    if len(nets) % 20000 == 0:
                        say(f"  {len(nets)} nets read")
    if units is None or not nets:
        stop(f"no units or no routed nets in {path}")
    say(f"  {len(nets)} nets read, {sum(1 for net in nets.values() if net['rule'])} with a non-default rule")
    return nets


def parse_net(text, vias, rules, layers, units):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        return None
    net = {"name": plain(words[1]), "use": "SIGNAL", "rule": None, "length": collections.Counter(),
           "cuts": collections.Counter(), "pins": 0}
    at = 2
    count = len(words)
    layer = None
    width = None
    last = None
    while at < count:
        word = words[at]
        if word == "(" and layer is None:
            net["pins"] += 1
            at = words.index(")", at) + 1
            continue
        if word == "+" and at + 1 < count:
            key = words[at + 1]
            if key == "USE":
                net["use"] = words[at + 2]
                at += 3
                continue
            if key == "NONDEFAULTRULE":
                net["rule"] = words[at + 2]
                at += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at += 2
                layer, width, last, at = start_route(words, at, net, rules, layers)
                continue
            at += 2
            continue
        if word == "NEW":
            layer, width, last, at = start_route(words, at + 1, net, rules, layers)
            continue
        if word == "(" and layer is not None:
            x = words[at + 1]
            y = words[at + 2]
            close = words.index(")", at)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                net["length"][(layer, width)] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            at = close + 1
            continue
        if word == "RECT":
            at = words.index(")", at) + 1
            continue
        if word == "VIRTUAL":
            at = words.index(")", at) + 1
            last = None
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
            continue
        if word == ";":
            break
        if word in vias:
            via = vias[word]
            if via["cut"] is None:
                stop(f"via {word} of net {net['name']} has no cut layer")
            net["cuts"][via["cut"]] += via["cuts"]
            at += 1
            continue
        at += 1
    return net


def start_route(words, at, net, rules, layers):
    layer = words[at]
    at += 1
    taper = False
    while at < len(words) and words[at] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if words[at] == "TAPER":
            taper = True
            at += 1
        else:
            at += 2
    width = layers[layer]["width"]
    if net["rule"] and not taper:
        width = rules.get(net["rule"], {}).get(layer, width)
    return layer, width, None, at


# Read a SPEF: per net its total, ground and coupling capacitance in fF
# and its total resistance in ohm, and for the nets asked for, the whole
# network
def read_spef(path, wanted):
    say(f"reading parasitics of {path}")
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            if section is None:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    cap_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    res_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                elif line.startswith("*D_NET"):
                    section = "nets"
            if section == "map":
                if line.startswith("*"):
                    words = line.split(None, 1)
                    if words[0][1:].isdigit():
                        names[words[0]] = plain(words[1].strip())
                        continue
                section = None
                if line.startswith("*D_NET"):
                    section = "nets"
                else:
                    continue
            if section != "nets":
                continue
            words = line.split()
            head = words[0]
            if head == "*D_NET":
                name = names.get(words[1], plain(words[1]))
                current = {"name": name, "total": float(words[2]) * cap_scale, "ground": 0.0, "coupling": 0.0,
                           "resistance": 0.0, "resistors": 0, "part": None}
                keep = wanted is None or name in wanted
                if keep:
                    current["conn"] = []
                    current["caps"] = []
                    current["res"] = []
                nets[name] = current
                part = None
            elif head in ("*CONN", "*CAP", "*RES"):
                part = head
            elif head == "*END":
                part = None
            elif part == "*CONN":
                if head in ("*I", "*P") and "conn" in current:
                    current["conn"].append((node_name(words[1], names), words[2]))
            elif part == "*CAP":
                value = float(words[-1]) * cap_scale
                if len(words) == 3:
                    current["ground"] += value
                    if "caps" in current:
                        current["caps"].append((node_name(words[1], names), None, value))
                else:
                    current["coupling"] += value
                    if "caps" in current:
                        current["caps"].append((node_name(words[1], names), node_name(words[2], names), value))
            elif part == "*RES":
                value = float(words[3]) * res_scale
                current["resistance"] += value
                current["resistors"] += 1
                if "res" in current:
                    current["res"].append((node_name(words[1], names), node_name(words[2], names), value))
    if cap_scale is None or res_scale is None or not nets:
        stop(f"{path} has no units or no nets")
    say(f"  {len(nets)} nets read")
    return nets


def node_name(word, names):
    if ":" in word:
        head, tail = word.rsplit(":", 1)
        return names.get(head, plain(head)) + ":" + tail
    return names.get(word, plain(word))


# Work out the Elmore delay from the driver to each pin of a net, in ps,
# with every coupling taken as ground. The place of the coupling on the
# way to the slowest pin is its share of that pin's delay over the pin's
# resistance from the driver times the whole coupling: 1 when it all sits
# at the pin, 0 when it all sits at the driver.
def elmore(net):
    nodes = {}
    for first, second, _ in net["res"]:
        nodes.setdefault(first, len(nodes))
        nodes.setdefault(second, len(nodes))
    driver = None
    for node, direction in net["conn"]:
        nodes.setdefault(node, len(nodes))
        if (direction == "O" and not is_port(node)) or (direction == "I" and is_port(node)):
            driver = node
    if driver is None or len(nodes) < 2:
        return None
    size = len(nodes)
    conductance = numpy.zeros((size, size))
    for first, second, value in net["res"]:
        i = nodes[first]
        j = nodes[second]
        value = 1.0 / max(value, 1e-3)
        conductance[i, i] += value
        conductance[j, j] += value
        conductance[i, j] -= value
        conductance[j, i] -= value
    loads = numpy.zeros((size, 2))
    for node, other, value in net["caps"]:
        if node in nodes:
            loads[nodes[node], 0 if other is None else 1] += value
    keep = [index for index in range(size) if index != nodes[driver]]
    # Metal that no resistor joins to the driver is tied to it by a large
    # resistance, so that the matrix can be solved
    reduced = conductance[numpy.ix_(keep, keep)] + numpy.eye(len(keep)) * 1e-9
    delays = numpy.zeros((size, 2))
    delays[keep] = numpy.linalg.solve(reduced, loads[keep])
    pins = {}
    for node, direction in net["conn"]:
        if node != driver:
            pins[node] = float(delays[nodes[node]].sum()) / 1000.0
    result = {"driver": driver, "pins": pins, "nodes": size, "ground_place": None, "coupling_place": None}
    if pins:
        slowest = max(pins, key=pins.get)
        unit = numpy.zeros(len(keep))
        unit[keep.index(nodes[slowest])] = 1.0
        reach = float(numpy.linalg.solve(reduced, unit)[keep.index(nodes[slowest])])
        totals = loads.sum(axis=0)
        for column, key in ((0, "ground_place"), (1, "coupling_place")):
            if totals[column] > 0 and reach > 0:
                result[key] = float(delays[nodes[slowest], column]) / (reach * totals[column])
        result["slowest"] = slowest
        result["reach"] = reach
    return result


def is_port(node):
    return ":" not in node


# Read a timing session of flow/report/parasitics_timing.tcl: the tree's
# pins, the worst slacks, the worst paths with their nets, the endpoints
def read_timing(path):
    timing = {"clock": {}, "sinks": {}, "tree": set(), "worst": {}, "paths": [], "ends": {}, "complete": False}
    with open(path) as session:
        for line in session:
            words = line.rstrip("\n").split("\t")
            if words[0] == "clock":
                timing["tree"].add(words[1])
                timing["clock"][words[3]] = (float(words[4]), float(words[5]), words[2])
                if words[2] == "sink":
                    timing["sinks"][words[3]] = (float(words[4]), float(words[5]))
            elif words[0] == "worst":
                timing["worst"][words[1]] = (float(words[2]), words[3], words[4])
            elif words[0] == "path":
                timing["paths"].append({"check": words[1], "slack": float(words[3]), "start": words[4],
                                        "end": words[5], "nets": [net for net in words[6].split(",") if net]})
            elif words[0] == "end" and len(words) == 4:
                timing["ends"][words[2]] = float(words[3])
            elif words[0] == "end":
                timing["complete"] = True
    if not timing["complete"] or not timing["sinks"] or not timing["worst"]:
        stop(f"{path} is not a whole timing session")
    return timing


# Fit unit values by least squares over every net: total resistance from
# wire length on each layer and cuts on each via layer, capacitance from
# wire length on each layer, cuts and pins
def fit_units(routes, parasitics, names):
    wires = sorted({key[0] for name in names for key, length in routes[name]["length"].items() if length > 0})
    cuts = sorted({cut for name in names for cut, count in routes[name]["cuts"].items() if count > 0})
    rows = len(names)
    lengths = numpy.zeros((rows, len(wires)))
    counts = numpy.zeros((rows, len(cuts)))
    pins = numpy.zeros((rows, 1))
    for row, name in enumerate(names):
        for (layer, _), length in routes[name]["length"].items():
            if layer in wires:
                lengths[row, wires.index(layer)] += length
        for cut, count in routes[name]["cuts"].items():
            counts[row, cuts.index(cut)] += count
        pins[row, 0] = routes[name]["pins"]
    fits = {}
    for key, columns, labels in (("resistance", numpy.hstack([lengths, counts]), wires + cuts),
                                 ("total", numpy.hstack([lengths, counts, pins]), wires + cuts + ["pin"]),
                                 ("ground", numpy.hstack([lengths, counts, pins]), wires + cuts + ["pin"]),
                                 ("coupling", numpy.hstack([lengths, counts, pins]), wires + cuts + ["pin"])):
        values = numpy.array([parasitics[name][key] for name in names])
        solution = numpy.linalg.lstsq(columns, values, rcond=None)[0]
        residual = values - columns @ solution
        spread = float(numpy.sqrt((residual ** 2).mean()) / max(values.mean(), 1e-12))
        fits[key] = ({label: float(value) for label, value in zip(labels, solution)}, spread)
    return fits, wires, cuts


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare the parasitics of one or more extractions of a routed "
                                     "layout with a reference extraction, net by net and layer by layer.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--reference", nargs=4, metavar=("LABEL", "SPEF", "SS_TIMING", "FF_TIMING"), required=True)
    parser.add_argument("--candidate", nargs=4, metavar=("LABEL", "SPEF", "SS_TIMING", "FF_TIMING"),
                        action="append", required=True)
    parser.add_argument("--paths", type=int, default=200, help="worst paths whose nets are compared")
    parser.add_argument("--figures", help="sign-off's report.json, whose slack figures are listed too")
    parser.add_argument("--output", required=True, help="report, in reStructuredText")
    parser.add_argument("--nets", required=True, help="table of every compared net, tab separated")
    arguments = parser.parse_args()

    sources = [arguments.reference] + arguments.candidate
    figures = {}
    if arguments.figures:
        try:
            with open(arguments.figures) as report_file:
                figures = json.load(report_file).get("figures", {})
        except (OSError, ValueError) as error:
            stop(f"cannot read sign-off's figures from {arguments.figures}: {error}")
        if "setup_slack_func_SS_ns" not in figures:
            stop(f"{arguments.figures} has no setup_slack_func_SS_ns")
    labels = [source[0] for source in sources]
    for label, spef, slow, fast in sources:
        for path in (spef, slow, fast):
            try:
                with open(path) as probe:
                    probe.read(1)
            except OSError as error:
                stop(f"{label}: cannot read {path}: {error.strerror}")

    # Read the timing sessions and pick the nets: the clock tree from the
    # port to its sinks, and every net of the worst paths at SS (setup) and
    # FF (hold) of each session
    timing = {}
    for label, _, slow, fast in sources:
        timing[label] = {"SS": read_timing(slow), "FF": read_timing(fast)}
        say(f"read the timing of {label}")
    tree = set()
    path_nets = set()
    for label in labels:
        for corner in ("SS", "FF"):
            tree |= timing[label][corner]["tree"]
            for path in timing[label][corner]["paths"][:arguments.paths]:
                path_nets.update(path["nets"])
    path_nets -= tree
    say(f"{len(tree)} clock tree nets and {len(path_nets)} nets of the worst {arguments.paths} paths")

    layers, vias = read_lef(arguments.lef)
    routes = read_def(arguments.design, layers, vias)
    wanted = tree | path_nets
    parasitics = {}
    for label, spef, _, _ in sources:
        parasitics[label] = read_spef(spef, wanted)
    common = [name for name in routes if all(name in parasitics[label] for label in labels)]
    if len(common) < 0.9 * len(routes):
        stop(f"only {len(common)} of {len(routes)} routed nets are in every file")
    missing = sorted(name for name in wanted if name not in common)
    if missing:
        stop(f"nets missing from a file: {', '.join(missing[:5])}")

    # Fit the unit values of each file
    fits = {}
    for label in labels:
        fits[label], wires, cuts = fit_units(routes, parasitics[label], common)
        say(f"fitted the unit values of {label}")

    report = []
    report.append("Extraction comparison\n=====================\n\n")
    report.append(f"Every figure compares {', '.join(labels[1:])} with {labels[0]} on the same routed layout "
                  f"({len(common)} nets). Unit values are least-squares fits over all nets of the total "
                  "resistance against the DEF's wire length on each layer and cuts on each via layer, and of "
                  "the capacitance against the same lengths, cuts and the pin count.\n\n")

    # Tabulate the unit values by layer and via
    rows = []
    for layer in wires:
        row = [layer]
        for key, scale in (("resistance", 1.0), ("total", 1.0)):
            for label in labels:
                row.append(f"{fits[label][key][0][layer] * scale:.4g}")
        rows.append(row)
    headers = ["Layer"] + [f"R {label}" for label in labels] + [f"C {label}" for label in labels]
    report.append("Resistance in ohm/um and capacitance in fF/um of wire, by layer:\n\n")
    report.append(table(headers, rows) + "\n")
    rows = []
    for cut in cuts:
        rows.append([cut] + [f"{fits[label]['resistance'][0][cut]:.3g}" for label in labels])
    report.append("Resistance of a via cut, in ohm:\n\n")
    report.append(table(["Cut"] + [f"R {label}" for label in labels], rows) + "\n")
    rows = []
    for layer in wires:
        rows.append([layer] + [f"{fits[label]['ground'][0][layer]:.3g} / {fits[label]['coupling'][0][layer]:.3g}"
                               for label in labels])
    report.append("Ground and coupling capacitance in fF/um, by layer (the timers take coupling as ground):\n\n")
    report.append(table(["Layer"] + labels, rows) + "\n")
    rows = [[key] + [f"{fits[label][key][1] * 100:.1f}%" for label in labels]
            for key in ("resistance", "total", "ground", "coupling")]
    report.append("Root-mean-square residual of each fit, relative to the mean net:\n\n")
    report.append(table(["Fit"] + labels, rows) + "\n")

    # Compare the tree and the paths net by net
    net_rows = []
    for name in sorted(tree) + sorted(path_nets):
        kind = "clock" if name in tree else "data"
        entry = [name, kind, " ".join(f"{layer}:{length:.1f}" for (layer, width), length
                                      in sorted(routes[name]["length"].items()) if length > 0),
                 " ".join(f"{cut}:{count}" for cut, count in sorted(routes[name]["cuts"].items()))]
        for label in labels:
            net = parasitics[label][name]
            delay = elmore(net)
            entry += [f"{net['resistance']:.1f}", f"{net['ground']:.3f}", f"{net['coupling']:.3f}",
                      f"{net['total']:.3f}", str(net["resistors"]),
                      f"{max(delay['pins'].values()):.3f}" if delay and delay["pins"] else "-",
                      f"{delay['coupling_place']:.2f}" if delay and delay["coupling_place"] is not None else "-"]
        net_rows.append(entry)
    with open(arguments.nets, "w") as output:
        heads = ["net", "kind", "wire_um", "cuts"]
        for label in labels:
            heads += [f"{label}_{key}" for key in ("ohm", "ground_ff", "coupling_ff", "total_ff", "resistors",
                                                    "elmore_ps", "coupling_place")]
        output.write("\t".join(heads) + "\n")
        for entry in net_rows:
            output.write("\t".join(entry) + "\n")
    say(f"wrote {len(net_rows)} nets into {arguments.nets}")

    clock = [entry for entry in net_rows if entry[1] == "clock"]
    if len(clock) <= 60:
        rows = []
        for entry in clock:
            row = [entry[0]]
            for index, label in enumerate(labels):
                base = 4 + index * 7
                row.append(f"{float(entry[base]):.0f} / {float(entry[base + 3]):.1f} / {entry[base + 5]} / "
                           f"{entry[base + 6]}")
            rows.append(row)
        report.append("Clock tree nets from the port to the sinks: resistance in ohm, total capacitance in fF, "
                      "Elmore delay to the slowest pin in ps and where the coupling sits on the way to it (0 at the "
                      "driver, 1 at the pin):\n\n")
        report.append(table(["Net"] + labels, rows) + "\n")

    # Sum the clock tree's nets and the data paths' nets
    for kind, text in (("clock", "clock tree"), ("data", f"worst {arguments.paths} paths")):
        rows = []
        group = [entry for entry in net_rows if entry[1] == kind]
        for index, label in enumerate(labels):
            base = 4 + index * 7
            total_r = sum(float(entry[base]) for entry in group)
            total_c = sum(float(entry[base + 3]) for entry in group)
            total_g = sum(float(entry[base + 1]) for entry in group)
            total_e = sum(float(entry[base + 5]) for entry in group if entry[base + 5] != "-")
            resistors = sum(int(entry[base + 4]) for entry in group)
            places = [float(entry[base + 6]) for entry in group if entry[base + 6] != "-"]
            rows.append([label, f"{total_r / 1000:.1f}", f"{total_g:.1f}", f"{total_c - total_g:.1f}",
                         f"{total_c:.1f}", str(resistors), f"{total_e:.1f}",
                         f"{sum(places) / len(places):.2f}" if places else "-"])
        report.append(f"The {len(group)} nets of the {text}, summed: resistance in kohm, ground, coupling and total "
                      "capacitance in fF, resistors, Elmore delay in ps, and the mean place of the coupling:\n\n")
        report.append(table(["File", "R", "Ground", "Coupling", "Total", "Resistors", "Elmore", "Place"], rows)
                      + "\n")

    # Tabulate the timing on each file
    rows = []
    for corner in ("SS", "FF"):
        sinks = timing[labels[0]][corner]["sinks"]
        for label in labels:
            if set(timing[label][corner]["sinks"]) != set(sinks):
                stop(f"{label} at {corner} has other clock sinks than {labels[0]}")
        if len(sinks) <= 40:
            for pin in sorted(sinks, key=lambda text: [int(number) for number in re.findall(r"\d+", text)]):
                rows.append([corner, pin] + [f"{timing[label][corner]['sinks'][pin][1]:.1f}" for label in labels])
        else:
            for name, pick in (("mean", lambda values: sum(values) / len(values)), ("earliest", min),
                               ("latest", max)):
                rows.append([corner, f"{name} of {len(sinks)}"] +
                            [f"{pick([late for _, late in timing[label][corner]['sinks'].values()]):.1f}"
                             for label in labels])
        spans = []
        for label in labels[1:]:
            gaps = [timing[label][corner]["sinks"][pin][1] - sinks[pin][1] for pin in sinks]
            spans.append(f"{min(gaps):+.1f} to {max(gaps):+.1f}")
        rows.append([corner, f"less {labels[0]}", "-"] + spans)
    report.append("Clock arrival at the sinks of the tree, late, in ps:\n\n")
    report.append(table(["Corner", "Pin"] + labels, rows) + "\n")
    rows = []
    for corner in ("SS", "FF"):
        for check in ("setup", "hold", "setup into registers", "hold into registers"):
            row = [corner, check]
            for label in labels:
                slack, start, end = timing[label][corner]["worst"][check]
                row.append(f"{slack:.1f}")
            if arguments.figures:
                key = f"{check.split()[0]}_slack_func_{corner}_ns"
                row.append(f"{figures[key] * 1000:.1f}" if key in figures and check in ("setup", "hold") else "")
            rows.append(row)
    report.append("Worst slack in ps, in the layout tool's sessions" +
                  (" and in sign-off's own report" if arguments.figures else "") + ":\n\n")
    report.append(table(["Corner", "Check"] + labels + (["report"] if arguments.figures else []), rows) + "\n")
    rows = []
    for corner in ("SS", "FF"):
        for check in ("setup", "hold", "setup into registers", "hold into registers"):
            _, start, end = timing[labels[0]][corner]["worst"][check]
            row = [corner, check, f"{start} to {end}"]
            for label in labels[1:]:
                _, other_start, other_end = timing[label][corner]["worst"][check]
                row.append("same" if (other_start, other_end) == (start, end) else f"{other_start} to {other_end}")
            rows.append(row)
    report.append("Their paths:\n\n")
    report.append(table(["Corner", "Check"] + labels, rows) + "\n")
    rows = []
    for corner in ("SS", "FF"):
        worst = {path["end"] for path in timing[labels[0]][corner]["paths"][:arguments.paths]}
        ends = {end: slack for end, slack in timing[labels[0]][corner]["ends"].items() if end in worst}
        for label in labels[1:]:
            other = timing[label][corner]["ends"]
            gaps = sorted(other[end] - ends[end] for end in ends if end in other)
            if not gaps:
                continue
            rows.append([corner, label, str(len(gaps)), f"{gaps[len(gaps) // 2]:+.1f}", f"{gaps[len(gaps) // 10]:+.1f}",
                         f"{gaps[(9 * len(gaps)) // 10]:+.1f}", f"{gaps[0]:+.1f}", f"{gaps[-1]:+.1f}"])
    if rows:
        report.append(f"Slack at the endpoints of {labels[0]}'s worst {arguments.paths} paths (setup at SS, "
                      f"hold at FF), less {labels[0]}'s, in ps:\n\n")
        report.append(table(["Corner", "File", "Ends", "Median", "10%", "90%", "Least", "Most"], rows) + "\n")

    with open(arguments.output, "w") as output:
        output.write("".join(report))
    say(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
