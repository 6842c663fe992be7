#!/usr/bin/env python3
"""Power of the routed block by unit, and its clock gates' enable duty.

Reads a sign-off run's per-instance power and switching activity together
with the final netlist. Exits 0 when the units add up to the run's total
power, 1 when they do not, and 2 when an input is missing or has a line
that cannot be read.
"""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

UNITS = [
    "tile buffer logic",
    "tile buffer macros",
    "gather",
    "blend",
    "MAC lanes",
    "MLP rest",
    "weight macro",
    "argmax and result",
    "packet and texel front ends",
    "top level",
    "clock tree",
    "flow cells, not attributable",
]

# first match wins
UNIT_NAMES = [
    ("tile buffer macros", r"u_buf[01]\.u_bank\d\.u_macro"),
    ("tile buffer logic", r"u_buf[01]\..*"),
    ("gather", r"u_gather\..*"),
    ("blend", r"u_blend\..*"),
    ("MAC lanes", r"u_mlp\.group_(one|two)\[\d+\]\.u_lane\..*"),
    ("weight macro", r"u_mlp\.u_weights\.u_macro"),
    ("MLP rest", r"u_mlp\..*"),
    ("argmax and result", r"u_(argmax|res_tx)\..*"),
    ("packet and texel front ends", r"u_(pkt_rx|tex_rx)\..*"),
    ("clock tree", r"clkbuf\w*|sram_clock_buffer\w*"),
    ("top level", r"(reset_stage1_n|core_rst_n|port_rst_n)\$\w+"),
]
UNIT_PATTERNS = [(unit, re.compile(pattern + r"$")) for unit, pattern in UNIT_NAMES]

# Repair, hold, port and scan enable buffers carry no unit in their name,
# nor do the cells that synthesis left at the top of the hierarchy.
FLOW_NAME = re.compile(r"(rebuffer|hold|remap|input|output|load_slew|scan_en_buffer_)[\d_]+$")
TOP_GLUE_NAME = re.compile(r"_\d+_(_\d+)?$")
# top-level cells that a functional ECO adds (eco1_NNNN), attributed like glue
ECO_TOP_NAME = re.compile(r"eco\d+_\d+$")
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")

# A buffer in front of a macro counts with the logic around the macro, so
# that the macro lines hold the macros alone.
LOGIC_OF = {"tile buffer macros": "tile buffer logic", "weight macro": "MLP rest"}

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out"}
MACRO_CELL = re.compile(r"fakeram\w*$")

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")$")

TOLERANCE_MW = 1e-6


class InputError(Exception):
    pass


def open_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Return cells {instance: cell}, pins {instance: [(pin, net)]} and ports {net: direction}."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open_text(path), flags=re.S)
    cells, pins, ports = {}, {}, {}
    modules = 0
    for statement in text.replace("endmodule", ";endmodule;").split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
            continue
        if first == "wire":
            continue
        if first in ("input", "output", "inout"):
            match = PORT.match(statement)
            if not match:
                raise InputError(f"{path}: unparsed port: {statement[:80]}")
            direction, high, low, name = match.groups()
            name = net_name(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        cell, instance, body = match.group(1), net_name(match.group(2)), match.group(3)
        connections = []
        for pin, nets in CONNECTION.findall(body):
            for net in nets.strip("{}").split(","):
                if net.strip():
                    connections.append((pin, net_name(net)))
        if not connections and body.strip():
            raise InputError(f"{path}: unparsed connections of {instance}")
        if instance in cells:
            raise InputError(f"{path}: instance {instance} appears twice")
        cells[instance] = cell
        pins[instance] = connections
    if modules != 1:
        raise InputError(f"{path}: expected one flat module, found {modules}")
    return cells, pins, ports


def read_instances(path):
    """Return {instance: (cell, internal, switching, leakage, total)} in watts."""
    lines = open_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise InputError(f"{path}: first line is not the expected header")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed power: {line[:80]}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
            raise InputError(f"{path}:{number}: the parts do not add up to the total: {line[:80]}")
        if fields[0] in power:
            raise InputError(f"{path}:{number}: instance {fields[0]} appears twice")
        power[fields[0]] = (fields[1], *values)
    if not power:
        raise InputError(f"{path}: no instance")
    return power


def read_activity(path):
    """Return {pin or port: (toggles per second, static probability)}."""
    activity = {}
    depth = 0
    for number, line in enumerate(open_text(path).split("\n"), start=1):
        if depth == 0 and not line.strip():
            continue
        match = ACTIVITY_LINE.match(line) if depth == 0 else None
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity: {line[:80]}")
            if name in activity:
                raise InputError(f"{path}:{number}: {name} is set twice")
            activity[name] = (rate, probability)
            continue
        # The loop that applies the figures in the power run is skipped whole.
        if depth == 0 and not line.startswith("foreach "):
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise InputError(f"{path}:{number}: unbalanced braces")
    if depth != 0:
        raise InputError(f"{path}: ends inside a block")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_fixed_power(config):
    """Return {macro cell: mW} from the sign-off configuration and the files it includes."""
    fixed = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        try:
            data = tomllib.loads(open_text(path))
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}")
        fixed.update(data.get("power", {}).get("macro_mw", {}))
        includes = data.get("include", [])
        for name in [includes] if isinstance(includes, str) else includes:
            pending.append(ROOT / name)
    return fixed


def read_report(path):
    try:
        report = json.loads(open_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    try:
        total = float(report["figures"]["power_mw"])
        macros = float(report["figures"]["macro_power_mw"])
        items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
        return total, macros, items["total"], report["verdict"]
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no power figures")


def unit_by_name(instance):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(instance):
            return unit
    return None


def attribute(cells, pins):
    """Return {instance: (unit, how)} for every cell of the netlist."""
    drivers, loads = {}, collections.defaultdict(list)
    for instance, connections in pins.items():
        for pin, net in connections:
            if pin in OUTPUT_PINS:
                drivers[net] = instance
            else:
                loads[net].append(instance)

    owner = {}
    pending = []
    for instance, cell in cells.items():
        if PHYSICAL_CELL.match(cell):
            owner[instance] = (None, "physical")
            continue
        if not any(pin in OUTPUT_PINS for pin, _ in pins[instance]):
            raise InputError(f"{instance} ({cell}) has no pin known as an output")
        unit = unit_by_name(instance)
        if unit:
            owner[instance] = (unit, "name")
        elif FLOW_NAME.match(instance) or TOP_GLUE_NAME.match(instance) or ECO_TOP_NAME.match(instance):
            pending.append(instance)
        else:
            raise InputError(f"{instance} ({cell}) has a name of no known kind")

    unresolved = set(pending)

    def reached(start, forward):
        units, seen, queue = set(), {start}, [start]
        while queue:
            instance = queue.pop()
            for pin, net in pins[instance]:
                if (pin in OUTPUT_PINS) != forward:
                    continue
                for other in loads[net] if forward else [drivers.get(net)]:
                    if other is None or other in seen:
                        continue
                    seen.add(other)
                    if other in unresolved:
                        queue.append(other)
                    elif owner[other][0]:
                        units.add(LOGIC_OF.get(owner[other][0], owner[other][0]))
        return units

    # A cell belongs to the unit that all its loads are in, looking through
    # other such cells. A cell that drives only ports takes its driver's unit.
    for instance in pending:
        units = reached(instance, forward=True)
        how = "loads"
        if not units:
            units = reached(instance, forward=False)
            how = "driver"
        if len(units) == 1:
            owner[instance] = (units.pop(), how)
        elif FLOW_NAME.match(instance):
            owner[instance] = ("flow cells, not attributable", "several units")
        else:
            owner[instance] = ("top level", "several units")
    return owner


def macro_driven_units(cells, pins, owner):
    """Units that drive a net ending on a macro pin."""
    units = set()
    driven = {net for instance, cell in cells.items() if MACRO_CELL.match(cell)
              for pin, net in pins[instance] if pin not in OUTPUT_PINS}
    for instance, connections in pins.items():
        for pin, net in connections:
            if pin in OUTPUT_PINS and net in driven and owner[instance][0]:
                units.add(owner[instance][0])
    return units


def clock_gates(cells, pins, activity):
    """Return [(group, instance, enable net, P(enable), share of clock edges passed)]."""
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    if clock_rate <= 0:
        raise InputError("no toggle rate for the clock port clk")
    gates = []
    for instance, cell in sorted(cells.items()):
        if not cell.startswith("ICG"):
            continue
        nets = dict(pins[instance])
        try:
            enable = activity[f"{instance}.ENA"]
            gated = activity[f"{instance}.GCLK"]
        except KeyError:
            raise InputError(f"no activity for the enable or output of {instance}")
        if instance.startswith("u_buf"):
            group = "tile buffer"
        elif re.match(r"u_mlp\.u_lane_(one|two)_gate\.", instance):
            group = "lane group"
        elif instance.startswith("u_mlp."):
            group = "other MLP"
        else:
            group = "other"
        gates.append((group, instance, nets.get("ENA", "?"), enable[1], gated[0] / clock_rate))
    if not gates:
        raise InputError("the netlist has no clock gate")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", default=ROOT / "build/signoff/hornbill_occ", type=Path,
                        help="sign-off run folder")
    parser.add_argument("--instances", type=Path, help="default RUN/power/instances.tsv")
    parser.add_argument("--activity", type=Path, help="default RUN/activity/activity.tcl")
    parser.add_argument("--report", type=Path, help="default RUN/report.json")
    parser.add_argument("--netlist", default=ROOT / "build/flow/6_final.v", type=Path)
    parser.add_argument("--config", default=ROOT / "signoff/hornbill_occ.toml", type=Path)
    args = parser.parse_args()
    instances_path = args.instances or args.run / "power/instances.tsv"
    activity_path = args.activity or args.run / "activity/activity.tcl"
    report_path = args.report or args.run / "report.json"

    try:
        signoff_total, signoff_macros, signoff_line, verdict = read_report(report_path)
        fixed = read_fixed_power(args.config)
        power = read_instances(instances_path)
        activity = read_activity(activity_path)
        cells, pins, _ = read_netlist(args.netlist)
        owner = attribute(cells, pins)
        estimated = macro_driven_units(cells, pins, owner)
        gates = clock_gates(cells, pins, activity)

        # the power run and the netlist must hold the same cells
        for instance, cell in cells.items():
            if instance not in power:
                raise InputError(f"{instance} of the netlist has no power in {instances_path}")
            if power[instance][0] != cell:
                raise InputError(f"{instance} is {cell} in the netlist, {power[instance][0]} in the power")
        for instance, (cell, *_, total) in power.items():
            if instance not in cells and (not PHYSICAL_CELL.match(cell) or total != 0.0):
                raise InputError(f"{instance} ({cell}) has power but is not in the netlist")
        for cell in {cell for cell in cells.values() if MACRO_CELL.match(cell)}:
            if cell not in fixed:
                raise InputError(f"no fixed power for the macro {cell} in {args.config}")
    except InputError as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        return 2

    # sums by unit, in mW
    rows = {unit: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for unit in UNITS}
    moved = collections.defaultdict(lambda: [0, 0.0])
    ways = collections.Counter()
    for instance, (unit, how) in owner.items():
        if unit is None:
            continue
        cell, internal, switching, leakage, cell_total = power[instance]
        row = rows[unit]
        row[0] += 1
        row[1] += 1e3 * internal
        row[2] += 1e3 * switching
        row[3] += 1e3 * leakage
        row[4] += fixed.get(cell, 0.0)
        row[5] += 1e3 * cell_total + fixed.get(cell, 0.0)
        if how != "name":
            kind = "flow" if FLOW_NAME.match(instance) else "top"
            ways[(kind, how)] += 1
            moved[(kind, unit)][0] += 1
            moved[(kind, unit)][1] += 1e3 * cell_total
    total = sum(row[5] for row in rows.values())
    macros = rows["tile buffer macros"][5] + rows["weight macro"][5]

    print(f"Power by unit on the sign-off run in {args.run}")
    print(f"sign-off verdict {verdict}, power: {signoff_line}")
    print()
    print(f"{'unit':30} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'fixed':>7} "
          f"{'total mW':>9} {'share':>7}")
    for unit in UNITS:
        count, internal, switching, leakage, fixed_mw, unit_total = rows[unit]
        mark = " e" if unit in estimated or fixed_mw else ""
        print(f"{unit:30} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {fixed_mw:7.2f} "
              f"{unit_total:9.3f} {100 * unit_total / total:6.2f}%{mark}")
    sums = [sum(row[k] for row in rows.values()) for k in range(5)]
    print(f"{'total':30} {sums[0]:6d} {sums[1]:9.3f} {sums[2]:9.3f} {sums[3]:8.3f} {sums[4]:7.2f} "
          f"{total:9.3f} {100.0:6.2f}% e")
    print("e: rests on the SRAMs' typical-only views or fixed powers, as a macro or as a driver of a macro pin")
    print()

    print("Flow cells (rebuffer, hold, remap, port, scan enable) and top-level synthesis cells by connectivity")
    for (kind, how), number in sorted(ways.items()):
        print(f"  {kind:4} {'by ' + how:17} {number:6d} cells")
    for (kind, unit), (number, value) in sorted(moved.items()):
        print(f"  {kind:4} into {unit:30} {number:6d} cells {value:8.3f} mW")
    print()

    print("Leakage by threshold flavour of the standard cells (macros apart)")
    flavours = collections.defaultdict(lambda: [0, 0.0])
    for instance, cell in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        flavour = {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"
        flavours[flavour][0] += 1
        flavours[flavour][1] += 1e3 * power[instance][3]
    for flavour in ("SLVT", "LVT", "RVT", "macro"):
        number, leakage = flavours[flavour]
        print(f"  {flavour:6} {number:6d} cells {leakage:8.3f} mW leakage")
    print()

    print("Clock gate enables (static probability of ENA, share of clock edges passed)")
    bias = [gate for gate in gates if ".bias_word[" in gate[1]]
    for group, instance, net, probability, passed in gates:
        if ".bias_word[" not in instance:
            print(f"  {group:12} {instance:45} {probability:8.4f} {passed:8.4f}  ENA on {net}")
    if bias:
        low = min(gate[3] for gate in bias)
        high = max(gate[3] for gate in bias)
        print(f"  {'other MLP':12} {len(bias)} bias word gates{'':27} {low:8.6f} to {high:.6f}")
    print()

    status = 0
    checks = [("total", total, signoff_total), ("macros", macros, signoff_macros)]
    for name, ours, theirs in checks:
        agrees = abs(ours - theirs) <= TOLERANCE_MW
        print(f"{name}: {ours:.6f} mW {'matches' if agrees else 'DIFFERS FROM'} the sign-off's {theirs:.6f} mW")
        if not agrees:
            status = 1
    print("POWER BY UNIT PASS" if status == 0 else "POWER BY UNIT FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
