#!/usr/bin/env python3
# Traces the fan-in of instance pins or output ports in a flat gate netlist back
# to registers, macro outputs, input ports and constants.
import argparse
import re
import sys
from collections import defaultdict

# Registers whose asynchronous set or reset is traced further, because their
# output can change without a clock edge.
ASYNC_PINS = {"SETN", "RESETN"}


def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*(\w+)', line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    pin = None
    return directions


def tokens(text):
    pattern = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[(){},;.]|\d+")
    for match in pattern.finditer(text):
        yield match.group(0)


def constant_bits(word):
    width, value = word.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0]]
    number = int(value[1:].replace("_", ""), base)
    return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def expand(name, index, widths):
    if index:
        parts = [int(value) for value in re.findall(r"\d+", index)]
        if len(parts) == 1:
            return [f"{name}[{parts[0]}]"]
        high, low = parts
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    words = list(tokens(text))
    widths = {}
    inputs = set()
    instances = []
    position = 0

    def expression(start):
        bits = []
        index = start
        if words[index] == "{":
            index += 1
            while words[index] != "}":
                if words[index] == ",":
                    index += 1
                    continue
                more, index = expression(index)
                bits.extend(more)
            return bits, index + 1
        word = words[index]
        if "'" in word:
            return constant_bits(word), index + 1
        name = word[1:] if word.startswith("\\") else word
        select = None
        if index + 1 < len(words) and words[index + 1].startswith("["):
            select = words[index + 1]
            index += 1
        return expand(name, select, widths), index + 1

    while position < len(words):
        word = words[position]
        if word in ("input", "output", "wire", "inout"):
            kind = word
            position += 1
            span = None
            if words[position].startswith("["):
                span = [int(value) for value in re.findall(r"\d+", words[position])]
                position += 1
            while words[position] != ";":
                if words[position] != ",":
                    name = words[position].lstrip("\\")
                    if span:
                        widths[name] = tuple(span)
                    if kind == "input":
                        inputs.update(expand(name, None, widths))
                position += 1
            position += 1
            continue
        if word in ("module", "endmodule", "assign"):
            if word == "assign":
                sys.exit("assign statements are not handled")
            while position < len(words) and words[position] not in (";", "endmodule"):
                position += 1
            position += 1
            continue
        # cell instance: MASTER NAME ( .PIN(expr), ... );
        master = word
        name = words[position + 1].lstrip("\\")
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            pin = words[position + 1]
            if words[position + 3] == ")":
                pins[pin] = []
                position += 4
                continue
            bits, position = expression(position + 3)
            pins[pin] = bits
            position += 1
        position += 2
        instances.append((master, name, pins))
    return inputs, widths, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--partition", nargs="+", default=[])
    parser.add_argument("--pins", nargs="+", default=[])
    parser.add_argument("--outputs", nargs="+", default=[], help="output ports of the netlist's own module")
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    inputs, widths, instances = read_netlist(args.netlist)
    driver = {}
    cells = {}
    for master, name, pins in instances:
        if master not in directions:
            sys.exit(f"no Liberty for {master} ({name})")
        cells[name] = (master, pins)
        for pin, bits in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"{master} has no pin {pin}")
            if direction == "output":
                for bit in bits:
                    driver[bit] = (name, pin)

    targets = []
    for partition in args.partition:
        master, pins = cells[partition]
        targets.extend((f"{partition}/{group}", pins[group]) for group in args.pins)
    for port in args.outputs:
        targets.append((port, expand(port, None, widths)))

    sequential = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
    for label, bits in targets:
        starts = defaultdict(int)
        seen = set()
        stack = list(bits)
        through_async = set()
        registers = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("const"):
                starts[f"constant {net[-1]}"] += 1
            elif net in inputs:
                starts[f"input port {net}"] += 1
            elif net not in driver:
                starts[f"undriven {net}"] += 1
            else:
                instance, pin = driver[net]
                cell, cell_pins = cells[instance]
                if cell == "llr_port":
                    starts[f"partition output {instance}/{pin}"] += 1
                elif cell.startswith("fakeram"):
                    starts[f"SRAM output {cell}"] += 1
                elif sequential.match(cell):
                    starts[f"register {cell.split('_ASAP7')[0]}"] += 1
                    registers.add(instance)
                    for async_pin in ASYNC_PINS & set(cell_pins):
                        for bit in cell_pins[async_pin]:
                            if not bit.startswith("const"):
                                through_async.add(instance)
                                stack.append(bit)
                else:
                    for other, connected in cell_pins.items():
                        if directions[cell][other] == "input":
                            stack.extend(connected)
        print(f"{label}: {len(bits)} bits, {len(seen)} nets in the cone")
        for start, count in sorted(starts.items()):
            print(f"  {count:6d}  {start}")
        if len(registers) <= 16:
            for instance in sorted(registers):
                print(f"          {instance}")
        for instance in sorted(through_async):
            print(f"  traced through the asynchronous set/reset of {instance}")


if __name__ == "__main__":
    main()
