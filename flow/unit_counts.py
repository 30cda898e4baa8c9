#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_counts.py : cells, registers and area of each unit
# ----------------------------------------------------------------------------

import re
import sys
from collections import defaultdict
from pathlib import Path


def read_report(path):
    modules, name, top, whole = {}, None, None, None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = None if header.group(1) == "design hierarchy" else header.group(1)
            if name:
                modules[name] = {"cells": 0, "area": 0.0, "registers": 0, "macros": 0, "children": defaultdict(int)}
            continue
        top_line = re.search(r"Chip area for top module '\\?([^']+)'", line)
        if top_line:
            top = top_line.group(1)
        words = line.split()
        if name is None:
            if whole is None and len(words) == 3 and words[0].isdigit() and words[2] == "cells":
                whole = int(words[0])
            continue
        if len(words) != 3 or not words[0].isdigit():
            continue
        count = int(words[0])
        if words[2] == "cells":
            modules[name]["cells"] = count
            modules[name]["area"] = float(words[1])
        elif words[1] == "-":
            if words[2] not in ("ports", "submodules"):
                modules[name]["children"][words[2]] += count
        elif words[2].startswith(("DFF", "SDF")):
            modules[name]["registers"] += count
        elif words[2].startswith("fake"):
            modules[name]["macros"] += count
    return modules, top, whole


def totals(modules, name, memo):
    if name not in memo:
        own = modules[name]
        result = {key: own[key] for key in ("cells", "area", "registers", "macros")}
        for child, count in own["children"].items():
            below = totals(modules, child, memo)
            for key in result:
                result[key] += count * below[key]
        memo[name] = result
    return memo[name]


def unit_instances(netlist):
    names = set()
    for line in Path(netlist).read_text().splitlines():
        found = re.match(r"^\s*\w+\s+\\(u_\w+)\.", line)
        if found:
            names.add(found.group(1))
    return sorted(names)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_counts.py CELLS_BY_MODULE NETLIST")
    modules, top, hierarchy_cells = read_report(sys.argv[1])
    if not top:
        sys.exit(f"unit_counts: no top module in {sys.argv[1]}")
    memo = {}
    whole = totals(modules, top, memo)
    if whole["cells"] != hierarchy_cells:
        sys.exit(f"unit_counts: modules add up to {whole['cells']} cells, the report's hierarchy to {hierarchy_cells}")
    units = defaultdict(lambda: {"instances": 0, "cells": 0, "area": 0.0, "registers": 0, "macros": 0})
    for child, count in modules[top]["children"].items():
        base = child.split("$")[0]
        below = totals(modules, child, memo)
        units[base]["instances"] += count
        for key in ("cells", "area", "registers", "macros"):
            units[base][key] += count * below[key]
    own = modules[top]
    units[f"{top} (own)"] = {"instances": 1, "cells": own["cells"], "area": own["area"],
                             "registers": own["registers"], "macros": own["macros"]}

    print(f"{'unit':28} {'inst':>5} {'cells':>8} {'regs':>7} {'macros':>6} {'area um2':>10}")
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{name:28} {unit['instances']:5d} {unit['cells']:8d} {unit['registers']:7d} "
              f"{unit['macros']:6d} {unit['area']:10.1f}")
    print(f"{'total':28} {'':5} {whole['cells']:8d} {whole['registers']:7d} {whole['macros']:6d} {whole['area']:10.1f}")
    print(f"instances of units in the netlist: {' '.join(unit_instances(sys.argv[2]))}")


if __name__ == "__main__":
    main()
