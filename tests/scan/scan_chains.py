#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : scan chain order traced from a stitched netlist
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
OUTPUT_PINS    = {"QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP      = re.compile(r"^SDFH")
BUFFER         = re.compile(r"^(BUF|HB)")
INVERTER       = re.compile(r"^INV")
CLOCK_GATE     = re.compile(r"^ICG")
PHYSICAL_ONLY  = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OTHER_VT       = re.compile(r"_ASAP7_75t_(L|SL)\b")
FIRST_STAGE    = "stage1_q"
SPARE          = re.compile(r"^spare_")
INSTANCE       = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION     = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
STITCH_LINE    = re.compile(r"scan chain (\d+):\s+(\d+) flops, from (\S+) to (\S+)")


def fail(message):
    sys.exit(f"scan chains: FAIL {message}")


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_module(text):
    module = re.search(r"^\s*module\s+\S+.*?^\s*endmodule", text, re.S | re.M)
    if module is None:
        fail("no module in the netlist")
    if re.search(r"^\s*assign\b", module.group(0), re.M):
        fail("the netlist has assign statements, which the tracer does not follow")

    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(module.group(0)):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = dict(CONNECTION.findall(body))
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = name
    return instances, drivers


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_out port back to its scan_in port, over
# the flops' SI pins and any buffers or inverters that repair put on the path.
def trace(index, instances, drivers):
    net = f"scan_out[{index}]"
    target = f"scan_in[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while net != target:
        name = drivers.get(net)
        if name is None:
            fail(f"chain {index}: net {net} has no driver")
        if name in seen:
            fail(f"chain {index}: loop through {plain(name)}")
        seen.add(name)
        master, pins = instances[name]
        if SCAN_FLOP.match(master):
            flops.append(name)
            inverters += 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A")
        else:
            fail(f"chain {index}: {plain(name)} ({master}) is on the scan path")
        if net is None:
            fail(f"chain {index}: {plain(name)} has an open input on the scan path")
    flops.reverse()
    return {"index": index, "flops": [plain(flop) for flop in flops], "instances": flops,
            "length": len(flops), "inversions": inverters}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Spare flops are left off the chains on purpose, with their inputs tied and
# their output open. A spare that an ECO has put to use drives a net, and must
# then be on a chain like any other flop. The stitch step logs each chain's
# length and end flops, which must agree with the netlist.
def compare_with_stitch(chains, log_path):
    logged = {}
    for line in Path(log_path).read_text().splitlines():
        match = STITCH_LINE.search(line)
        if match:
            logged[int(match.group(1))] = (int(match.group(2)), plain(match.group(3)), plain(match.group(4)))
    errors = []
    if len(logged) != len(chains):
        errors.append(f"the stitch log lists {len(logged)} chains, the netlist has {len(chains)}")
    for chain in chains:
        entry = logged.get(chain["index"])
        if entry is None:
            continue
        found = (chain["length"], chain["flops"][0], chain["flops"][-1])
        if found != entry:
            errors.append(f"chain {chain['index']}: netlist {found}, stitch log {entry}")
    return errors


# Both clocks shift in phase in the bench, so a chain that changes clock would
# still pass there. Each flop's clock is therefore followed back to its port.
def clock_root(net, instances, drivers, roots):
    path = []
    while net not in roots:
        name = drivers.get(net)
        if name is None:
            roots[net] = net
            break
        master, pins = instances[name]
        path.append(net)
        if CLOCK_GATE.match(master):
            net = pins.get("CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A")
        else:
            fail(f"clock net {net} is driven by {plain(name)} ({master})")
        if net is None or len(path) > 64:
            fail(f"clock path through {plain(name)} does not reach a port")
    for step in path:
        roots[step] = roots[net]
    return roots[net]


def chain_clocks(chains, instances, drivers):
    errors = []
    roots = {}
    for chain in chains:
        clocks = {clock_root(instances[flop][1].get("CLK"), instances, drivers, roots)
                  for flop in chain["instances"]}
        chain["clocks"] = sorted(clocks)
        if len(clocks) != 1:
            errors.append(f"chain {chain['index']} mixes clocks {', '.join(sorted(clocks))}")
    return errors


def synchronizer_ends(chains):
    errors = []
    for chain in chains:
        for position in (-1, -2):
            flop = chain["flops"][position]
            if FIRST_STAGE in flop:
                errors.append(f"chain {chain['index']}: {flop} is position {position} from the end")
    return errors


def unchained_flops(chains, instances):
    chained = {flop for chain in chains for flop in chain["instances"]}
    spares = [name for name, (master, pins) in instances.items()
              if SCAN_FLOP.match(master) and SPARE.match(name) and not pins.get("QN")]
    missing = sorted(plain(name) for name, (master, _) in instances.items()
                     if SCAN_FLOP.match(master) and name not in chained and name not in spares)
    return spares, missing


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# The kit has logic models for its RVT cells only, so the simulation copy of
# the netlist names the RVT twin of every LVT and SLVT cell, and leaves out
# cells without logic.
def simulation_netlist(text):
    kept = []
    for statement in re.split(r"(?<=;)", text):
        match = re.match(r"\s*(\w+)\s", statement)
        if match and PHYSICAL_ONLY.match(match.group(1)):
            continue
        kept.append(statement)
    return OTHER_VT.sub("_ASAP7_75t_R", "".join(kept))


def write_header(chains, path):
    lengths   = ", ".join(str(chain["length"]) for chain in chains)
    inversion = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    Path(path).write_text(
        "localparam int CHAINS                 = %d;\n"
        "localparam int CHAIN_LENGTH  [CHAINS] = '{%s};\n"
        "localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % (len(chains), lengths, inversion))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--stitch-log")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    instances, drivers = read_module(text)
    chains = [trace(index, instances, drivers) for index in range(args.chains)]

    errors = chain_clocks(chains, instances, drivers) + synchronizer_ends(chains)
    if args.stitch_log:
        errors += compare_with_stitch(chains, args.stitch_log)
    spares, missing = unchained_flops(chains, instances)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, the first {missing[0]}")

    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']:5d} flops, {chain['inversions']:5d} inversions, "
              f"on {' '.join(chain['clocks'])}, from {chain['flops'][0]} to {chain['flops'][-1]}")

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "netlist.v").write_text(simulation_netlist(text))
    write_header(chains, out_dir / "chains.svh")
    (out_dir / "chains.json").write_text(json.dumps(chains, indent=1))

    for error in errors:
        print(f"scan chains: FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"scan chains: {sum(chain['length'] for chain in chains)} flops on {len(chains)} chains, "
          f"{len(spares)} spare flops off them")


if __name__ == "__main__":
    main()
