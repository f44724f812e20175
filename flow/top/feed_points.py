# Feed points of the top's grid

import re
import sys

# The SoC's M8 straps, as the integration notes assume them: a VDD and a
# VSS strap every 40 um over the whole block, the VSS strap midway
# between two VDD straps
PITCH = 40.0
FIRST = {"VDD": 20.0, "VSS": 40.0}


def m7_straps(def_path):
    """x of each M7 strap's center line and its y extent, by supply net, in microns."""
    units = 1000
    straps = {"VDD": [], "VSS": []}
    net = None
    within = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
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
    return straps


def main():
    straps = m7_straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        if not straps[net]:
            sys.exit(f"no M7 straps of {net} in {sys.argv[1]}")
        bottom = min(low for _, low, _ in straps[net])
        top = max(high for _, _, high in straps[net])
        points = []
        y = FIRST[net]
        while y < top:
            if y > bottom:
                points += [(x, y) for x, low, high in sorted(straps[net]) if low <= y <= high]
            y += PITCH
        listed = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")
        print(f"# {net}: {len(points)} points", file=sys.stderr)


if __name__ == "__main__":
    main()
