#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_outputs.py : reset gates at output ports of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit(f"gate_outputs: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--gate", action="append", required=True, help="OUTPUT:RESET:PLACE")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    body_end = text.rfind("endmodule")
    if body_end < 0:
        fail(f"no endmodule in {args.netlist}")

    # Every pin on the output's net moves to the ungated net, and the gate alone
    # drives the port.
    wires = []
    gates = []
    for entry in args.gate:
        fields = entry.split(":")
        if len(fields) != 3:
            fail(f"gate '{entry}' is not OUTPUT:RESET:PLACE")
        port, reset = fields[:2]
        for name in (port, reset):
            if not re.search(rf"^\s*(output|input)\s+{re.escape(name)}\s*;", text, re.M):
                fail(f"{name} is not a one-bit port of the netlist")
        if re.search(rf"^\s*assign\b[^;]*\b{re.escape(port)}\b", text, re.M):
            fail(f"{port} appears in an assign statement")
        ungated = f"{port}_ungated"
        if re.search(rf"\b{re.escape(ungated)}\b", text):
            fail(f"the netlist already holds {ungated}")

        pins = re.compile(rf"(\.\w+\(\s*){re.escape(port)}(\s*\))")
        text, moved = pins.subn(rf"\g<1>{ungated}\g<2>", text)
        if moved == 0:
            fail(f"no pin drives or reads {port}")
        driven = len(re.findall(rf"\.(Y|QN?|CON|SN)\(\s*{re.escape(ungated)}\s*\)", text))
        if driven != 1:
            fail(f"{port} has {driven} drivers")
        body_end = text.rfind("endmodule")

        wires.append(f"  wire {ungated};\n")
        gates.append(f"  {args.cell} reset_gate_{port} (\n"
                     f"    .A({ungated}),\n"
                     f"    .B({reset}),\n"
                     f"    .Y({port})\n"
                     f"  );\n")
        print(f"gate_outputs: {port} gated by {reset}, {moved} pins moved to {ungated}")

    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if first_wire is None:
        fail("no wire declaration to add the ungated nets beside")
    text = (text[:first_wire.start()] + "\n" + "".join(wires) + text[first_wire.start():body_end]
            + "".join(gates) + text[body_end:])
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
