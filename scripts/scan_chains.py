#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import Connectivity, NetlistError, read_modules

SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(R|L|SL)$")
PASS_CELL = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINV)x")
SCAN_OUTPUT = re.compile(r"^scan_out\d+$")


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.views = {}
        self.top = top

    def view(self, name):
        if name not in self.views:
            self.views[name] = Connectivity(self.modules[name], self.modules)
        return self.views[name]

    def steps_from(self, level, net, path):
        """Every chain element reached from a net through buffers, inverters and
        hierarchy, as (kind, level, name, inversions, path)."""
        found = []
        pending = [(level, net, 0, path)]
        seen = set()
        while pending:
            level, net, inversions, path = pending.pop()
            if (level, net, tuple(path)) in seen:
                continue
            seen.add((level, net, tuple(path)))
            view = self.view(level)
            for port in view.ports_on.get(net, []):
                if view.module.directions.get(port) != "output" or not SCAN_OUTPUT.match(port):
                    continue
                if path:
                    parent_level, instance = path[-1]
                    parent = self.view(parent_level)
                    pending.append((parent_level, parent.pin_net(instance, port), inversions, path[:-1]))
                else:
                    found.append(("port", level, port, inversions, path))
            for instance, pin in view.loads.get(net, []):
                cell = view.cells[instance][0]
                if cell in self.modules:
                    child = self.view(cell)
                    pending.append((cell, child.net_of(pin), inversions, path + [(level, instance)]))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", level, instance, inversions, path))
                elif PASS_CELL.match(cell) or INVERTER.match(cell):
                    output = view.pin_net(instance, "Y")
                    pending.append((level, output, inversions + bool(INVERTER.match(cell)), path))
        return found

    def trace(self, chain):
        top = self.view(self.top)
        start = f"scan_in{chain}"
        if start not in top.module.directions:
            raise NetlistError(f"{self.top} has no port {start}")
        flops = []
        inversions = 0
        level, net, path = self.top, top.net_of(start), []
        while True:
            found = self.steps_from(level, net, path)
            if len(found) != 1:
                where = flops[-1][0] if flops else start
                names = [f"{kind} {name}" for kind, _, name, _, _ in found] or ["nothing"]
                raise NetlistError(f"chain {chain} forks or breaks after {where}: {', '.join(names)}")
            kind, level, name, extra, path = found[0]
            inversions += extra
            if kind == "port":
                if name != f"scan_out{chain}":
                    raise NetlistError(f"chain {chain} ends on {name}")
                return flops, inversions
            view = self.view(level)
            cell = view.cells[name][0]
            edge = SCAN_FLOP.match(cell).group(1)
            full_name = ".".join([instance for _, instance in path] + [name])
            flops.append((full_name, edge))
            inversions += 1
            if len(flops) > 100000:
                raise NetlistError(f"chain {chain} loops")
            net = view.pin_net(name, "QN")

    def scan_flops(self, level=None, prefix=""):
        level = level or self.top
        view = self.view(level)
        names = []
        for instance, (cell, pins) in view.cells.items():
            if cell in self.modules:
                names.extend(self.scan_flops(cell, prefix + instance + "."))
            elif SCAN_FLOP.match(cell):
                names.append(prefix + instance)
        return names


def shift_latency(flops):
    """Scan clock cycles from driving a bit on scan_in, just after a rising edge,
    to seeing it on scan_out just before a rising edge. Times count half cycles:
    rising edge n at 2n, falling edge n at 2n + 1."""
    time = 0
    for _, edge in flops:
        if edge == "H":
            time = time + 1 if time % 2 else time + 2
        else:
            time = time + 2 if time % 2 else time + 1
    return max(time, 0) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--table", required=True, help="chain, latency and inversion, read by the testbench")
    parser.add_argument("--order", required=True, help="every chain's flops in shift order")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlists}")
        tracer = Tracer(modules, arguments.top)
        chains = [tracer.trace(chain) for chain in range(arguments.chains)]
        on_chains = {name for flops, _ in chains for name, _ in flops}
        all_flops = tracer.scan_flops()
    except NetlistError as error:
        print(f"FAIL scan chains: {error}")
        return 1

    faults = []
    counts = {}
    for flops, _ in chains:
        for name, _ in flops:
            counts[name] = counts.get(name, 0) + 1
    faults += [f"{name} is on {count} chains" for name, count in counts.items() if count > 1]
    faults += [f"{name} is on no chain" for name in sorted(set(all_flops) - on_chains)]

    with open(arguments.table, "w") as table, open(arguments.report, "w") as report:
        table.write(f"{arguments.chains}\n")
        report.write(f"{'chain':>5} {'flops':>6} {'falling':>7} {'inversions':>10} {'latency':>7}  first ... last\n")
        for chain, (flops, inversions) in enumerate(chains):
            latency = shift_latency(flops)
            falling = sum(edge == "L" for _, edge in flops)
            table.write(f"{chain} {latency} {inversions % 2}\n")
            report.write(f"{chain:>5} {len(flops):>6} {falling:>7} {inversions:>10} {latency:>7}  "
                         f"{flops[0][0]} ... {flops[-1][0]}\n")
        report.write(f"\nscan flops in the netlist: {len(all_flops)}, on chains: {len(on_chains)}\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
    with open(arguments.order, "w") as order:
        order.write("# chain position edge flop\n")
        for chain, (flops, _) in enumerate(chains):
            for position, (name, edge) in enumerate(flops):
                order.write(f"{chain} {position} {'rising' if edge == 'H' else 'falling'} {name}\n")
    print(open(arguments.report).read(), end="")
    if faults:
        print(f"FAIL scan chains: {len(faults)} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
