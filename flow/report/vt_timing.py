#!/usr/bin/env python3
"""Vt mix and timing report."""

import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

LEVELS = ("sma_tile", "sma_top")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CELL_KINDS = ("SLVT", "LVT", "RVT", "taps", "fill", "decap", "macros")
CHECKS = ("setup", "hold")
SRAM_KEYS = tuple(f"sram_{check}" for check in CHECKS)
# Tiles whose scan enable pin has a timing check in their view
TILES = {"sma_tile": 0, "sma_top": 16}
CLOCK_KINDS = ("buffer", "inverter", "gate")
KIND_NAMES = {"buffer": "buffer", "inverter": "inverter", "gate": "clock gate"}
PLACE_NAMES = {"tree": "no", "gated": "yes"}
FLAVOURS = ("SLVT", "LVT", "RVT")
PLACES = ("tree", "gated")


class ReportError(Exception):
    pass


# Read one session's figures, refusing any line it does not know
def read_session(path, level):
    figures = {"cells": {}, "clock": {}}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        key = fields[0]
        try:
            if key in ("database", "parasitics") and len(fields) == 4:
                figures[key] = (fields[1], int(fields[2]), int(fields[3]))
            elif key == "cells" and len(fields) == 3 and fields[1] in CELL_KINDS:
                figures["cells"][fields[1]] = int(fields[2])
            elif (key == "clock" and len(fields) == 6 and fields[1] in CLOCK_KINDS and fields[2] in FLAVOURS
                  and fields[4] in PLACES):
                figures["clock"][(fields[1], fields[2], int(fields[3]), fields[4])] = int(fields[5])
            elif key == "sinks" and len(fields) == 3:
                figures[key] = (int(fields[1]), int(fields[2]))
            elif key == "endpoints" and len(fields) == 2:
                figures[key] = int(fields[1])
            elif key in SRAM_KEYS and len(fields) == 4:
                figures[key] = (float(fields[1]), fields[2], fields[3])
            elif key in CHECKS and len(fields) == 5:
                figures[key] = (float(fields[1]), int(fields[2]), fields[3], fields[4])
            elif key == "end" and len(fields) == 1 and number == len(lines):
                figures[key] = True
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"unparsed line {number} of {path}: {line[:100]}")
    wanted = ("database", "parasitics", "sinks", "endpoints", "end") + CHECKS
    if level == "sma_top":
        wanted += SRAM_KEYS
    missing = [key for key in wanted if key not in figures]
    if not figures["clock"]:
        missing.append("clock cells")
    missing += [f"cells {kind}" for kind in CELL_KINDS if kind not in figures["cells"]]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name the commit, and say whether files other than the build and this
# report differ from it
def read_commit(output):
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"cannot read the git commit: {error}")
    changed = [line[3:] for line in status.splitlines()
               if line[3:] != os.path.relpath(output) and not line[3:].startswith("build")]
    return commit, changed


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def share(count, total):
    return f"{count:,} ({100.0 * count / total:.2f}%)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("sessions", nargs="+", help="LEVEL.CORNER.MODE.tsv of each session")
    arguments = parser.parse_args()

    # Read every session, each level at both corners in both modes
    sessions = {}
    for path in arguments.sessions:
        name = os.path.basename(path)
        parts = name.split(".")
        if len(parts) != 4 or parts[0] not in LEVELS or parts[1] not in CORNERS or parts[2] not in MODES:
            raise ReportError(f"{path} is not named LEVEL.CORNER.MODE.tsv")
        print(f"reading {path}", flush=True)
        if tuple(parts[:3]) in sessions:
            raise ReportError(f"two sessions of {' '.join(parts[:3])}")
        sessions[tuple(parts[:3])] = read_session(path, parts[0])
    for level in LEVELS:
        for corner in CORNERS:
            for mode in MODES:
                if (level, corner, mode) not in sessions:
                    raise ReportError(f"no session of {level} in {mode} at {corner}")

    # Hold every session of a level to one database, as it stands now
    inputs = []
    mix = []
    clock_totals = []
    clock_levels = []
    reached = []
    kept_out = []
    endpoints = {}
    for level in LEVELS:
        own = [figures for (name, _, _), figures in sessions.items() if name == level]
        for key in ("database", "parasitics", "cells", "clock", "sinks"):
            if any(figures[key] != own[0][key] for figures in own):
                raise ReportError(f"the sessions of {level} read different {key}")
        for key in ("database", "parasitics"):
            path, size, mtime = own[0][key]
            if not os.path.isfile(path):
                raise ReportError(f"{path} is gone since it was read")
            status = os.stat(path)
            if (status.st_size, int(status.st_mtime)) != (size, mtime):
                raise ReportError(f"{path} changed since it was read")
            print(f"hashing {path}", flush=True)
            inputs.append((level, f"``{path}``", f"{size:,}", sha256(path)))
        counts = own[0]["cells"]
        total = counts["SLVT"] + counts["LVT"] + counts["RVT"]
        if total == 0:
            raise ReportError(f"{level} has no standard cells to count")
        mix.append((level, f"{total:,}", share(counts["SLVT"], total), share(counts["LVT"], total),
                    share(counts["RVT"], total)))
        kept_out.append((level, *(f"{counts[kind]:,}" for kind in ("taps", "fill", "decap", "macros"))))

        # Sum the clock cells by kind, and list them by level of the tree
        clock = own[0]["clock"]
        kinds = sorted({(kind, place) for kind, _, _, place in clock},
                       key=lambda entry: (PLACES.index(entry[1]), CLOCK_KINDS.index(entry[0])))
        for kind, place in kinds:
            counts = [sum(count for (k, f, _, p), count in clock.items() if (k, f, p) == (kind, flavour, place))
                      for flavour in FLAVOURS]
            clock_totals.append((level, KIND_NAMES[kind], PLACE_NAMES[place], *(f"{count:,}" for count in counts),
                                 f"{sum(counts):,}"))
        for depth, kind, place in sorted({(d, k, p) for k, _, d, p in clock},
                                         key=lambda entry: (entry[0], PLACES.index(entry[2]),
                                                            CLOCK_KINDS.index(entry[1]))):
            counts = [clock.get((kind, flavour, depth, place), 0) for flavour in FLAVOURS]
            clock_levels.append((level, depth, KIND_NAMES[kind], PLACE_NAMES[place],
                                 *(f"{count:,}" for count in counts)))
        reached.append(own[0]["sinks"])

        # Compare the timed endpoints, since a session that times fewer has
        # lost some. Both corners of a mode time the same; shift mode times
        # the scan enable of every clock gate and tile on top of the
        # functional ones.
        timed = {(corner, mode): sessions[(level, corner, mode)]["endpoints"] for corner in CORNERS for mode in MODES}
        detail = ", ".join(f"{mode} at {corner} {count:,}" for (corner, mode), count in timed.items())
        gates = sum(count for (kind, _, _, _), count in clock.items() if kind == "gate")
        for mode in MODES:
            if len({timed[(corner, mode)] for corner in CORNERS}) != 1:
                raise ReportError(f"{level} times different numbers of endpoints at the corners: {detail}")
        endpoints[level] = {mode: timed[(CORNERS[0], mode)] for mode in MODES}
        if endpoints[level]["shift"] != endpoints[level]["func"] + gates + TILES[level]:
            raise ReportError(f"{level} times {endpoints[level]['shift'] - endpoints[level]['func']:,} more "
                              f"endpoints in shift mode than in functional mode, not its {gates:,} clock gates "
                              f"and {TILES[level]} tiles: {detail}")

    commit, changed = read_commit(arguments.output)

    # Write the report
    def paragraph(words):
        return textwrap.fill(words, width=78)

    state = ""
    if changed:
        files = "file" if len(changed) == 1 else "files"
        state = f", with {len(changed)} {files} changed ({', '.join(changed[:5])})"
    title = "Vt mix and timing of the routed layouts"
    text = [
        title,
        "=" * len(title),
        "",
        paragraph("These figures are read from the final routed database of each level by the make "
                  f"target ``vt-timing-report`` at commit {commit}{state}. The tile is counted and timed alone. The top "
                  "is counted over its own cells and timed with the tiles and the metadata SRAMs as macros, each "
                  "tile through its timing view of the corner. The SRAM has a typical view only, so the top's "
                  "paths through it are estimates."),
        "",
        paragraph("Each corner is timed in a session of its own, with the parasitics that the layout extracted "
                  "and the mode's constraints read after them, so that the port budgets count from the "
                  "extracted mean clock arrival. Sign-off extracts its own parasitics, so its slacks differ "
                  "from these."),
        "",
        table(("Level", "File", "Bytes", "SHA-256"), inputs),
        "",
        "Vt mix",
        "------",
        "",
        "The shares are of the standard cells other than taps, fill and decap.",
        "",
        table(("Level", "Cells", "SLVT", "LVT", "RVT"), mix),
        "",
        "These are left out of the count:",
        "",
        table(("Level", "Taps", "Fill", "Decap", "Macros"), kept_out),
        "",
        "Clock cells",
        "-----------",
        "",
        paragraph("The clock cells are counted along the clock from the ``clk`` pin of each level to its flops "
                  "and macros: buffers, inverters and clock gates, each by flavour. The cell that the pin drives "
                  "is at level 1, and each clock cell on the way down adds a level. A cell behind a clock gate "
                  "counts as gated. The top's count stops at the tile clock pins, so each tile's own tree is "
                  f"counted once, in the tile's rows. The tile's clock reaches {reached[0][0]:,} flops, and the "
                  f"top's {reached[1][0]:,} flops and {reached[1][1]:,} macros."),
        "",
        table(("Level", "Kind", "Gated", *FLAVOURS, "Total"), clock_totals),
        "",
        "By level of the tree:",
        "",
        table(("Level", "Tree level", "Kind", "Gated", *FLAVOURS), clock_levels),
        "",
        "Timing",
        "------",
        "",
        paragraph("Slack is the worst over all endpoints, in ps, and Missed counts the endpoints below 0. "
                  "Both corners of a mode time the same endpoints: in functional mode "
                  f"{endpoints['sma_tile']['func']:,} in the tile and {endpoints['sma_top']['func']:,} in the top, "
                  f"and in shift mode {endpoints['sma_tile']['shift']:,} and {endpoints['sma_top']['shift']:,}, "
                  "which adds the scan enable of each clock gate and, in the top, of each tile, free in that "
                  "mode."),
        "",
    ]
    for check in CHECKS:
        rows = []
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    slack, missed, start, end = sessions[(level, corner, mode)][check]
                    rows.append((level, mode, corner, f"{slack:+,.1f}", f"{missed:,}", f"``{start}``", f"``{end}``"))
        text += [check.capitalize(), "~" * len(check), "",
                 table(("Level", "Mode", "Corner", "Slack", "Missed", "Startpoint", "Endpoint"), rows), ""]

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                slack, start, end = sessions[("sma_top", corner, mode)][f"sram_{check}"]
                rows.append((mode, corner, check, f"{slack:+,.1f}", f"``{start}``", f"``{end}``"))
    text += ["Metadata SRAM paths", "~" * len("Metadata SRAM paths"), "",
             paragraph("The worst path of the top that starts at a metadata SRAM or ends at one of its inputs. "
                       "The SRAM's delays and its setup and hold times come from its typical view, scaled as the "
                       "top's constraints say, so these slacks are estimates."), "",
             table(("Mode", "Corner", "Check", "Slack", "Startpoint", "Endpoint"), rows), ""]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"ERROR  {error}")
        sys.exit(1)
