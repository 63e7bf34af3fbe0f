#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import Connectivity, NetlistError, read_modules

# Cells outside the instance that are taken along when they drive one of its
# inputs: ties, and the buffers that placement and the clock tree insert.
TAKEN_ALONG = re.compile(r"^(TIEHI|TIELO|BUF|HB\d)x")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(net, ports):
    if net in ports:
        return ports[net]
    if net.startswith("1'b"):
        return net
    return "\\" + plain(net).replace(" ", "") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="instance path, as in u_clock_reset.u_rate_mux.")
    parser.add_argument("--module", required=True)
    parser.add_argument("--input", action="append", default=[], help="NAME=PORT of the netlist")
    parser.add_argument("--output", action="append", default=[], help="NAME=INSTANCE/PIN")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_modules([arguments.netlist])
        view = Connectivity(modules[arguments.top], modules)
        inputs = {}
        for entry in arguments.input:
            name, port = entry.split("=")
            if port not in view.module.directions:
                raise NetlistError(f"{arguments.top} has no port {port}")
            inputs[view.net_of(port)] = name
        outputs = {}
        for entry in arguments.output:
            name, pin = entry.split("=")
            instance, pin_name = pin.rsplit("/", 1)
            match = [cell for cell in view.cells if plain(cell) == instance]
            if not match:
                raise NetlistError(f"no instance {instance}")
            outputs[name] = view.pin_net(match[0], pin_name)

        chosen = [name for name in view.cells if plain(name).startswith(arguments.prefix)]
        if not chosen:
            raise NetlistError(f"no instance under {arguments.prefix}")
        used_inputs = set()
        pending = list(chosen)
        while pending:
            instance = pending.pop()
            cell, pins = view.cells[instance]
            for pin, bits in pins.items():
                for bit in bits:
                    net = view.net_of(bit)
                    if view.driver.get(net, (None,))[0] == instance or net.startswith("1'b"):
                        continue
                    if net in inputs:
                        used_inputs.add(net)
                        continue
                    driver = view.driver.get(net)
                    if driver is None:
                        raise NetlistError(f"{plain(instance)}/{pin} is on {plain(net)}, which is an unmapped port or undriven")
                    if driver[0] in chosen:
                        continue
                    if TAKEN_ALONG.match(view.cells[driver[0]][0]):
                        chosen.append(driver[0])
                        pending.append(driver[0])
                        continue
                    raise NetlistError(f"{plain(instance)}/{pin} is driven by {plain(driver[0])}, outside {arguments.prefix}")
        unused = set(inputs) - used_inputs
        if unused:
            raise NetlistError(f"inputs reach no cell under {arguments.prefix}: {sorted(inputs[net] for net in unused)}")
    except (NetlistError, KeyError, ValueError) as error:
        print(f"FAIL extract: {error}")
        return 1

    ports = dict(inputs)
    nets = set()
    lines = []
    for instance in chosen:
        cell, pins = view.cells[instance]
        connections = []
        for pin, bits in pins.items():
            if len(bits) != 1:
                print(f"FAIL extract: {plain(instance)}/{pin} is a bus")
                return 1
            net = view.net_of(bits[0])
            if net not in ports and not net.startswith("1'b"):
                nets.add(net)
            connections.append(f".{pin}({verilog_name(net, ports)})")
        lines.append(f"  {cell} {verilog_name(instance, {})}({', '.join(connections)});")

    with open(arguments.out, "w") as stream:
        names = list(inputs.values()) + list(outputs)
        stream.write(f"// Cells of {arguments.prefix.rstrip('.')} taken from {arguments.netlist} by scripts/extract_cells.py.\n")
        stream.write(f"module {arguments.module} ({', '.join(names)});\n")
        for name in inputs.values():
            stream.write(f"  input {name};\n")
        for name in outputs:
            stream.write(f"  output {name};\n")
        for net in sorted(nets):
            stream.write(f"  wire {verilog_name(net, {})};\n")
        stream.write("\n".join(lines) + "\n")
        for name, net in outputs.items():
            stream.write(f"  assign {name} = {verilog_name(net, ports)};\n")
        stream.write("endmodule\n")
    print(f"{len(chosen)} cells of {arguments.prefix.rstrip('.')} written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
