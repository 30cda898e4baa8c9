#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enable_verdict.py : verdict of the macro gate enable check
# ----------------------------------------------------------------------------
# Each log is one bench run with lp/enable_check.sv bound in. With --expect
# pass every run must pass the bench and report no enable without an open
# gate; with --expect miss the runs together must show at least one. A run
# that stops on the bench's own error prints its misses but no summary.

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"^ENABLE CHECK (\d+) edges, (\d+) enables without an open gate$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", choices=["pass", "miss"], required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failed = 0
    total_misses = 0
    for log in args.logs:
        lines = Path(log).read_text(errors="replace").splitlines()
        summaries = [SUMMARY.match(line) for line in lines if line.startswith("ENABLE CHECK")]
        shown = sum(1 for line in lines if line.startswith("ENABLE MISS"))
        name = Path(log).name.removesuffix(".log.run")
        if args.expect == "miss" and shown:
            print(f"miss  {name}: {shown} enables without an open gate shown")
            total_misses += shown
            continue
        if len(summaries) != 1 or summaries[0] is None:
            print(f"FAIL  {name}: no single readable ENABLE CHECK line")
            failed += 1
            continue
        edges, misses = (int(group) for group in summaries[0].groups())
        bench_passed = "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
        total_misses += misses
        if edges == 0:
            print(f"FAIL  {name}: no clk edge counted")
            failed += 1
        elif args.expect == "pass" and (misses or shown or not bench_passed):
            print(f"FAIL  {name}: {misses} enables without an open gate in {edges} edges, "
                  f"bench {'passed' if bench_passed else 'failed'}")
            failed += 1
        else:
            print(f"pass  {name}: {misses} enables without an open gate in {edges} edges")

    if args.expect == "miss" and total_misses == 0:
        print("FAIL  the faulty copy opened its gates for every enable")
        failed += 1
    if failed:
        sys.exit(1)
    print(f"enable check: {len(args.logs)} runs, {total_misses} enables without an open gate, as expected")


if __name__ == "__main__":
    main()
