#!/usr/bin/env python3

import argparse
import json
import re
import sys

# Cells of each unit over all its instances, from the units table of the plan
# (Link-level retry block: architecture plan, section Units). The rows marked x4
# there are totals over the four ports, since the top's rows add up to its 21,000,
# and the crossbar with its banks is spread over the four bank channels.
PLAN = {
    "llr_port": {
        "tx_fifo": 4600,
        "tx_link": 6500,
        "rx_link": 6500,
        "rx_fifo": 4500,
        "link_sync": 2000,
        "clock_reset": 200,
    },
    "llr_top": {
        "port_admission": 2000,
        "port_staging": 9500,
        "port_replay": 1500,
        "bank_channel": 5500,
        "rescale_ctrl": 800,
        "ahb_regs": 1500,
    },
}
LEVEL_PLAN = {"llr_port": 26000, "llr_top": 21000}
FLOP = re.compile(r"(DFF|SDF|DHL|DLL)")


def module_type(name):
    return re.sub(r"\$.*$", "", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser(description="Cells per unit and per level of a hierarchical synthesis.")
    parser.add_argument("stat_json", help="yosys 'stat -json' of the hierarchical netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="file for the table")
    args = parser.parse_args()

    with open(args.stat_json) as stream:
        modules = {name.lstrip("\\"): entry for name, entry in json.load(stream)["modules"].items()}
    if not modules:
        sys.exit("no modules in %s" % args.stat_json)

    totals = {}

    def total(name):
        if name not in totals:
            if name not in modules:
                sys.exit("module %s is instantiated but has no statistics" % name)
            cells = 0
            flops = 0
            # yosys already counts the area of submodules into each module's own.
            area = modules[name].get("area", 0.0)
            for cell_type, count in modules[name]["num_cells_by_type"].items():
                if cell_type in modules:
                    child = total(cell_type)
                    cells += count * child[0]
                    flops += count * child[1]
                else:
                    cells += count
                    if FLOP.match(cell_type):
                        flops += count
            totals[name] = (cells, flops, area)
        return totals[name]

    top_name = next((name for name in modules if module_type(name) == args.top), None)
    if top_name is None:
        sys.exit("top module %s not found" % args.top)

    units = {}
    glue_cells = 0
    glue_flops = 0
    for cell_type, count in modules[top_name]["num_cells_by_type"].items():
        if cell_type in modules:
            cells, flops, area = total(cell_type)
            unit = units.setdefault(module_type(cell_type), [0, 0, 0.0, 0])
            unit[0] += cells
            unit[1] += flops
            unit[2] += area
            unit[3] += count
        else:
            glue_cells += count
            if FLOP.match(cell_type):
                glue_flops += count

    plan = PLAN.get(args.top, {})
    lines = []
    lines.append("%-16s %5s %8s %7s %10s %8s %7s" % ("unit", "insts", "cells", "flops", "area_um2", "plan", "ratio"))
    for name in sorted(units, key=lambda unit: -units[unit][0]):
        cells, flops, area, count = units[name]
        estimate = plan.get(name)
        if estimate is None:
            lines.append("%-16s %5d %8d %7d %10.1f %8s %7s" % (name, count, cells, flops, area, "-", "-"))
        else:
            lines.append("%-16s %5d %8d %7d %10.1f %8d %7.2f" % (
                name, count, cells, flops, area, estimate, cells / estimate))
    lines.append("%-16s %5s %8d %7d %10s %8s %7s" % ("(top glue)", "", glue_cells, glue_flops, "", "", ""))
    level_cells, level_flops, level_area = total(top_name)
    level_plan = LEVEL_PLAN.get(args.top)
    lines.append("%-16s %5s %8d %7d %10.1f %8s %7s" % (
        args.top, "", level_cells, level_flops, level_area,
        level_plan if level_plan else "-",
        "%.2f" % (level_cells / level_plan) if level_plan else "-"))
    missing = sorted(set(plan) - set(units))
    if missing:
        lines.append("units of the plan not found: " + ", ".join(missing))

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")


if __name__ == "__main__":
    main()
