#!/usr/bin/env python3
"""Plant a known fault in a copy of a check's input."""

import argparse
import os
import re
import shutil
import sys


def fail(message):
    print(f"cannot plant the fault: {message}", file=sys.stderr)
    sys.exit(1)


def middle_flop(args):
    # The middle flop of the chain, its place in it and the chain's length
    chain = None
    with open(args.chains) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#") and fields[0] == str(args.chain):
                chain = fields[2:]
    if not chain:
        fail(f"chain {args.chain} not in {args.chains}")
    return chain[len(chain) // 2], len(chain) // 2 + 1, len(chain)


def cut_chain(args):
    flop, place, length = middle_flop(args)

    # Tie its scan input low in the copy of the netlist
    text = open(args.netlist).read()
    start = text.find(f"\\{flop} ")
    if start < 0:
        start = text.find(f" {flop} (")
    if start < 0:
        fail(f"flop {flop} not in {args.netlist}")
    end = text.find(";", start)
    instance, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        fail(f"flop {flop} has {count} SI connections")
    open(args.output, "w").write(text[:start] + instance + text[end:])
    print(f"cut chain {args.chain} at flop {place} of {length}: {flop}")


def cut_chain_def(args):
    flop, place, length = middle_flop(args)

    # Take its scan input off its net in a copy of the DEF
    escaped = flop.replace("[", "\\[").replace("]", "\\]")
    text = open(args.def_file).read()
    pin = f" ( {escaped} SI )"
    if text.count(pin) != 1:
        fail(f"flop {flop} has {text.count(pin)} SI connections in {args.def_file}")
    open(args.output, "w").write(text.replace(pin, ""))
    print(f"cut chain {args.chain} at flop {place} of {length}: {flop}")


def keep_unknown(args):
    # Copy the RTL and feed the register's old value into its next state
    shutil.rmtree(args.output, ignore_errors=True)
    shutil.copytree(args.rtl, args.output)
    path = os.path.join(args.output, args.file)
    text = open(path).read()
    pattern = re.compile(rf"(\b{re.escape(args.register)}\s*<=\s*)([^;]*);")
    assignments = [match for match in pattern.finditer(text) if not re.fullmatch(r"\s*1'b[01]\s*", match.group(2))]
    if len(assignments) != 1:
        fail(f"{args.register} has {len(assignments)} non-constant assignments in {args.file}")
    match = assignments[0]
    text = text[:match.start()] + f"{match.group(1)}{args.register} ^ ({match.group(2)});" + text[match.end():]
    open(path, "w").write(text)
    print(f"{args.register} in {path} now keeps its start value: {args.register} ^ ({match.group(2).strip()})")


def swap_vt(args):
    # Move every logic cell of one Vt to another in a copy of the DEF
    pattern = re.compile(rf"^(\s*-\s+\S+\s+)(?!(TAPCELL|FILLER|DECAP))(\w+)_ASAP7_75t_{args.source}(\s)")
    count = 0
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            line, changed = pattern.subn(rf"\1\3_ASAP7_75t_{args.target}\4", line)
            count += changed
            target.write(line)
    if count == 0:
        fail(f"no cell ends in _{args.source} in {args.def_file}")
    print(f"{count} cells moved from _{args.source} to _{args.target} in {args.output}")


def move_tiles(args):
    # Shift the east column of tiles in a copy of the top's DEF
    text = open(args.def_file).read()
    placement = re.compile(r"(-\s+\S+\s+sma_tile\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
    matches = list(placement.finditer(text))
    if len(matches) == 0:
        fail(f"no placed sma_tile in {args.def_file}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no distance units in {args.def_file}")
    east = max(int(match.group(2)) for match in matches)
    shift = round(args.shift_um * int(units.group(1)))
    moved = 0

    def replace(match):
        nonlocal moved
        if int(match.group(2)) != east:
            return match.group(0)
        moved += 1
        return f"{match.group(1)}{east + shift}{match.group(3)}"

    open(args.output, "w").write(placement.sub(replace, text))
    print(f"{moved} tiles of the east column moved {args.shift_um} um east in {args.output}")


def stretch_die(args):
    # Make the die of a copy of the DEF taller, or wider
    text = open(args.def_file).read()
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not area:
        fail(f"no rectangular DIEAREA in {args.def_file}")
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    if args.axis == "y":
        before, after = y1 - y0, round((y1 - y0) * args.factor)
        y1 = y0 + after
    else:
        before, after = x1 - x0, round((x1 - x0) * args.factor)
        x1 = x0 + after
    text = text[:area.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;" + text[area.end():]
    open(args.output, "w").write(text)
    print(f"die {'height' if args.axis == 'y' else 'width'} {before} made {after} in {args.output}")


def scale_capacitance(args):
    # Scale the capacitance of one net, or of every net, in a copy of the SPEF
    names = {}
    with open(args.spef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                break
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
    if args.net_pattern:
        chosen = sorted(name for name in names.values() if re.fullmatch(args.net_pattern, name))
        if not chosen:
            fail(f"no net matches {args.net_pattern} in {args.spef}")
        args.net = chosen[0]
    target = None
    scaled = 0
    with open(args.spef) as source, open(args.output, "w") as output:
        section = None
        for line in source:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                net = names.get(words[1], words[1])
                target = args.net is None or net == args.net
                section = "net"
                if target:
                    scaled += 1
                    line = f"*D_NET {words[1]} {float(words[2]) * args.factor:g}\n"
            elif words[:1] == ["*CAP"]:
                section = "cap"
            elif words[:1] in (["*RES"], ["*CONN"], ["*END"]):
                section = "net" if words[:1] != ["*END"] else "between"
            elif section == "cap" and target and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * args.factor:g}"
                line = " ".join(words) + "\n"
            output.write(line)
    if scaled == 0:
        fail(f"net {args.net} not in {args.spef}")
    print(f"capacitance of {scaled} nets{'' if args.net is None else ' (' + args.net + ')'} scaled by {args.factor} in {args.output}")


def replace_line(args):
    # Copy the source with the one line that holds the text changed
    lines = open(args.source).read().split("\n")
    matches = [index for index, line in enumerate(lines) if args.old in line]
    if len(matches) != 1:
        fail(f"{len(matches)} lines of {args.source} hold '{args.old}'")
    index = matches[0]
    before = lines[index]
    lines[index] = before.replace(args.old, args.new)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    open(args.output, "w").write("\n".join(lines))
    print(f"line {index + 1} of {args.source} changed in {args.output}:")
    print(f"  was: {before.strip()}")
    print(f"  now: {lines[index].strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cut-chain", help="tie one flop's scan input low")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--output", required=True)
    command.set_defaults(run=cut_chain)

    command = commands.add_parser("cut-chain-def", help="take one flop's scan input off its net in a DEF")
    command.add_argument("--chains", required=True)
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=cut_chain_def)

    command = commands.add_parser("keep-unknown", help="let a register keep its unknown start value")
    command.add_argument("--rtl", default="rtl")
    command.add_argument("--file", required=True)
    command.add_argument("--register", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=keep_unknown)

    command = commands.add_parser("swap-vt", help="move the cells of one Vt to another")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--source", default="R")
    command.add_argument("--target", default="SL")
    command.add_argument("--output", required=True)
    command.set_defaults(run=swap_vt)

    command = commands.add_parser("move-tiles", help="move the east column of tiles")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--shift-um", type=float, default=6.0)
    command.add_argument("--output", required=True)
    command.set_defaults(run=move_tiles)

    command = commands.add_parser("stretch-die", help="make the die taller or wider")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--factor", type=float, default=1.3)
    command.add_argument("--axis", choices=("x", "y"), default="y")
    command.add_argument("--output", required=True)
    command.set_defaults(run=stretch_die)

    command = commands.add_parser("scale-capacitance", help="scale the capacitance of one net or of all")
    command.add_argument("--spef", required=True)
    command.add_argument("--net")
    command.add_argument("--net-pattern")
    command.add_argument("--factor", type=float, required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=scale_capacitance)

    command = commands.add_parser("replace-line", help="change the one line of a source that holds a text")
    command.add_argument("--source", required=True)
    command.add_argument("--old", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=replace_line)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
