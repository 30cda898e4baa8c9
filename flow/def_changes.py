#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_changes.py : cells, nets and layers that differ between two layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROUTE     = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")
VIA       = re.compile(r"\)\s+([A-Za-z]\S*)\b(?!\s*\()")
SEGMENT   = re.compile(r"(?:ROUTED|NEW)\s+\S+((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)")
POINT     = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def sections(path):
    """Components and nets of a DEF, nets with their routing text."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as text:
        for line in text:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = word
                continue
            if word == "END":
                section = None
                current = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                    nets[current] = []
                elif current is not None:
                    nets[current].append(line.strip())
    if not components or not nets:
        sys.exit(f"def changes: FAIL no components or nets read from {path}")
    return components, nets


def route_layers(lines):
    layers = Counter()
    for line in lines:
        for layer in ROUTE.findall(line):
            layers[layer] += 1
        for via in VIA.findall(line):
            if via not in ("NEW", "ROUTED", "RECT", "VIRTUAL", "MASK"):
                layers[via] += 1
    return layers


# Wire length of a net in um, from the points of its routed segments.
def route_length(lines):
    length = 0
    for segment in SEGMENT.findall(" ".join(lines)):
        x = y = None
        for point_x, point_y in POINT.findall(segment):
            next_x = x if point_x == "*" else int(point_x)
            next_y = y if point_y == "*" else int(point_y)
            if x is not None:
                length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
    return length / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lengths", action="store_true", help="give each changed net's wire length")
    args = parser.parse_args()

    start_cells, start_nets = sections(args.start)
    final_cells, final_nets = sections(args.final)

    # ---------------------------------------------------------------- cells
    added   = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    changed = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name] != final_cells[name])
    for name in added:
        master, x, y, orient = final_cells[name]
        print(f"cell added    {name:28s} {master:24s} at {x / 1000:.3f} {y / 1000:.3f} {orient}")
    for name in removed:
        print(f"cell removed  {name:28s} {start_cells[name][0]}")
    for name in changed:
        print(f"cell changed  {name:28s} {start_cells[name]} to {final_cells[name]}")

    # ---------------------------------------------------------------- nets
    layers = Counter()
    rerouted = []
    lengths = [0.0, 0.0]
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name)
        after = final_nets.get(name)
        if before == after:
            continue
        rerouted.append(name)
        old_layers = route_layers(before or [])
        new_layers = route_layers(after or [])
        touched = sorted(set(old_layers) | set(new_layers),
                         key=lambda layer: (old_layers[layer] == new_layers[layer], layer))
        layers.update(layer for layer in set(old_layers) | set(new_layers)
                      if old_layers[layer] != new_layers[layer])
        state = "added" if before is None else "removed" if after is None else "changed"
        old_length = route_length(before or [])
        new_length = route_length(after or [])
        lengths = [lengths[0] + old_length, lengths[1] + new_length]
        length = f"  {old_length:7.1f} to {new_length:7.1f} um" if args.lengths else ""
        print(f"net {state:8s}  {name:28s}{length} layers {' '.join(touched)}")

    print(f"def changes: {len(added)} cells added, {len(removed)} removed, {len(changed)} moved or "
          f"changed, {len(rerouted)} nets changed")
    print(f"def changes: layers with changed wires or vias: {' '.join(sorted(layers))}")
    if args.lengths:
        print(f"def changes: wire of the changed nets {lengths[0]:.1f} um before, {lengths[1]:.1f} um after")


if __name__ == "__main__":
    main()
