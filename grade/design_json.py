#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py : design.json of the 1.0 GHz grade, from release 1.1's copy
# ----------------------------------------------------------------------------
# Writes the copy's design.json with clk at the grade's period, and with the
# grade's constraints as the flow's SDC. Files, bench, resets and the rest stay
# as the copy states them, so the grade is judged by release 1.1's bench. With
# --copy they are taken from another copy of the sources at the same places.

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design.json of the twice-patched copy")
    parser.add_argument("output", help="design.json of the grade")
    parser.add_argument("--clock", default="clk", help="clock port whose period changes")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--config", required=True, help="flow settings of the grade")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of the grade")
    parser.add_argument("--copy", nargs=2, metavar=("FROM", "TO"),
                        help="another copy of the sources, whose files replace those under FROM")
    args = parser.parse_args()

    source_text = Path(args.source).read_text()
    if args.copy:
        old, new = (folder.rstrip("/") + "/" for folder in args.copy)
        if old not in source_text:
            sys.exit(f"design_json: {args.source} names nothing under {old}")
        source_text = source_text.replace(old, new)
    design = json.loads(source_text)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"design_json: {args.source} has {len(clocks)} clocks on port {args.clock}, not 1")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    if "flow" not in design:
        sys.exit(f"design_json: {args.source} has no flow entry")
    design["flow"]["config"] = args.config
    design["flow"]["sdc"] = list(args.sdc)

    text = json.dumps(design, indent=2) + "\n"
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    if not output.exists() or output.read_text() != text:
        output.write_text(text)
    print(f"design_json: {args.output}, {args.clock} at {args.period_ns} ns")


if __name__ == "__main__":
    main()
