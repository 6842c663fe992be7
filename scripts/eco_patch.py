#!/usr/bin/env python3
"""Functional ECO patch: the logic of new registers, cut where the routed design already has it.

The patched RTL's full synthesis holds registers that the signed-off netlist
lacks. We walk back from their data pins through the patched netlist and stop
at every net whose function the signed-off netlist already computes, found by
simulating both netlists on the same register values. Everything passed on the
way is new logic. The patch lists its cells, their connections to new and
existing nets, and the new registers with the existing nets they drive.
"""

import argparse
import gzip
import json
import random
import re
import sys


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                char = text[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cells[name] = read_cell(body)
    return cells


def read_cell(body):
    pins = {}
    states = set(re.findall(r"\b(?:ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?", body))
    state_names = {name for pair in states for name in pair}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(body):
            char = body[position]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            position += 1
        pin_body = body[start:position]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
        }
    for match in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        window = body[match.end():match.end() + 2000]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", window)
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "input", "function": None,
                                "bus": True}
    sequential = bool(states) or "statetable" in body or "clock_gating_integrated_cell" in body
    for pin in pins.values():
        if pin["function"] is not None:
            used = set(re.findall(r"[A-Za-z_]\w*", pin["function"]))
            if used & state_names:
                pin["function"] = None
    return {"pins": pins, "sequential": sequential}


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b0\b", "ZERO", expression)
    expression = re.sub(r"\b1\b", "ONE", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ZERO", "ONE"})
    code = compile(expression.strip(), "<liberty>", "eval")
    return names, code


# Verilog: flat netlist of cells with named port connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    widths = {}
    directions = {}
    tokens = tokenize(body)
    statements = split_statements(tokens)
    cells = []
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[close + 1:]
            for name in [token for token in rest if token != ","]:
                widths[name] = width
                if head != "wire":
                    directions[name] = head
            continue
        if head in ("assign",):
            raise SystemExit(f"unexpected assign in {path}: {' '.join(statement)}")
        master = head
        instance = statement[1]
        connections = parse_connections(statement[2:], widths)
        cells.append((master, instance, connections))
    return {"cells": cells, "ports": directions, "widths": widths}


def tokenize(text):
    tokens = []
    position = 0
    pattern = re.compile(r"\s+|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|.")
    while position < len(text):
        match = pattern.match(text, position)
        token = match.group(0)
        position = match.end()
        if token.isspace():
            continue
        if token.startswith("\\"):
            # the database's form of an escaped name
            token = token[1:].replace("[", "\\[").replace("]", "\\]")
        tokens.append(token)
    return tokens


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    return statements


def parse_connections(tokens, widths):
    connections = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1]
            assert tokens[position + 2] == "("
            depth = 1
            end = position + 3
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            connections[pin] = expand_bits(tokens[position + 3:end - 1], widths)
            position = end
        else:
            position += 1
    return connections


def expand_bits(tokens, widths):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        group = []
        for token in tokens[1:-1]:
            if token == ",":
                bits += expand_bits(group, widths)
                group = []
            else:
                group.append(token)
        bits += expand_bits(group, widths)
        return bits
    if re.match(r"\d+'[bB]", tokens[0]):
        value = tokens[0].split("'")[1][1:]
        return ["1'b" + bit for bit in value]
    name = tokens[0]
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    width = widths.get(name)
    if width and not name.endswith("]"):
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


# Simulation on bit-parallel words
class Simulator:
    def __init__(self, netlist, library, values, vectors, holds):
        self.library = library
        self.values = values
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.holds = holds
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.functions = {}
        for master, instance, connections in netlist["cells"]:
            self.cells[instance] = (master, connections)
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"no Liberty view for {master} ({instance})")
            for pin, bits in connections.items():
                direction = cell["pins"].get(pin, {}).get("direction", "input")
                for index, net in enumerate(bits):
                    if direction == "output":
                        self.driver[net] = (instance, pin, len(bits) - 1 - index)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
        self.ports = netlist["ports"]
        self.widths = netlist["widths"]
        self.cache = {}

    def free(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(self.vectors)
        return self.values[key]

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()
        return self.cache[net]

    def evaluate(self, net):
        """Value of one net, or the nets that must be known first."""
        if net in ("1'b0",):
            self.cache[net] = 0
            return None
        if net in ("1'b1",):
            self.cache[net] = self.mask
            return None
        if net not in self.driver:
            base = net.split("[")[0]
            if net in self.holds or base in self.holds:
                self.cache[net] = self.mask if self.holds.get(net, self.holds.get(base)) else 0
            else:
                self.cache[net] = self.free(("port", net))
            return None
        instance, pin, bit = self.driver[net]
        master, connections = self.cells[instance]
        cell = self.library[master]
        function = cell["pins"][pin]["function"]
        if master.startswith(("DFF", "SDF")):
            value = self.free(("register", instance))
            self.cache[net] = value if pin == "QN" else value ^ self.mask
            return None
        if function is None or cell["sequential"]:
            self.cache[net] = self.free(("output", instance, pin, bit))
            return None
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(function)
        names, code = self.functions[key]
        inputs = {}
        pending = []
        for name in names:
            source = connections[name][0]
            if source in self.cache:
                inputs[name] = self.cache[source]
            else:
                pending.append(source)
        if pending:
            return pending
        inputs["ZERO"] = 0
        inputs["ONE"] = self.mask
        self.cache[net] = eval(code, {}, inputs) & self.mask
        return None


def bias_words(netlist, patterns, vectors, seed):
    """Register values that make equal words common: each word family draws from a small pool."""
    generator = random.Random(seed)
    families = {}
    for master, instance, _ in netlist["cells"]:
        for family, pattern in enumerate(patterns):
            match = re.match(pattern, instance.replace("\\", ""))
            if match:
                groups = match.groupdict()
                if "flat" in groups:
                    word, bit = divmod(int(groups["flat"]), 32)
                else:
                    word, bit = int(groups["word"]), int(groups["bit"])
                families.setdefault(family, {}).setdefault(word, {})[bit] = instance
    values = {}
    for family, words in families.items():
        per_vector = []
        for _ in range(vectors):
            pool_size = generator.choice([1, 2, 2, 3, 4, 16])
            first = generator.getrandbits(32)
            pool = [first]
            for _ in range(pool_size - 1):
                kind = generator.random()
                if kind < 0.3:
                    pool.append(first ^ (1 << 31))
                elif kind < 0.6:
                    pool.append(first ^ (1 << generator.randrange(32)))
                else:
                    pool.append(generator.getrandbits(32))
            per_vector.append({word: generator.choice(pool) for word in words})
        for word, bits in words.items():
            for bit, instance in bits.items():
                value = 0
                for vector in range(vectors):
                    if per_vector[vector][word] >> bit & 1:
                        value |= 1 << vector
                # QN holds the complement of the stored bit
                values[("register", instance)] = value ^ ((1 << vectors) - 1)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="signed-off netlist")
    parser.add_argument("--patched", required=True, help="full synthesis of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--word", action="append", default=[],
                        help="regular expression of 32-bit word registers, with groups word and bit, or flat")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port prefix that the layout rewires (scan), left out of the comparison")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--tcl", required=True, help="the same patch as Tcl lists, for the layout script")
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    library = read_liberty(arguments.lib)
    base = read_netlist(arguments.base)
    patched = read_netlist(arguments.patched)
    holds = {}
    for item in arguments.hold:
        name, value = item.split("=")
        holds[name] = int(value)

    # Same register values in both netlists
    values = bias_words(patched, arguments.word, arguments.vectors, arguments.seed)
    base_sim = Simulator(base, library, values, arguments.vectors, holds)
    patched_sim = Simulator(patched, library, values, arguments.vectors, holds)
    mask = base_sim.mask

    base_registers = {instance for master, instance, _ in base["cells"] if master.startswith(("DFF", "SDF"))}
    new_registers = [(master, instance, connections) for master, instance, connections in patched["cells"]
                     if master.startswith(("DFF", "SDF")) and instance not in base_registers]
    if not new_registers:
        raise SystemExit("the patched netlist has no register that the base lacks")

    # A register new to the patch reads as a free value in both netlists.
    for _, instance, _ in new_registers:
        base_sim.free(("register", instance))

    # Signatures of every net in the base, the new registers' outputs aside
    signatures = {}
    for net in list(base_sim.driver):
        instance, pin, _ = base_sim.driver[net]
        master = base_sim.cells[instance][0]
        if master.startswith(("TAP", "FILLER", "DECAP")):
            continue
        value = base_sim.net(net)
        if value in (0, mask):
            continue
        signatures.setdefault(value, []).append(net)
    for net in base["ports"]:
        if base["ports"][net] == "input":
            width = base["widths"].get(net)
            names = [net] if not width else [f"{net}[{index}]" for index in range(width[1], width[0] + 1)]
            for name in names:
                if name in holds or net in holds:
                    continue
                value = base_sim.net(name)
                if value not in (0, mask):
                    signatures.setdefault(value, []).append(name)

    # Walk back from each new register's data pin
    cells = {}
    nets = {}
    taps = {}
    inverted_taps = {}

    def base_net_for(value):
        candidates = signatures.get(value)
        if not candidates:
            return None
        return min(candidates, key=tap_preference)

    # A tap adds a pin and a wire to a start net. A strong buffer or gate
    # takes that with the least delay, and a flop's weak output with the most.
    def tap_preference(net):
        if net not in base_sim.driver:
            return (1, 0, 0, net)
        master = base_sim.cells[base_sim.driver[net][0]][0]
        strength = re.search(r"x(\d+)", master.split("_")[0])
        register = master.startswith(("DFF", "SDF"))
        return (1 if register else 0, -int(strength.group(1)) if strength else 0,
                len(base_sim.loads.get(net, [])), net)

    def resolve(net):
        """Name of the net in the patched design: an existing net, or a new one."""
        if net in nets:
            return nets[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"constant {net} inside the new logic")
        value = patched_sim.net(net)
        existing = base_net_for(value)
        if existing is not None:
            nets[net] = {"kind": "existing", "name": existing}
            taps[existing] = taps.get(existing, 0) + 1
            return nets[net]
        complement = base_net_for(value ^ mask)
        if complement is not None and net not in patched_sim.driver:
            raise SystemExit(f"input {net} exists only inverted")
        if net not in patched_sim.driver:
            raise SystemExit(f"input {net} of the new logic has no match in the base netlist")
        instance, pin, _ = patched_sim.driver[net]
        master, connections = patched_sim.cells[instance]
        if master.startswith(("DFF", "SDF")):
            if instance in base_registers:
                raise SystemExit(f"register {instance} exists in both but its output {net} has no match")
            nets[net] = {"kind": "new", "name": net_name(net, arguments.prefix)}
            return nets[net]
        if complement is not None:
            inverted_taps[complement] = inverted_taps.get(complement, 0) + 1
        nets[net] = {"kind": "new", "name": net_name(net, arguments.prefix)}
        cell = {"master": master, "name": cell_name(instance, arguments.prefix), "pins": {}}
        cells[instance] = cell
        library_cell = library[master]
        for cell_pin, bits in connections.items():
            direction = library_cell["pins"][cell_pin]["direction"]
            if direction == "output":
                cell["pins"][cell_pin] = nets[bits[0]]["name"] if bits[0] in nets else net_name(bits[0], arguments.prefix)
            else:
                cell["pins"][cell_pin] = resolve(bits[0])["name"]
        return nets[net]

    registers = []
    for master, instance, connections in new_registers:
        data = resolve(connections["D"][0])
        output = connections["QN"][0]
        if output not in nets:
            nets[output] = {"kind": "new", "name": net_name(output, arguments.prefix)}
        registers.append({"name": instance, "master": master, "D": data["name"], "QN": nets[output]["name"],
                          "data_kind": data["kind"]})

    # Output ports whose function changes: their new driver
    port_drivers = []
    for port, direction in sorted(patched["ports"].items()):
        if direction != "output":
            continue
        width = patched["widths"].get(port)
        names = [port] if not width else [f"{port}[{index}]" for index in range(width[1], width[0] + 1)]
        if any(port.startswith(prefix) for prefix in arguments.inserted):
            continue
        for name in names:
            if patched_sim.net(name) == base_sim.net(name):
                continue
            resolved = resolve(name)
            port_drivers.append({"port": name, "net": resolved["name"], "kind": resolved["kind"]})

    logic = [cell for cell in cells.values()]
    report = {
        "registers": registers,
        "cells": logic,
        "taps": sorted(taps),
        "inverted": sorted(inverted_taps),
        "ports": port_drivers,
        "figures": {
            "logic_cells": len(logic),
            "registers": len(registers),
            "existing_nets_tapped": len(taps),
            "vectors": arguments.vectors,
        },
    }
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the patched synthesis and the signed-off netlist\n")
        handle.write("set eco_registers {\n")
        for register in registers:
            handle.write(f"  {{{{{register['name']}}} {register['master']} {{{register['D']}}} {{{register['QN']}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for cell in logic:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"  {{{{{cell['name']}}} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_ports {\n")
        for item in port_drivers:
            handle.write(f"  {{{{{item['port']}}} {{{item['net']}}}}}\n")
        handle.write("}\n")
    masters = {}
    for cell in logic:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"ECO patch: {len(registers)} registers, {len(logic)} logic cells, {len(taps)} existing nets tapped")
    for master in sorted(masters):
        print(f"  {master} {masters[master]}")
    for item in port_drivers:
        print(f"  port {item['port']} now driven by {item['kind']} net {item['net']}")
    return 0


def net_name(net, prefix):
    unit, _, local = net.rpartition(".")
    local = local.strip("_").replace("[", "_").replace("]", "")
    return f"{unit}.{prefix}n{local}" if unit else f"{prefix}n{local}"


def cell_name(instance, prefix):
    unit, _, local = instance.rpartition(".")
    local = local.strip("_")
    return f"{unit}.{prefix}{local}" if unit else f"{prefix}{local}"


if __name__ == "__main__":
    sys.exit(main())
