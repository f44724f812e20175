# Feed points of the top's grid

import argparse
import re
import sys

# The SoC's M8 straps, as the integration notes assume them: a VDD and a
# VSS strap every 40 um over the whole block, each midway between two of
# the other rail. Their offset is the SoC's to choose, so the lists are
# written for a given distance from the north edge to one rail's last
# strap; 40 um is the worst case for that rail.
PITCH = 40.0


def read_def(def_path):
    """Die height and the M7 straps of each supply net: x of the center line and y extent, in microns."""
    units = 1000
    height = None
    straps = {"VDD": [], "VSS": []}
    net = None
    within = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                height = (max(numbers[1::2]) - min(numbers[1::2])) / units
            elif line.startswith("SPECIALNETS"):
                within = True
            elif line.startswith("END SPECIALNETS"):
                within = False
            elif within:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"M7 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if wire and net in straps:
                    x0, y0, x1, y1 = (int(value) / units for value in wire.groups()[1:])
                    if x0 == x1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if height is None:
        sys.exit(f"no DIEAREA in {def_path}")
    return height, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--rail", choices=("VDD", "VSS"), default="VSS",
                        help="the rail whose last strap lies --north um below the north edge")
    parser.add_argument("--north", type=float, default=PITCH,
                        help="distance from the north edge to that rail's last M8 strap, in um")
    parser.add_argument("--include", default="signoff/sma_top.common.toml",
                        help="the configuration that the written one includes")
    options = parser.parse_args()
    if not 0 < options.north <= PITCH:
        sys.exit(f"--north must lie in (0, {PITCH}]")
    height, straps = read_def(options.def_path)

    # Rows of each rail, from the north edge down
    last = {options.rail: height - options.north}
    other = "VDD" if options.rail == "VSS" else "VSS"
    last[other] = last[options.rail] + PITCH / 2
    if last[other] > height:
        last[other] -= PITCH
    print(f"# Sign-off of the top with the chip's {options.rail} straps on M8 at their worst offset")
    print(f"# Written by flow/top/feed_points.py from {options.def_path}: feed points where")
    print(f"# the chip's M8 straps cross the top's M7 straps, a VDD and a VSS strap every")
    print(f"# {PITCH:.0f} um, the last {options.rail} strap {options.north:.2f} um and the last {other} strap")
    print(f"# {height - last[other]:.2f} um below the north edge.")
    print(f'include = "{options.include}"')
    print()
    print("[power]")
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit(f"no M7 straps of {net} in {options.def_path}")
        points = []
        y = last[net]
        while y > 0:
            points += [(x, y) for x, low, high in sorted(straps[net]) if low <= y <= high]
            y -= PITCH
        points.sort(key=lambda point: (point[1], point[0]))
        listed = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")
        print(f"# {net}: {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
