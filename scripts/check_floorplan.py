#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

# TARGETS
# Utilization of the partition, taps and repair buffers included. The core is sized
# for 58% of the final cell area. The clock tree and hold repair come after
# placement and added about 3 points in run port-gr-2, so the placed layout sits lower.
UTILIZATION_BAND = {"placed": (50.0, 58.0), "final": (55.0, 61.0)}
CHAIN_LIMIT = 1600
SLVT_LIMIT_PCT = 25.0
KEEPOUT_UM = 12.0
CHANNEL_LIMIT_UM = 10.0
FILLER = re.compile(r"^(FILLER|DECAP)")
KEEPOUT_ABOVE_MACROS_UM = 6.0
KEEPOUT_ROUTING = ["M1", "M2", "M3", "M4"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")

# Pin sides. A span is a share of the die width; "between" puts a group between two
# other groups of the same edge.
PORT_PINS = [
    {"ports": ["pcs_tx_*"], "edge": "bottom", "span": (0.0, 0.5)},
    {"ports": ["pcs_rx_*"], "edge": "bottom", "span": (0.5, 1.0)},
    {"ports": ["clk_pf", "clk_ph", "rst_port_n", "pcs_rate_*"], "edge": "bottom",
     "between": (["pcs_tx_*"], ["pcs_rx_*"])},
    {"ports": ["core_tx_*"], "edge": "top", "span": (0.0, 0.5)},
    {"ports": ["core_rx_*"], "edge": "top", "span": (0.5, 1.0)},
    {"ports": ["core_ack_seq*", "core_nack_*", "core_credit_ret*", "core_link_*", "core_rate_*",
               "core_clk_*", "core_evt_*"], "edge": "top",
     "between": (["core_tx_*"], ["core_rx_*"])},
    {"ports": ["clk_core", "rst_core_n", "scan_*"], "edge": "top"},
]
TOP_PINS = [
    {"ports": ["ahb_*", "hclk", "rst_ahb_n", "scan_clk"], "edge": "left"},
] + [
    rule for port in range(4) for rule in (
        {"ports": ["pcs%d_*" % port, "clk_pf%d" % port, "clk_ph%d" % port, "rst_port%d_n" % port],
         "edge": "bottom", "over": "u_port%d" % port},
        {"ports": ["sw%d_*" % port], "edge": "top", "over": "u_port%d" % port},
    )
]
LEVELS = {
    "llr_port": {"pins": PORT_PINS, "chains": 8, "utilization": True, "keepout": False},
    "llr_top": {"pins": TOP_PINS, "chains": 11, "utilization": False, "keepout": True},
}


# READERS

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words == ["END", pin]:
                    pin = None
                elif name and words == ["END", name]:
                    name = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}, "special": [], "rows": [],
              "blockages": [], "routed": []}
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, count_x * step_x / units if count_x > 1 else 0.0))
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "location": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    for item in statements(text, "PINS"):
        name = unescape(item.split()[1])
        layers = re.findall(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        box = None
        if placed and shape:
            x, y = int(placed.group(2)), int(placed.group(3))
            x0, y0, x1, y1 = (int(value) for value in shape.groups())
            box = [(x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units]
        design["pins"][name] = {
            "layers": layers,
            "location": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "box": box,
            "use": use.group(1) if use else "SIGNAL",
        }
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        design["nets"][name] = [(unescape(instance), pin) for instance, pin in
                                re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])]
        design["routed"] += re.findall(r"(?:ROUTED|NEW) (\S+)", item)
    for item in statements(text, "SPECIALNETS"):
        design["special"] += re.findall(r"(?:ROUTED|NEW) (\S+)", item)
    for item in statements(text, "BLOCKAGES"):
        layer = re.search(r"- LAYER (\S+)", item)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            design["blockages"].append({
                "kind": "routing" if layer else "placement",
                "layer": layer.group(1) if layer else None,
                "box": [int(value) / units for value in box],
            })
    return design


# CHECKS

class Findings:
    def __init__(self):
        self.failed = []
        self.passed = []

    def check(self, name, faults, detail=""):
        if faults:
            self.failed.append(name)
            print("FAIL %s" % name)
            for fault in faults[:10]:
                print("     %s" % fault)
            if len(faults) > 10:
                print("     ... %d more" % (len(faults) - 10))
        else:
            self.passed.append(name)
            print("pass %s%s" % (name, ("  (%s)" % detail) if detail else ""))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_edge(box, die):
    for edge, on_edge in (("bottom", box[1] <= die[1]), ("top", box[3] >= die[3]),
                          ("left", box[0] <= die[0]), ("right", box[2] >= die[2])):
        if on_edge:
            return edge
    return "inside"


def check_pins(design, masters, rules):
    die = design["die"]
    width = die[2] - die[0]
    faults = []
    for rule in rules:
        names = [name for name, pin in design["pins"].items()
                 if matches(name, rule["ports"]) and pin["use"] == "SIGNAL"]
        if not names:
            faults.append("no pin matches %s" % " ".join(rule["ports"]))
            continue
        for name in names:
            location = design["pins"][name]["location"]
            if location is None:
                faults.append("%s is not placed" % name)
                continue
            edge = pin_edge(design["pins"][name]["box"], die)
            if edge != rule["edge"]:
                faults.append("%s is on the %s edge, not the %s edge" % (name, edge, rule["edge"]))
            share = (location[0] - die[0]) / width
            if "span" in rule and not rule["span"][0] <= share <= rule["span"][1]:
                faults.append("%s at x = %.2f um lies outside its half" % (name, location[0]))
            if "over" in rule:
                box = component_box(design, masters, rule["over"])
                if box and not box[0] <= location[0] <= box[2]:
                    faults.append("%s at x = %.2f um is not under %s" % (name, location[0], rule["over"]))
        if "between" in rule:
            west = [design["pins"][name]["location"][0] for name in design["pins"]
                    if matches(name, rule["between"][0]) and design["pins"][name]["location"]]
            east = [design["pins"][name]["location"][0] for name in design["pins"]
                    if matches(name, rule["between"][1]) and design["pins"][name]["location"]]
            for name in names:
                x = design["pins"][name]["location"][0]
                if west and east and not max(west) < x < min(east):
                    faults.append("%s at x = %.2f um is not between its neighbours" % (name, x))
    return faults


def component_box(design, masters, name):
    component = design["components"].get(name)
    if not component or not component["location"]:
        return None
    width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + width, y + height]


def core_area(design):
    rows = design["rows"]
    if not rows:
        return None
    row_height = sorted({y for _, y, _ in rows})
    height = row_height[1] - row_height[0] if len(row_height) > 1 else 0.27
    return sum(length * height for _, _, length in rows)


def check_utilization(design, masters, settings, stage):
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if master["class"].startswith(("BLOCK", "PAD")) or FILLER.match(component["master"]):
            continue
        area += master["size"][0] * master["size"][1]
    core = settings.get("core_um2") or core_area(design)
    if unknown:
        return ["no LEF for " + ", ".join(sorted(unknown)[:5])], ""
    if not core:
        return ["the DEF has no rows"], ""
    utilization = 100.0 * area / core
    low, high = UTILIZATION_BAND[stage]
    faults = [] if low <= utilization <= high else [
        "utilization %.1f%% lies outside %.0f%% to %.0f%%" % (utilization, low, high)]
    return faults, "%.1f%% of %.0f um2" % (utilization, core)


def check_flavors(design, masters):
    cells = [component["master"] for component in design["components"].values()
             if masters.get(component["master"], {}).get("class") in ("CORE", "CORE TIEHIGH", "CORE TIELOW")]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    if not cells:
        return ["no standard cells"], ""
    share = 100.0 * slvt / len(cells)
    faults = [] if share <= SLVT_LIMIT_PCT else [
        "%d of %d cells (%.1f%%) are SLVT, more than %.0f%%" % (slvt, len(cells), share, SLVT_LIMIT_PCT)]
    return faults, "%.1f%% SLVT" % share


def check_layers(design, settings, limits):
    routing = limits.get("routing", {})
    top = routing.get("top_layer")
    supply = routing.get("top_supply_layer", top)
    faults = []
    if top is None:
        return ["the limits give no routing.top_layer"]
    rank = LAYER_ORDER.index
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        if rank(highest) > rank(top):
            faults.append("the flow routes %s up to %s, above %s" % (key.split("_")[0], highest, top))
    if settings["top_layer"] != top:
        faults.append("the flow's top layer is %s, the specification's %s" % (settings["top_layer"], top))
    if settings["supply_layer"] != supply:
        faults.append("the flow's supply pins are on %s, the specification's on %s" % (settings["supply_layer"], supply))
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            limit = supply if pin["use"] in ("POWER", "GROUND") else top
            if rank(layer) > rank(limit):
                faults.append("pin %s is on %s, above %s" % (name, layer, limit))
        if pin["use"] in ("POWER", "GROUND") and set(pin["layers"]) != {supply}:
            faults.append("supply pin %s is on %s, not on %s alone" % (name, " ".join(sorted(set(pin["layers"]))), supply))
    for layer in set(design["special"]):
        if layer in LAYER_ORDER and rank(layer) > rank(supply):
            faults.append("supply wiring on %s, above %s" % (layer, supply))
    for layer in set(design["routed"]):
        if layer in LAYER_ORDER and rank(layer) > rank(top):
            faults.append("signal wiring on %s, above %s" % (layer, top))
    return faults


def check_macros(design, masters, level):
    faults = []
    orientation = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
    blocks = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    if level == "llr_port":
        return ["macro %s in the partition" % name for name in blocks], "no macros"
    banks = sorted((component["location"][0], name) for name, component in blocks.items()
                   if component["master"] == "fakeram7_256x256" and component["location"])
    if len(banks) != 8:
        faults.append("%d fakeram7_256x256 macros placed, 8 expected" % len(banks))
    for index, (_, name) in enumerate(banks):
        wanted = "MY" if index % 2 == 0 else "R0"
        got = orientation.get(blocks[name]["orient"], blocks[name]["orient"])
        if got != wanted:
            faults.append("%s is %s, the %s macro of its bank must be %s" % (
                name, got, "left" if wanted == "MY" else "right", wanted))
    for name, component in blocks.items():
        if component["master"] == "llr_port" and orientation.get(component["orient"]) != "R0":
            faults.append("partition %s is %s, not R0" % (name, component["orient"]))
    return faults, "%d macros" % len(blocks)


def check_channels(design, masters):
    boxes = []
    for name, component in design["components"].items():
        if component["master"] != "llr_port" or not component["location"]:
            continue
        width, height = masters["llr_port"]["size"]
        x, y = component["location"]
        boxes.append((x, x + width, y, y + height, name))
    if len(boxes) != 4:
        return ["%d partitions placed, 4 expected" % len(boxes)], ""
    boxes.sort()
    faults = []
    gaps = []
    for left, right in zip(boxes, boxes[1:]):
        gap = right[0] - left[1]
        gaps.append(gap)
        if gap > CHANNEL_LIMIT_UM or gap < 0:
            faults.append("channel between %s and %s is %.2f um, limit %.0f um" % (
                left[4], right[4], gap, CHANNEL_LIMIT_UM))
        if left[2] != right[2]:
            faults.append("%s and %s do not share a row" % (left[4], right[4]))
    return faults, "channels of " + ", ".join("%.2f" % gap for gap in gaps) + " um"


def check_keepout(design, masters):
    placement = [blockage["box"] for blockage in design["blockages"] if blockage["kind"] == "placement"]
    keepouts = [box for box in placement
                if abs(box[2] - box[0] - KEEPOUT_UM) < 0.01 and abs(box[3] - box[1] - KEEPOUT_UM) < 0.01]
    if len(keepouts) != 1:
        return ["%d placement blockages of %.0f x %.0f um, one expected" % (len(keepouts), KEEPOUT_UM, KEEPOUT_UM)]
    box = keepouts[0]
    faults = []
    layers = {blockage["layer"] for blockage in design["blockages"]
              if blockage["kind"] == "routing" and blockage["box"] == box}
    for layer in KEEPOUT_ROUTING:
        if layer not in layers:
            faults.append("the keep-out has no routing blockage on %s" % layer)
    banks = sorted(component_box(design, masters, name) for name, component in design["components"].items()
                   if component["master"] == "fakeram7_256x256" and component["location"])
    if len(banks) >= 4:
        row_top = max(bank[3] for bank in banks)
        gap = (banks[1][2] + banks[2][0]) / 2
        if abs(box[1] - row_top - KEEPOUT_ABOVE_MACROS_UM) > 0.5:
            faults.append("the keep-out starts %.2f um above the macro row, not %.0f um" % (
                box[1] - row_top, KEEPOUT_ABOVE_MACROS_UM))
        if abs((box[0] + box[2]) / 2 - gap) > 0.5:
            faults.append("the keep-out is centred at x = %.2f um, the gap between banks 0 and 1 at %.2f um" % (
                (box[0] + box[2]) / 2, gap))
    for name in design["components"]:
        cell = component_box(design, masters, name)
        if cell and cell[0] < box[2] and box[0] < cell[2] and cell[1] < box[3] and box[1] < cell[3]:
            faults.append("%s lies in the keep-out" % name)
    return faults


def check_chains(design, masters, count):
    loads = defaultdict(list)
    drivers = {}
    pin_nets = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance == "PIN":
                pin_nets[pin] = net
                continue
            master = masters.get(design["components"].get(instance, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    def master_of(instance):
        return design["components"].get(instance, {}).get("master", "")

    def output_net(instance):
        for pin, direction in masters.get(master_of(instance), {}).get("pins", {}).items():
            if direction == "OUTPUT" and (instance, pin) in net_of:
                return net_of[(instance, pin)]
        return None

    # The next element of a chain is the first scan input or scan output reached
    # through buffers and inverters alone.
    def next_elements(net, output):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" and pin == output:
                    found.append(("PIN", pin))
            for instance, pin in loads[current]:
                if pin == "SI" and SCAN_FLOP.match(master_of(instance)):
                    found.append((instance, pin))
                elif BUFFER.match(master_of(instance)):
                    following = output_net(instance)
                    if following:
                        pending.append(following)
        return found

    # Clock gates pass the tree on from their CLK pin.
    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        while net in drivers:
            driver = drivers[net][0]
            if CLOCK_GATE.match(master_of(driver)):
                net = net_of.get((driver, "CLK"))
            elif BUFFER.match(master_of(driver)):
                net = net_of.get((driver, "A"))
            else:
                return driver
        return net

    faults = []
    on_chain = set()
    lengths = []
    for chain in range(count):
        start = pin_nets.get("scan_in%d" % chain)
        if start is None:
            faults.append("scan_in%d is missing or unconnected" % chain)
            continue
        output = "scan_out%d" % chain
        members = []
        net = start
        while True:
            found = next_elements(net, output)
            if len(found) != 1:
                faults.append("chain %d forks or breaks after %d flops (%d successors)" % (chain, len(members), len(found)))
                break
            instance, _ = found[0]
            if instance == "PIN":
                break
            if instance in on_chain:
                faults.append("chain %d loops back to %s" % (chain, instance))
                break
            on_chain.add(instance)
            members.append(instance)
            net = output_net(instance)
        roots = {clock_root(member) for member in members}
        lengths.append(len(members))
        if len(members) > CHAIN_LIMIT:
            faults.append("chain %d holds %d flops, more than %d" % (chain, len(members), CHAIN_LIMIT))
        if len(roots) > 1:
            faults.append("chain %d spans clock trees rooted at %s" % (chain, ", ".join(sorted(map(str, roots)))))
    stray = [name for name, component in design["components"].items()
             if SCAN_FLOP.match(component["master"]) and name not in on_chain]
    if stray:
        faults.append("%d scan flops on no chain, first %s" % (len(stray), stray[0]))
    return faults, "chains of " + ", ".join(str(length) for length in lengths) + " flops"


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="the flow settings written by the place stage")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEFs beyond the kit's cells")
    parser.add_argument("--stage", choices=sorted(UTILIZATION_BAND), default="placed")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(kit, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")]
    masters = read_lef(lefs + args.lef)
    design = read_def(args.def_path)
    with open(args.settings) as stream:
        settings = json.load(stream)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    level = LEVELS[args.level]
    if settings.get("level") != args.level:
        sys.exit("the settings are for %s, not %s" % (settings.get("level"), args.level))

    findings = Findings()
    if level["utilization"]:
        faults, detail = check_utilization(design, masters, settings, args.stage)
        findings.check("utilization", faults, detail)
    if level["keepout"]:
        findings.check("keep-out", check_keepout(design, masters))
        faults, detail = check_channels(design, masters)
        findings.check("channels", faults, detail)
    findings.check("pin sides", check_pins(design, masters, level["pins"]))
    faults, detail = check_macros(design, masters, args.level)
    findings.check("macro orientation", faults, detail)
    faults, detail = check_chains(design, masters, level["chains"])
    findings.check("scan chains", faults, detail)
    faults, detail = check_flavors(design, masters)
    findings.check("threshold voltages", faults, detail)
    findings.check("routing layers", check_layers(design, settings, limits))

    print("%d passed, %d failed" % (len(findings.passed), len(findings.failed)))
    sys.exit(1 if findings.failed else 0)


if __name__ == "__main__":
    main()
