#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline.py : core and die size from the netlist's area
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
TAP_MASTER = "TAPCELL_ASAP7_75t_R"
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_masters(path, known):
    masters = Counter()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in Path(path).read_text().splitlines():
        found = instance.match(line)
        if found and found.group(1) in known:
            masters[found.group(1)] += 1
    return masters


def scan_master(master):
    found = SCAN_TWIN.match(master)
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}" if found else master


def tap_area(width, height, distance, sizes):
    rows = round(height / ROW_HEIGHT)
    # Taps every 2 x distance along a row, and an endcap at both ends of each
    # row piece, with about three pieces to a row beside the macros.
    per_row = width / (2 * distance) + 5.5
    tap_width, tap_height = sizes[TAP_MASTER]
    return rows * per_row * tap_width * tap_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--aspect", type=float, required=True, help="width over height")
    parser.add_argument("--margin", type=float, required=True, help="die to core, um")
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="fixed core size in um; the utilization is then only reported")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    masters = netlist_masters(arguments.netlist, sizes)
    if not masters:
        sys.exit(f"outline: no known cell in {arguments.netlist}")

    cell_area = macro_area = 0.0
    macro_count = registers = 0
    for master, count in masters.items():
        width, height = sizes[scan_master(master)]
        if height > 10 * ROW_HEIGHT:
            macro_area += count * width * height
            macro_count += count
        else:
            cell_area += count * width * height
            registers += count if SCAN_TWIN.match(master) else 0

    share = arguments.utilization / 100.0
    width = height = 0.0
    taps = 0.0
    for _ in range(5):
        core = (cell_area + taps + macro_area) / share
        height = round(math.sqrt(core / arguments.aspect) / ROW_HEIGHT) * ROW_HEIGHT
        width = round(core / height / SITE_WIDTH) * SITE_WIDTH
        taps = tap_area(width, height, arguments.tap_distance, sizes)

    # frozen outline
    if arguments.core:
        width, height = arguments.core
        if abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6 \
                or abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6:
            sys.exit(f"outline: core {width} x {height} um is off the row and site grid")
        taps = tap_area(width, height, arguments.tap_distance, sizes)

    margin = round(arguments.margin / ROW_HEIGHT) * ROW_HEIGHT
    used = 100.0 * (cell_area + taps + macro_area) / (width * height)
    lines = [
        "# ----------------------------------------------------------------------------",
        "# outline.tcl : core and die of the block",
        "# ----------------------------------------------------------------------------",
        f"# cells {sum(masters.values()) - macro_count}, registers {registers}, macros {macro_count}",
        f"# cell area with scan {cell_area:.1f} um2, taps {taps:.1f} um2, macros {macro_area:.1f} um2",
        f"# utilization {used:.2f} % of a core of {width:.3f} x {height:.3f} um",
        f"set core_area [list {margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}]",
        f"set die_area  [list 0 0 {2 * margin + width:.3f} {2 * margin + height:.3f}]",
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:6]))


if __name__ == "__main__":
    main()
