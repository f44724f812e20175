#!/usr/bin/env python3
"""Vt mix of each partition's routed DEF."""

import re
import sys

SLVT_MOST_PCT = 28.0
RVT_LEAST_PCT = 30.0
CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"sma_tile", "fakeram7_256x32"}
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

passed = 0
failed = 0


def judge(ok, name, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)


# Read the masters of the COMPONENTS section, one statement per semicolon
def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for number, statement in enumerate(section.group(2).split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unparsed component statement {number + 1}: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise ValueError(f"{len(masters)} components read, {declared} declared")
    return masters


def check_partition(level, path):
    print(f"reading {path} for {level}", flush=True)
    try:
        masters = read_components(path)
    except (OSError, ValueError) as error:
        judge(False, f"{level} DEF", f"{path}: {error}")
        return

    # Sort cells by flavour, leaving out taps, fill, decap and macros
    counts = {name: 0 for name in FLAVOUR_NAMES.values()}
    physical = 0
    macros = 0
    unknown = {}
    for master in masters:
        match = CELL_NAME.match(master)
        if master in MACROS:
            macros += 1
        elif not match:
            unknown[master] = unknown.get(master, 0) + 1
        elif PHYSICAL.match(match.group("base")):
            physical += 1
        else:
            counts[FLAVOUR_NAMES[match.group("flavour")]] += 1
    total = sum(counts.values())
    print(f"  {len(masters)} components: {total} logic cells, {physical} taps, fill and decap, {macros} macros",
          flush=True)
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:5])
        judge(False, f"{level} cell names", f"{sum(unknown.values())} components of unknown masters: {names}")
        return
    if total == 0:
        judge(False, f"{level} cells", "no standard cells to count")
        return

    shares = {name: 100.0 * count / total for name, count in counts.items()}
    mix = ", ".join(f"{name} {counts[name]} ({shares[name]:.1f}%)" for name in ("RVT", "LVT", "SLVT", "SRAM"))
    print(f"  mix over {total} cells: {mix}", flush=True)
    judge(shares["SLVT"] <= SLVT_MOST_PCT, f"{level} SLVT",
          f"{shares['SLVT']:.2f}% of {total} cells, at most {SLVT_MOST_PCT:.0f}%")
    judge(shares["RVT"] >= RVT_LEAST_PCT, f"{level} RVT",
          f"{shares['RVT']:.2f}% of {total} cells, at least {RVT_LEAST_PCT:.0f}%")


def main():
    if len(sys.argv) < 2:
        judge(False, "arguments", "give LEVEL=DEF for each partition")
    for argument in sys.argv[1:]:
        level, _, path = argument.partition("=")
        if not path:
            judge(False, "arguments", f"{argument} is not LEVEL=DEF")
            continue
        check_partition(level, path)
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL  crash: {error!r}")
        print(f"{passed} passed, {failed + 1} failed")
        sys.exit(1)
