#!/usr/bin/env python3
"""Checks the hand-off LEF and Liberty views against the final netlist and layout."""

import argparse
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# Point at which the tables are compared: a 20 ps transition on every pin
# and the 10 fF load that the constraints put on each output.
TRANSITION_PS = 20.0
LOAD_FF = 10.0


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def netlist_ports(path, top):
    ports = {}
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
            elif in_top:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    kind, high, low, name = match.groups()
                    width = (int(high), int(low)) if high is not None else None
                    for bit in expand(name, width):
                        ports[bit] = kind
                elif line.startswith("endmodule"):
                    break
    return ports


def lef_pins(path):
    pins = {}
    size = None
    current = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = {"direction": None, "use": None, "layers": set()}
                pins[words[1]] = current
            elif current is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                current = None
            elif current is not None and words[0] == "DIRECTION":
                current["direction"] = words[1].lower()
            elif current is not None and words[0] == "USE":
                current["use"] = words[1]
            elif current is not None and words[0] == "LAYER":
                current["layers"].add(words[1])
    return size, pins


def def_pins(path):
    """Die size and pin layers from the final DEF."""
    die = None
    layers = {}
    name = None
    with open(path) as design:
        for line in design:
            if line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                break
        for line in design:
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                name = match.group(1)
                layers[name] = set()
            for layer in re.findall(r"\+ LAYER (\S+)", line):
                layers[name].add(layer)
    return die, layers


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse_group(items, position):
    """Parses statements up to the closing brace; returns (attributes, groups, position)."""
    attributes = {}
    groups = []
    while position < len(items) and items[position] != "}":
        name = items[position]
        position += 1
        if items[position] == ":":
            value = items[position + 1].strip('"')
            attributes[name] = value
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        if items[position] != "(":
            raise ValueError(f"unexpected token after {name}: {items[position]}")
        close = items.index(")", position)
        arguments = [item.strip('"') for item in items[position + 1:close] if item != ","]
        position = close + 1
        if position < len(items) and items[position] == "{":
            body, children, position = parse_group(items, position + 1)
            groups.append((name, arguments, body, children))
            position += 1
        else:
            attributes.setdefault(name, arguments)
            if position < len(items) and items[position] == ";":
                position += 1
    return attributes, groups, position


def liberty(path):
    _, groups, _ = parse_group(tokens(Path(path).read_text()), 0)
    return groups[0]


def interpolate(indices, values, point):
    """Linear interpolation along one axis, clamped to the table."""
    if len(indices) == 1:
        return values[0]
    point = min(max(point, indices[0]), indices[-1])
    for index in range(len(indices) - 1):
        if point <= indices[index + 1]:
            low, high = indices[index], indices[index + 1]
            share = (point - low) / (high - low) if high > low else 0.0
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def table_value(table, templates):
    arguments, attributes = table
    numbers = lambda text: [float(value) for value in text.split(",")]
    rows = [numbers(row) for row in attributes["values"]]
    template = templates.get(arguments[0], {})

    def point(axis):
        variable = template.get(f"variable_{axis}", "")
        return LOAD_FF if "capacitance" in variable else TRANSITION_PS

    def index(axis):
        if f"index_{axis}" in attributes:
            return numbers(attributes[f"index_{axis}"][0])
        return numbers(template[f"index_{axis}"][0])

    if arguments[0] == "scalar":
        return rows[0][0]
    if len(rows) == 1:
        return interpolate(index(1), rows[0], point(1))
    second = index(2)
    column = [interpolate(second, row, point(2)) for row in rows]
    return interpolate(index(1), column, point(1))


def arc_values(path):
    """{(pin, timing_type, early)}: worst value of the group's tables."""
    _, _, library_attributes, library_groups = liberty(path)
    templates = {arguments[0]: attributes for name, arguments, attributes, _ in library_groups
                 if name == "lu_table_template"}
    values = {}
    for name, _, _, cell_groups in library_groups:
        if name != "cell":
            continue
        pins = [group for group in cell_groups if group[0] == "pin"]
        for kind, _, _, members in cell_groups:
            if kind == "bus":
                pins += [group for group in members if group[0] == "pin"]
        for _, arguments, _, pin_groups in pins:
            for group, _, attributes, tables in pin_groups:
                if group != "timing" or attributes.get("related_pin") != "clk":
                    continue
                figures = [table_value((table_arguments, table_attributes), templates)
                           for table_name, table_arguments, table_attributes, _ in tables
                           if table_name in {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}]
                if figures:
                    key = (arguments[0], attributes.get("timing_type"), "sdf_cond" in attributes)
                    values[key] = max(figures)
    return library_attributes.get("time_unit"), values


STA_SCRIPT = """
read_liberty {path}
set cell [lindex [get_lib_cells */{top}] 0]
foreach pin [get_lib_pins [get_name [$cell liberty_library]]/{top}/*] {{
  if {{![$pin is_bus]}} {{ puts "PIN [get_name $pin] [get_property $pin direction]" }}
}}
foreach arcs [$cell timing_arc_sets] {{
  set from [$arcs from]
  if {{$from ne "NULL"}} {{ puts "ARC [get_name $from] [get_name [$arcs to]] [$arcs role]" }}
}}
"""


def sta_view(path, top, work):
    script = Path(work) / f"{Path(path).stem}.tcl"
    script.write_text(STA_SCRIPT.format(path=path, top=top))
    run = subprocess.run(["sta", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    output = run.stdout + run.stderr
    faults = [line for line in output.splitlines() if re.match(r"(Error|Warning)", line)]
    if run.returncode != 0:
        faults.append(f"sta exit {run.returncode}")
    pins = {}
    arcs = set()
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pins[words[1]] = words[2]
        elif words[:1] == ["ARC"]:
            arcs.add((words[1], words[2], " ".join(words[3:])))
    return faults, pins, arcs


def allowed(config, what):
    names = set()
    for entry in tomllib.loads(Path(config).read_text()).get("allow", []):
        if entry.get("what") == what:
            names.update(entry.get("names", []))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="hornbill_occ")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True, help="Liberty view at SS")
    parser.add_argument("--fast", required=True, help="Liberty view at FF")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[allow]] lists")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--supply-layer", default="M9")
    options = parser.parse_args()

    missing = [path for path in (options.netlist, options.layout, options.lef, options.slow, options.fast, options.config)
               if not Path(path).is_file()]
    if missing:
        print(f"View check: FAIL (missing {' '.join(missing)})")
        return 1

    faults = []
    ports = netlist_ports(options.netlist, options.top)
    if not ports:
        faults.append(f"no ports of {options.top} in {options.netlist}")
    constant_outputs = allowed(options.config, "constant_output")
    unread_inputs = allowed(options.config, "unread_input")

    # LEF against the netlist and the DEF
    size, pins = lef_pins(options.lef)
    die, layout_layers = def_pins(options.layout)
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in {"POWER", "GROUND"}}
    for name in sorted(set(ports) - set(signal_pins)):
        faults.append(f"LEF: port {name} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        faults.append(f"LEF: pin {name} is no port of {options.top}")
    for name in sorted(set(ports) & set(signal_pins)):
        pin = signal_pins[name]
        if pin["direction"] != ports[name]:
            faults.append(f"LEF: pin {name} is {pin['direction']}, the port is {ports[name]}")
        if not pin["layers"]:
            faults.append(f"LEF: pin {name} has no shape")
        elif pin["layers"] != layout_layers.get(name):
            faults.append(f"LEF: pin {name} on {sorted(pin['layers'])}, the layout has {sorted(layout_layers.get(name, []))}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None or pin["use"] != use:
            faults.append(f"LEF: no {use.lower()} pin {supply}")
        elif pin["layers"] != {options.supply_layer}:
            faults.append(f"LEF: {supply} on {sorted(pin['layers'])}, not {options.supply_layer}")
    if die is None or size is None or abs(size[0] - (die[2] - die[0]) / 1000) > 1e-3 or abs(size[1] - (die[3] - die[1]) / 1000) > 1e-3:
        faults.append(f"LEF: size {size} differs from the die {die}")
    print(f"LEF: {len(signal_pins)} signal pins, {len(ports)} ports, size {size[0]} x {size[1]} um" if size else "LEF: no size")

    # Liberty views in OpenSTA
    values = {}
    with tempfile.TemporaryDirectory() as work:
        for corner, path in (("SS", options.slow), ("FF", options.fast)):
            read_faults, lib_pins, arcs = sta_view(path, options.top, work)
            faults += [f"{corner}: {fault}" for fault in read_faults]
            for name in sorted(set(ports) - set(lib_pins)):
                faults.append(f"{corner}: port {name} is missing")
            for name in sorted(set(lib_pins) - set(ports)):
                faults.append(f"{corner}: pin {name} is no port")
            for name in sorted(set(ports) & set(lib_pins)):
                if lib_pins[name] != ports[name]:
                    faults.append(f"{corner}: {name} is {lib_pins[name]}, the port is {ports[name]}")
            roles = {}
            for source, target, role in arcs:
                if source == options.clock:
                    roles.setdefault(target, set()).add(role)
            for name, kind in sorted(ports.items()):
                found = roles.get(name, set())
                if name == options.clock:
                    continue
                if kind == "input" and name not in unread_inputs and not {"setup", "hold"} <= found:
                    faults.append(f"{corner}: input {name} lacks a setup or hold arc from {options.clock} ({sorted(found)})")
                if kind == "output" and name not in constant_outputs and "Reg Clk to Q" not in found:
                    faults.append(f"{corner}: output {name} has no clock-to-output arc from {options.clock}")
            unit, values[corner] = arc_values(path)
            if unit != "1ps":
                faults.append(f"{corner}: time unit {unit}, not 1ps")
            print(f"{corner}: {len(lib_pins)} pins, {len(arcs)} arcs from pins, read by OpenSTA"
                  f"{' with faults' if read_faults else ''}")

    # fast against slow clock-to-output
    print(f"Late values at {TRANSITION_PS:g} ps transition and {LOAD_FF:g} fF load, in ps:")
    compared = 0
    for name, kind in sorted(ports.items()):
        if kind != "output":
            continue
        slow = values["SS"].get((name, "rising_edge", False))
        fast = values["FF"].get((name, "rising_edge", False))
        if slow is None or fast is None:
            continue
        compared += 1
        if not fast < slow:
            faults.append(f"clock-to-output of {name} is {fast:.1f} ps at FF, not below {slow:.1f} ps at SS")
    outputs_with_arcs = len([name for name, kind in ports.items() if kind == "output" and name not in constant_outputs])
    if compared < outputs_with_arcs:
        faults.append(f"clock-to-output compared on {compared} of {outputs_with_arcs} outputs")
    for name, kind in (("res_valid", "rising_edge"), ("qry_ready", "rising_edge"),
                       ("qry_valid", "setup_rising"), ("qry_valid", "hold_rising"),
                       ("tex_valid", "setup_rising")):
        figures = [values[corner].get((name, kind, False)) for corner in ("SS", "FF")]
        print(f"  {name:10} {kind:13} " + "  ".join(
            f"{corner} {figure:7.1f}" if figure is not None else f"{corner}       -"
            for corner, figure in zip(("SS", "FF"), figures)))

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... and {len(faults) - 40} more")
    print(f"View check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
