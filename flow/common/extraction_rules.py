# Extraction rules scaled by layer

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the kit's extraction rules with the "
                                     "resistance and capacitance of each named metal scaled.")
    parser.add_argument("--rules", required=True, help="the kit's rules file")
    parser.add_argument("--output", required=True)
    parser.add_argument("factors", nargs="+",
                        help="LAYER:resistance:ground:coupling, for example M2:1.0:0.85:0.85")
    arguments = parser.parse_args()

    # Read the factors, by metal number
    factors = {}
    for text in arguments.factors:
        match = re.fullmatch(r"M(\d+):([0-9.]+):([0-9.]+):([0-9.]+)", text)
        if not match:
            sys.exit(f"ERROR  bad factor {text}: give LAYER:resistance:ground:coupling")
        factors[int(match.group(1))] = tuple(float(value) for value in match.groups()[1:])
    print(f"Scaling {len(factors)} metals of {arguments.rules}", flush=True)

    # Scale the rows of each metal's tables. A RESOVER row ends in the
    # resistance per um; any other table's row is spacing, coupling,
    # ground and resistance.
    metal = None
    table = None
    rows = 0
    scaled = {number: 0 for number in factors}
    lines = []
    with open(arguments.rules) as rules:
        for line in rules:
            words = line.split()
            if len(words) >= 3 and words[0] == "Metal" and words[1].isdigit():
                metal = int(words[1])
                table = words[2]
            elif words and words[0] == "END":
                table = table if words[:2] == ["END", "DIST"] else None
            elif metal in factors and table and len(words) == 4 and all(is_number(word) for word in words):
                resistance, ground, coupling = factors[metal]
                values = [float(word) for word in words]
                if table == "RESOVER":
                    values[3] *= resistance
                else:
                    values[1] *= coupling
                    values[2] *= ground
                    values[3] *= resistance
                line = " ".join(format_number(value) for value in values) + "\n"
                scaled[metal] += 1
            lines.append(line)
            rows += 1
    missing = [f"M{number}" for number, count in scaled.items() if count == 0]
    if missing:
        sys.exit(f"ERROR  no rows of {', '.join(missing)} in {arguments.rules}")

    with open(arguments.output, "w") as output:
        output.write("".join(lines))
    for number, count in sorted(scaled.items()):
        resistance, ground, coupling = factors[number]
        print(f"  M{number}: {count} rows, resistance x{resistance}, ground x{ground}, coupling x{coupling}")
    print(f"Wrote {arguments.output} ({rows} lines)")


def is_number(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


def format_number(value):
    return f"{value:.6g}"


if __name__ == "__main__":
    main()
