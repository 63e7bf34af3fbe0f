#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import Connectivity, read_modules

def instance_span(text, name):
    """Start and end of the connection list of one instance."""
    escaped = re.escape(name.lstrip("\\"))
    match = re.search(r"(?:\\" + escaped + r"|\b" + escaped + r")\s+\(", text)
    if not match:
        raise SystemExit(f"no instance {name}")
    end = text.index(";", match.end())
    return match.end(), end


def pin_connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\s*\(([^()]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"{name} has no pin {pin}")
    return match


def flop_named(netlist, top, prefix):
    """The one flop whose name starts with the prefix."""
    view = Connectivity(read_modules([netlist])[top], {})
    found = [name for name, (cell, pins) in view.cells.items() if name.lstrip("\\").startswith(prefix) and "D" in pins]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} flops are named {prefix}*")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--swap-si", nargs=2, metavar="FLOP", help="swap the scan inputs of two flops")
    parser.add_argument("--tie-se", metavar="FLOP", help="tie the scan enable of one flop low")
    parser.add_argument("--unknown-d", metavar="FLOP", help="give a flop, named by the start of its name, an unknown input")
    parser.add_argument("--top", default="llr_port")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    if arguments.swap_si:
        first, second = (pin_connection(text, name, "SI") for name in arguments.swap_si)
        edits = sorted([(first.span(1), second.group(1)), (second.span(1), first.group(1))], reverse=True)
        for (start, end), net in edits:
            text = text[:start] + net + text[end:]
        print(f"scan inputs of {arguments.swap_si[0]} and {arguments.swap_si[1]} swapped")
    elif arguments.tie_se:
        match = pin_connection(text, arguments.tie_se, "SE")
        text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
        print(f"scan enable of {arguments.tie_se} tied low")
    elif arguments.unknown_d:
        flop = flop_named(arguments.netlist, arguments.top, arguments.unknown_d)
        match = pin_connection(text, flop, "D")
        text = text[:match.start(1)] + "1'bx" + text[match.end(1):]
        print(f"input of {flop} made unknown")
    else:
        parser.error("give --swap-si, --tie-se or --unknown-d")

    with open(arguments.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
