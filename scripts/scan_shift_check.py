#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist in Verilator and checks it."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = re.compile(r"^chain\s+(\d+)\s+(scan_in\[(\d+)\])\s+(scan_out\[(\d+)\])\s+(\d+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return "\\" + name + " "


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            header = HEADER.match(line)
            if header:
                if current and len(current["flops"]) != current["length"]:
                    raise CheckError(f"{path}:{number}: chain {current['chain']} lists "
                                     f"{len(current['flops'])} flops, header says {current['length']}")
                chain = int(header.group(1))
                if int(header.group(3)) != chain or int(header.group(5)) != chain:
                    raise CheckError(f"{path}:{number}: ports do not match chain {chain}")
                if chain in chains:
                    raise CheckError(f"{path}:{number}: chain {chain} listed twice")
                current = {"chain": chain, "length": int(header.group(6)), "flops": []}
                chains[chain] = current
            elif line.startswith("chain"):
                raise CheckError(f"{path}:{number}: cannot parse '{line}'")
            elif current is None or " " in line:
                raise CheckError(f"{path}:{number}: flop name outside a chain: '{line}'")
            else:
                current["flops"].append(plain_name(line))
    if current and len(current["flops"]) != current["length"]:
        raise CheckError(f"{path}: chain {current['chain']} lists {len(current['flops'])} flops, "
                         f"header says {current['length']}")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to N-1: {sorted(chains)}")
    return [chains[index] for index in range(len(chains))]


def read_netlist(path):
    instances = {}
    modules = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules.append(line.split()[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master in KEYWORDS:
                continue
            instances[name.lstrip("\\")] = master
    if modules != ["hornbill_occ"]:
        raise CheckError(f"{path}: expected one flat module hornbill_occ, found {modules}")
    return instances


def rename_clashing_nets(path, instances, work):
    """Verilator refuses a net that shares an instance's name, so such nets are renamed in a copy."""
    with open(path) as handle:
        text = handle.read()
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    clashes = {name for name in wires if name.lstrip("\\") in instances}
    if not clashes:
        return path, 0
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|.", re.S)
    lines = []
    for line in text.splitlines(keepends=True):
        header = INSTANCE.match(line)
        start = header.end(2) if header and header.group(1) not in KEYWORDS else 0
        tail = "".join(part + "_net" if part in clashes else part for part in token.findall(line[start:]))
        lines.append(line[:start] + tail)
    copy = os.path.join(work, "netlist.v")
    with open(copy, "w") as handle:
        handle.write("".join(lines))
    return copy, len(clashes)


def check_chain_list(chains, instances):
    on_chain = {}
    problems = []
    for chain in chains:
        for flop in chain["flops"]:
            master = instances.get(flop)
            if master is None:
                problems.append(f"chain {chain['chain']}: {flop} is not in the netlist")
            elif not SCAN_FLOP.match(master):
                problems.append(f"chain {chain['chain']}: {flop} is a {master}, not a scan flop")
            if flop in on_chain:
                problems.append(f"{flop} is on chains {on_chain[flop]} and {chain['chain']}")
            on_chain[flop] = chain["chain"]
    for name, master in sorted(instances.items()):
        if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")) and name not in on_chain:
            problems.append(f"{name} ({master}) is on no chain")
    if problems:
        shown = problems[:20]
        more = len(problems) - len(shown)
        raise CheckError("chain list does not match the netlist:\n  " + "\n  ".join(shown)
                         + (f"\n  and {more} more" if more else ""))


def write_chain_includes(chains, work):
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    with open(os.path.join(work, "scan_chain_sizes.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    with open(os.path.join(work, "scan_chain_flops.svh"), "w") as handle:
        for chain in chains:
            # the last flop goes first, as the most significant bit
            bits = ",\n    ".join(f"dut.{verilog_name(flop)}.QN" for flop in reversed(chain["flops"]))
            handle.write(f"assign observed[{chain['chain']}] = LONGEST'({{\n    {bits}}});\n")


def write_cell_models(masters, liberty_dir, model_files, work):
    flavours = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    unknown = [flavour for flavour in flavours if flavour not in FLAVOURS]
    if unknown:
        raise CheckError(f"no Liberty for cell flavours {unknown}")
    liberty = []
    for flavour in flavours:
        for group, date in LIBERTY_GROUPS.items():
            pattern = os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{date}.lib*")
            found = sorted(glob.glob(pattern))
            if not found:
                raise CheckError(f"no Liberty file matches {pattern}")
            liberty.append(found[0])

    # Functions come from Liberty. It has no function for the clock gate,
    # whose model stands in the project's own cell models.
    cells = os.path.join(work, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"],
        os.path.join(work, "cells.log"), 600)

    defined = set()
    for path in [cells] + model_files:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+([\w$]+)", handle.read(), re.M))
    gate_models = sorted(name for name in defined if CLOCK_GATE.match(name))
    extra = []
    for master in sorted(masters - defined):
        if PHYSICAL.match(master):
            extra.append(f"module {master};\nendmodule\n")
        elif CLOCK_GATE.match(master) and gate_models:
            extra.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  {gate_models[0]} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         f"endmodule\n")
        else:
            raise CheckError(f"no simulation model for {master}")
    extra_cells = os.path.join(work, "extra_cells.v")
    with open(extra_cells, "w") as handle:
        handle.write("\n".join(extra))
    return [cells, extra_cells]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}:\n" + "".join(tail))


def simulate(args, netlist, cell_files, work):
    model_dir = os.path.join(work, "obj")
    build_log = os.path.join(work, "verilator.log")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "--Mdir", model_dir, "-I" + work,
               "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-NOLATCH",
               os.path.join(ROOT, "tb", "scan_shift_tb.sv"), netlist] + cell_files + args.models
    start = time.time()
    run(command, build_log, args.build_timeout)
    built = time.time() - start

    run_log = os.path.join(work, "simulation.log")
    binary = os.path.join(model_dir, "Vscan_shift_tb")
    start = time.time()
    with open(run_log, "w") as handle:
        try:
            result = subprocess.run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
                                     f"+seed={args.seed}"],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.run_timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {args.run_timeout} s, see {run_log}")
    simulated = time.time() - start
    with open(run_log) as handle:
        lines = handle.read().splitlines()
    return result.returncode, lines, built, simulated


def explain(lines, chains):
    # name the flop behind each reported position
    for line in lines:
        match = re.match(r"STATE chain (\d+) position (\d+) ", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            line += f" ({chains[chain]['flops'][position - 1]})"
        if line.startswith(("STATE", "OUTPUT", "CHAIN", "SCAN_SHIFT", "%")):
            print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_check", "run"))
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--models", nargs="*",
                        default=sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv"))))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()
    args.netlist = os.path.abspath(args.netlist)
    args.models = [os.path.abspath(path) for path in args.models]
    os.makedirs(args.work, exist_ok=True)

    start = time.time()
    try:
        chains = read_chains(args.chains)
        instances = read_netlist(args.netlist)
        check_chain_list(chains, instances)
        netlist, renamed = rename_clashing_nets(args.netlist, instances, args.work)
        if renamed:
            print(f"note: {renamed} nets share an instance's name and are renamed in {netlist}")
        write_chain_includes(chains, args.work)
        cell_files = write_cell_models(set(instances.values()), args.liberty_dir, args.models, args.work)
        status, lines, built, simulated = simulate(args, netlist, cell_files, args.work)
    except (CheckError, OSError) as error:
        print(f"scan shift check FAILED: {error}")
        return 1

    explain(lines, chains)
    lengths = " ".join(str(chain["length"]) for chain in chains)
    print(f"chain lengths {lengths}, {sum(chain['length'] for chain in chains)} flops")
    print(f"build {built:.0f} s, simulation {simulated:.1f} s, total {time.time() - start:.0f} s")
    cycles = 2 * max(chain["length"] for chain in chains) + 64
    passed = (status == 0 and "SCAN_SHIFT PASS" in lines
              and f"SCAN_SHIFT chains {len(chains)} cycles {cycles} errors 0" in lines)
    print(f"scan shift check {'PASSED' if passed else 'FAILED'}: {args.netlist}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
