# ----------------------------------------------------------------------------
# equiv_netlist.py : netlist copies for the equivalence check
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Port removal
# ----------------------------------------------------------------------------
# A removed output stays in the module as a wire, so that the cells which drive
# it are still read.


def remove_ports(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("equiv_netlist: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_netlist: no port {port} in the module header")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv_netlist: no output declaration of {port}")
    return text


# ----------------------------------------------------------------------------
# Cell swap
# ----------------------------------------------------------------------------
# The first instance of the given cell, in file order, takes the other cell.
# Both cells must have the same pin names.


def swap_cell(text, old_cell, new_cell):
    instance = re.compile(r"^(\s*)" + re.escape(old_cell) + r"(\s+)(\S+)", re.M)
    found = instance.search(text)
    if found is None:
        sys.exit(f"equiv_netlist: no instance of {old_cell}")
    print(f"equiv_netlist: {found.group(3)} changed from {old_cell} to {new_cell}")
    return text[:found.start()] + found.group(1) + new_cell + found.group(2) + found.group(3) + text[found.end():]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--remove-port", nargs="+", default=[], metavar="PORT")
parser.add_argument("--swap", nargs=2, metavar=("OLD_CELL", "NEW_CELL"))
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    netlist = source.read()

netlist = remove_ports(netlist, arguments.remove_port)
if arguments.swap:
    netlist = swap_cell(netlist, *arguments.swap)

with open(arguments.output, "w") as target:
    target.write(netlist)
