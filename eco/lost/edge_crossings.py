#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edge_crossings.py : changed nets' M6 wires over congested edges
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)")
POINT   = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def routed_nets(def_path, names):
    nets = {}
    current = None
    in_nets = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                if current in names:
                    nets[current] = []
            elif current in nets:
                nets[current].append(line)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="report of flow/def_changes.py")
    parser.add_argument("def_file", help="routed DEF after the change")
    parser.add_argument("edges", help="M6 edges of lp/layout_trace.tcl (m6_edges.tsv)")
    args = parser.parse_args()

    names = {line.split()[2] for line in open(args.changes) if line.startswith("net ")}
    edges = list(csv.DictReader(open(args.edges), delimiter="\t"))
    if not names or not edges:
        sys.exit("edge crossings: FAIL no changed nets or no edges read")

    nets = routed_nets(args.def_file, names)
    crossings = []
    xs, ys = [], []
    for name, lines in nets.items():
        for layer, points in SEGMENT.findall(" ".join(lines)):
            x = y = None
            path = []
            for point_x, point_y in POINT.findall(points):
                x = x if point_x == "*" else int(point_x) / 1000
                y = y if point_y == "*" else int(point_y) / 1000
                path.append((x, y))
                xs.append(x)
                ys.append(y)
            if layer != "M6" or len(path) < 2:
                continue
            (x1, y1), (x2, y2) = path[0], path[-1]
            for edge in edges:
                low_x, high_x = float(edge["x_low_um"]), float(edge["x_high_um"])
                low_y, high_y = float(edge["y_low_um"]), float(edge["y_high_um"])
                if min(x1, x2) <= high_x and max(x1, x2) >= low_x and min(y1, y2) <= high_y \
                        and max(y1, y2) >= low_y:
                    crossings.append((name, edge["edge"], low_x, low_y))

    for name, edge, x, y in crossings:
        print(f"edge crossings: {name} on M6 over edge {edge} at {x:.2f} {y:.2f} um")
    print(f"edge crossings: {len(nets)} changed nets within x {min(xs):.1f} to {max(xs):.1f} um, "
          f"y {min(ys):.1f} to {max(ys):.1f} um, {len(crossings)} M6 wires over the {len(edges)} edges")


if __name__ == "__main__":
    main()
