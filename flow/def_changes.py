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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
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
        print(f"net {state:8s}  {name:28s} layers {' '.join(touched)}")

    print(f"def changes: {len(added)} cells added, {len(removed)} removed, {len(changed)} moved or "
          f"changed, {len(rerouted)} nets changed")
    print(f"def changes: layers with changed wires or vias: {' '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
