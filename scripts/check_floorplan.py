#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

MIRROR_X = {"N": False, "S": True, "FN": True, "FS": False}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BANK = re.compile(r"u_buf([01])\W+u_bank([0-3])\b")
WEIGHTS = re.compile(r"u_mlp\W+u_weights\b")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(paths):
    """Settings of the flow files in the order the flow reads them, the last value winning."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip('"')
    return settings


def read_pin_order(path):
    """Signal pins of an abstract LEF by edge, in their order along it (west to east, south to north)."""
    width = height = None
    centres = {}
    pin = use = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and width is None:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, use = words[1], None
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "RECT" and pin and use == "SIGNAL":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                centres[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if width is None or not centres:
        raise ValueError("%s has no SIZE or no signal pins" % path)
    return edge_order(centres, (0.0, 0.0, width, height))


def edge_order(centres, die):
    edges = {}
    for name, (x, y) in centres.items():
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        edges.setdefault(side, []).append((along, name))
    return {side: [name for along, name in sorted(entries)] for side, entries in edges.items()}


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin_use = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "block": False, "signal_x": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin_use = "SIGNAL"
                elif name and words[0] == "USE" and pin_use is not None:
                    pin_use = words[1]
                elif name and words[0] == "RECT" and pin_use == "SIGNAL":
                    macros[name]["signal_x"] += [float(words[1]), float(words[3])]
                elif name and words[0] == "END" and len(words) > 1 and words[1] != name:
                    pin_use = None if words[1] != "PORT" else pin_use
                elif name and words[0] == "OBS":
                    pin_use = None
    return macros


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    components = {}
    for words in statements(text, "COMPONENTS") or []:
        if words[0] != "-":
            continue
        entry = {"master": words[2], "placed": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                entry["orient"] = words[index + 5]
        components[words[1]] = entry
    design["components"] = components
    design["taps"] = [entry["placed"] for entry in components.values()
                      if entry["master"].startswith("TAPCELL") and entry["placed"]]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    pins = {}
    for words in statements(text, "PINS") or []:
        if words[0] != "-":
            continue
        entry = {"layer": None, "placed": None, "net": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[index + 1]
            elif word == "NET":
                entry["net"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                entry["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        pins[words[1]] = entry
    design["pins"] = pins

    special_layers = []
    for words in statements(text, "SPECIALNETS") or []:
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
                special_layers.append((words[0:2][-1], words[index + 1], int(words[index + 2]) / scale))
    design["special_layers"] = special_layers

    nets = {}
    net_layers = set()
    for words in statements(text, "NETS") or []:
        if words[0] != "-":
            continue
        connections = set()
        index = 2
        while index < len(words) and words[index] == "(":
            connections.add((words[index + 1], words[index + 2]))
            index += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                net_layers.add(words[position + 1])
        nets[words[1]] = connections
    design["nets"] = nets
    design["net_layers"] = net_layers
    return design


def box_of(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def pin_edge(component, lef):
    xs = lef[component["master"]]["signal_x"]
    width = lef[component["master"]]["size"][0]
    west = max(xs) < width / 2
    if MIRROR_X.get(component["orient"], False):
        west = not west
    return "west" if west else "east"


def overlaps(first, second, slack=1e-6):
    return (first[0] < second[2] - slack and second[0] < first[2] - slack
            and first[1] < second[3] - slack and second[1] < first[3] - slack)


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings file; give a configuration's own file after flow/settings.tcl")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="largest difference between chain lengths")
    parser.add_argument("--pin-order", help="abstract LEF whose pin order along each edge the layout must keep")
    parser.add_argument("--start", help="for an ECO, its start layout: cells placed there are held to the rules there")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(arguments.platform, "lef")
    lef = read_lef([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_64x256.lef")])
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    failures = Failures()

    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    die = placed["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    tolerance = 0.06

    # Utilization at floorplan
    area = 0.0
    for name, component in floorplan["components"].items():
        if not failures.check(component["master"] in lef, "no LEF for %s (%s)" % (component["master"], name)):
            continue
        width, height = lef[component["master"]]["size"]
        area += width * height
    fp_die = floorplan["die"]
    core_area = (fp_die[2] - fp_die[0] - 2 * margin) * (fp_die[3] - fp_die[1] - 2 * margin)
    utilization = 100.0 * area / core_area
    target = 100.0 * float(settings["target_utilization"])
    print("utilization at floorplan: %.1f%% (target %.0f +- 2)" % (utilization, target))
    failures.check(abs(utilization - target) <= 2.0, "utilization %.1f%% is off %.0f%% +- 2" % (utilization, target))

    # Core ratio, where the settings bound it
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    if settings.get("core_ratio_min") or settings.get("core_ratio_max"):
        low, high = float(settings["core_ratio_min"]), float(settings["core_ratio_max"])
        print("core: %.3f x %.3f um, ratio %.3f (%.2f to %.2f), long side east-west" % (
            core[2] - core[0], core[3] - core[1], ratio, low, high))
        failures.check(low <= ratio <= high, "core ratio %.3f is outside %.2f to %.2f" % (ratio, low, high))

    # Macros: orientation, pin edges, pairs and corners
    macros = {name: component for name, component in placed["components"].items()
              if lef.get(component["master"], {}).get("block")}
    banks = {}
    weights = None
    for name, component in macros.items():
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        box = box_of(component, lef)
        print("macro %-32s %-16s %-4s pins %s at (%.3f, %.3f)" % (name, component["master"], orient,
                                                                   pin_edge(component, lef), box[0], box[1]))
        failures.check(core[0] - 1e-6 <= box[0] and core[1] - 1e-6 <= box[1] and box[2] <= core[2] + 1e-6
                       and box[3] <= core[3] + 1e-6, "macro %s lies outside the core" % name)
        bank = BANK.search(name)
        if component["master"] == "fakeram_256x128" and bank:
            banks[(int(bank.group(1)), int(bank.group(2)))] = (name, component, box)
        elif component["master"] == "fakeram7_64x256" and WEIGHTS.search(name):
            weights = (name, component, box)
        else:
            failures.check(False, "macro %s is neither a tile bank nor the weight macro" % name)
    failures.check(len(banks) == 8, "found %d of 8 tile banks" % len(banks))
    for k in range(4):
        if (0, k) not in banks or (1, k) not in banks:
            continue
        west_name, west, west_box = banks[(0, k)]
        east_name, east, east_box = banks[(1, k)]
        failures.check(ORIENT_NAMES.get(west["orient"]) == "MY", "bank %s stands at %s, not MY" % (west_name, west["orient"]))
        failures.check(ORIENT_NAMES.get(east["orient"]) == "R0", "bank %s stands at %s, not R0" % (east_name, east["orient"]))
        failures.check(pin_edge(west, lef) == "east" and pin_edge(east, lef) == "west",
                       "bank pair %d does not face its channel" % k)
        channel = east_box[0] - west_box[2]
        failures.check(channel >= float(settings["min_row_width"]) + 2 * halo,
                       "bank pair %d channel of %.2f um is too narrow" % (k, channel))
        rows = [row for row in floorplan["rows"] if west_box[2] <= row[0] and row[2] <= east_box[0]
                and row[1] >= min(west_box[1], east_box[1])]
        untapped = [row for row in rows if not any(tap[1] == row[1] and row[0] <= tap[0] < row[2]
                                                    for tap in floorplan["taps"])]
        print("bank pair %d: channel %.2f um, %d rows of %.2f um, %d without a tap" % (
            k, channel, len(rows), max([row[2] - row[0] for row in rows] or [0]), len(untapped)))
        failures.check(rows, "bank pair %d has no rows in its channel" % k)
        failures.check(not untapped, "bank pair %d has %d channel rows without a tap" % (k, len(untapped)))
        for bank_name, bank_box in ((west_name, west_box), (east_name, east_box)):
            failures.check(bank_box[3] >= core[3] - tolerance, "bank %s is not on the north edge" % bank_name)
    # The M4 supply bars of banks standing back to back would break spacing.
    for k in (0, 2):
        if (1, k) in banks and (0, k + 1) in banks:
            gap = banks[(0, k + 1)][2][0] - banks[(1, k)][2][2]
            print("bank pairs %d and %d: back sides %.3f um apart" % (k, k + 1, gap))
            failures.check(gap >= float(settings["bank_back_gap"]) - 1e-6,
                           "bank pairs %d and %d stand %.3f um apart, under %s um" % (k, k + 1, gap, settings["bank_back_gap"]))
    if failures.check(weights is not None, "no weight macro"):
        name, component, box = weights
        failures.check(ORIENT_NAMES.get(component["orient"]) in ("R0", "MX"),
                       "weight macro stands at %s" % ORIENT_NAMES.get(component["orient"], component["orient"]))
        failures.check(pin_edge(component, lef) == "west", "weight macro pins face east")
        failures.check(box[2] >= core[2] - tolerance and box[1] <= core[1] + tolerance,
                       "weight macro is not in the south-east corner")

    # Read muxes: a cell fed by both banks of a pair belongs in that pair's channel
    start_cells = set(read_def(arguments.start)["components"]) if arguments.start else set()
    pin_nets = {}
    for net, connections in placed["nets"].items():
        for connection in connections:
            pin_nets[connection] = net
    for k in range(4):
        if (0, k) not in banks or (1, k) not in banks:
            continue
        feeds = {}
        for side in (0, 1):
            bank_name = banks[(side, k)][0]
            for bit in range(128):
                for instance, pin in placed["nets"].get(pin_nets.get((bank_name, "rd_out[%d]" % bit)), ()):
                    if instance != bank_name:
                        feeds.setdefault(instance, set()).add(side)
        muxes = [instance for instance, sides in feeds.items() if sides == {0, 1} and instance not in start_cells]
        left, right = banks[(0, k)][2][2], banks[(1, k)][2][0]
        bottom = min(banks[(0, k)][2][1], banks[(1, k)][2][1]) - halo
        astray = [name for name in muxes if not (left <= placed["components"][name]["placed"][0] <= right
                                                 and placed["components"][name]["placed"][1] >= bottom)]
        print("bank pair %d: %d read mux cells, %d outside the channel" % (k, len(muxes), len(astray)))
        failures.check(muxes or start_cells, "bank pair %d has no read mux cell" % k)
        failures.check(not astray, "bank pair %d has %d read mux cells outside its channel, such as %s" % (k, len(astray), astray[0] if astray else ""))

    # Keep-outs around macros, and the weight macro's pin-access channel
    keepouts = []
    for name, component in macros.items():
        box = box_of(component, lef)
        keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    if weights is not None:
        box = weights[2]
        keepouts.append(("pin-access channel", (box[0] - float(settings["weight_pin_channel"]), core[1], box[0], box[3] + halo)))
    macro_names = list(macros)
    for index, first in enumerate(macro_names):
        for second in macro_names[index + 1:]:
            failures.check(not overlaps(box_of(macros[first], lef), box_of(macros[second], lef)),
                           "macros %s and %s overlap" % (first, second))
    intruders = []
    for name, component in placed["components"].items():
        if name in macros or component["placed"] is None or component["master"] not in lef:
            continue
        box = box_of(component, lef)
        intruders += ["%s in the keep-out of %s" % (name, keepout_name)
                      for keepout_name, keepout in keepouts if overlaps(box, keepout)]
    print("cells in macro keep-outs: %d" % len(intruders))
    failures.check(not intruders, "%d cells lie in macro keep-outs: %s" % (len(intruders), "; ".join(intruders[:3])))

    # Pin sides by port group
    middle = None
    if (1, 1) in banks and (0, 2) in banks:
        middle = (banks[(1, 1)][2][2], banks[(0, 2)][2][0])
    groups = [(r"^(clk|rst_n|qry_.*|tex_.*)$", "north"), (r"^res_.*$", "south"), (r"^scan_.*$", "west")]
    side_count = {}
    for name, pin in placed["pins"].items():
        if name in ("VDD", "VSS") or pin["net"] in ("VDD", "VSS"):
            continue
        if not failures.check(pin["placed"] is not None, "pin %s is not placed" % name):
            continue
        x, y = pin["placed"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in groups if re.match(pattern, name)), None)
        side_count[side] = side_count.get(side, 0) + 1
        failures.check(wanted is not None, "pin %s belongs to no port group" % name)
        failures.check(side == wanted, "pin %s is on the %s edge, not %s" % (name, side, wanted))
        layer = settings["pin_layer_vertical"] if side in ("north", "south") else settings["pin_layer_horizontal"]
        failures.check(pin["layer"] == layer, "pin %s is on %s, not %s" % (name, pin["layer"], layer))
        if wanted == "north" and middle:
            overhang = float(settings.get("north_pin_overhang", 0))
            failures.check(middle[0] - overhang <= x <= middle[1] + overhang,
                           "pin %s is outside the middle channel and its %.1f um overhang" % (name, overhang))
        if wanted == "south" and weights is not None:
            failures.check((die[0] + die[2]) / 2 <= x <= weights[2][0], "pin %s is not under the MLP and argmax" % name)
    print("pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(side_count.items())))

    # Pin order along each edge against the reference abstract
    if arguments.pin_order:
        reference = read_pin_order(arguments.pin_order)
        placed_order = edge_order({name: pin["placed"] for name, pin in placed["pins"].items()
                                   if pin["placed"] is not None and name not in ("VDD", "VSS")
                                   and pin["net"] not in ("VDD", "VSS")}, die)
        for side in sorted(set(reference) | set(placed_order)):
            wanted, found = reference.get(side, []), placed_order.get(side, [])
            first = next((index for index, (a, b) in enumerate(zip(wanted, found)) if a != b), None)
            same = first is None and len(wanted) == len(found)
            print("pin order on the %s edge: %d pins, %s" % (side, len(found), "as in the reference" if same else "differs"))
            failures.check(same, "pins on the %s edge differ from the reference order%s" % (
                side, "" if first is None else " from %s (reference %s)" % (found[first], wanted[first])))

    # Routing layers
    signal_range = (layer_number(settings["signal_layer_bottom"]), layer_number(settings["signal_layer_top"]))
    supply_range = (layer_number(settings["supply_layer_bottom"]), layer_number(settings["supply_layer_top"]))
    failures.check(signal_range == (1, 7), "signal layers are %s-%s, not M1-M7" % signal_range)
    failures.check(supply_range == (8, 9), "supply layers are %s-%s, not M8-M9" % supply_range)
    for layer in placed["net_layers"]:
        number = layer_number(layer)
        failures.check(number is not None and signal_range[0] <= number <= signal_range[1], "signal wire on %s" % layer)
    strap_layers = set()
    for net, layer, width in placed["special_layers"]:
        number = layer_number(layer)
        if width >= 0.1:
            strap_layers.add(layer)
            failures.check(number is not None and supply_range[0] <= number <= supply_range[1],
                           "supply strap of %.3f um on %s" % (width, layer))
    print("supply strap layers: %s" % " ".join(sorted(strap_layers)))
    failures.check(strap_layers == {settings["supply_layer_bottom"], settings["supply_layer_top"]},
                   "supply straps on %s" % sorted(strap_layers))
    for name in ("VDD", "VSS"):
        pin = placed["pins"].get(name)
        failures.check(pin is not None and pin["layer"] == settings["supply_layer_top"],
                       "block pin %s is not on %s" % (name, settings["supply_layer_top"]))

    # Scan chains
    scan_flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDFH")}
    # Repair may put buffers or inverter pairs between a QN and the next SI.
    repeaters = {name for name, component in placed["components"].items()
                 if re.match(r"(BUF|INV|HB)", component["master"])}

    def reachable(net):
        found = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in placed["nets"].get(current, ()):
                if instance in repeaters and pin == "A":
                    output = pin_nets.get((instance, "Y"))
                    if output and output not in found:
                        found.add(output)
                        frontier.append(output)
        return found

    chains = []
    with open(arguments.chains) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0])
            else:
                failures.check(False, "chain file starts with %s" % words[0])
    count = int(settings["scan_chain_count"])
    failures.check(len(chains) == count, "%d chains, not %d" % (len(chains), count))
    failures.check(sorted(chain["index"] for chain in chains) == list(range(count)), "chain numbers are not 0 to %d" % (count - 1))
    seen = {}
    for chain in chains:
        k = chain["index"]
        failures.check(chain["in"] == "scan_in[%d]" % k and chain["out"] == "scan_out[%d]" % k,
                       "chain %d runs from %s to %s" % (k, chain["in"], chain["out"]))
        failures.check(chain["length"] == len(chain["flops"]), "chain %d lists %d flops, not %d" % (k, len(chain["flops"]), chain["length"]))
        previous = pin_nets.get(("PIN", chain["in"]))
        for flop in chain["flops"]:
            seen[flop] = seen.get(flop, 0) + 1
            net = pin_nets.get((flop, "SI"))
            if not failures.check(net is not None and previous is not None and net in reachable(previous),
                                  "chain %d breaks at %s/SI" % (k, flop)):
                break
            previous = pin_nets.get((flop, "QN"))
        else:
            failures.check(previous is not None and pin_nets.get(("PIN", chain["out"])) in reachable(previous),
                           "chain %d does not end on %s" % (k, chain["out"]))
    missing = scan_flops - set(seen)
    repeated = [flop for flop, times in seen.items() if times > 1]
    strangers = set(seen) - scan_flops
    failures.check(not missing, "%d scan flops are on no chain, such as %s" % (len(missing), next(iter(missing), "")))
    failures.check(not repeated, "%d flops are on more than one chain" % len(repeated))
    failures.check(not strangers, "%d chain entries are no scan flop, such as %s" % (len(strangers), next(iter(strangers), "")))
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths:
        print("scan chains: %d, %d flops, lengths %d to %d" % (len(chains), len(scan_flops), min(lengths), max(lengths)))
        failures.check(max(lengths) - min(lengths) <= arguments.chain_spread,
                       "chain lengths differ by %d" % (max(lengths) - min(lengths)))

    for item in failures.items:
        print("FAIL: %s" % item)
    print("floorplan check: %s" % ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
