#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share_check.py : share of SLVT cells in a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLVT_LIMIT_PCT = 32.0
VT_SUFFIXES    = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL_ONLY  = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count_cells(path, macros):
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+\S+.*?^\s*endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"vt check: FAIL no module in {path}")
    counts = Counter()
    unknown = Counter()
    for master, _ in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", module.group(0), re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign") or master in macros:
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        for suffix, vt in VT_SUFFIXES.items():
            if master.endswith(suffix):
                counts[vt] += 1
                break
        else:
            unknown[master] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    counts, unknown = count_cells(args.netlist, set(args.macros))
    total = sum(counts.values())
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"vt check: FAIL cells of no known threshold: {names}")
        return 1
    if total == 0:
        print(f"vt check: FAIL no standard cell found in {args.netlist}")
        return 1

    for vt in ("RVT", "LVT", "SLVT"):
        print(f"vt check: {vt:<5} {counts[vt]:7d} cells {100.0 * counts[vt] / total:6.2f} %")
    share = 100.0 * counts["SLVT"] / total
    if share > SLVT_LIMIT_PCT:
        print(f"vt check: FAIL SLVT share {share:.2f} % over {SLVT_LIMIT_PCT:.0f} % of {total} cells")
        return 1
    print(f"vt check: passed, SLVT share {share:.2f} % of {total} cells, limit {SLVT_LIMIT_PCT:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
