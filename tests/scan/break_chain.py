#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py : netlist copy with one scan flop bypassed
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"break chain: FAIL {message}")


def instance_span(text, name):
    match = re.search(r"\s%s\s*\(" % re.escape(name), text)
    if match is None:
        fail(f"no instance {name}")
    return match.start(), text.index(");", match.start()) + 2


def pin_net(statement, pin):
    match = re.search(r"\.%s\(\s*(\\\S+|[^()\s]+)\s*\)" % pin, statement)
    if match is None:
        fail(f"no pin {pin} in {statement.split('(')[0].strip()}")
    return match


# ----------------------------------------------------------------------------
# Bypass
# ----------------------------------------------------------------------------
# The SI pin of the flop in the middle of the chain takes the net that feeds
# the SI pin of the flop before it, so that flop drops out of the chain.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int)
    parser.add_argument("--flop", help="the flop to bypass, in place of the middle of --chain")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    chains = json.loads(Path(args.chains).read_text())
    if args.flop:
        found = [(chain, chain["flops"].index(args.flop)) for chain in chains if args.flop in chain["flops"]]
        if not found:
            fail(f"{args.flop} is on no chain")
        chain, position = found[0]
        position += 1
        if position >= chain["length"]:
            fail(f"{args.flop} ends its chain")
        args.chain = chain["index"]
    elif args.chain is None:
        fail("give --chain or --flop")
    else:
        chain = chains[args.chain]
        position = chain["length"] // 2
    target = chain["instances"][position]
    bypassed = chain["instances"][position - 1]

    start, end = instance_span(text, bypassed)
    feed = pin_net(text[start:end], "SI").group(1)

    # An escaped name ends at white space, so it keeps a space before the ")".
    if feed.startswith("\\"):
        feed += " "

    start, end = instance_span(text, target)
    statement = text[start:end]
    match = pin_net(statement, "SI")
    statement = statement[:match.start(1)] + feed + statement[match.end(1):]
    Path(args.output).write_text(text[:start] + statement + text[end:])
    print(f"break chain: chain {args.chain} position {position}, {chain['flops'][position]} "
          f"takes SI from {feed.strip()}, bypassing {chain['flops'][position - 1]}")


if __name__ == "__main__":
    main()
