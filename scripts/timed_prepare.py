#!/usr/bin/env python3
"""Cell models and the list of counted nets for a timed run of the routed netlist."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from power_by_unit import InputError, OUTPUT_PINS, read_netlist  # noqa: E402

CELL_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
              "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]

# nets counted, by the name of the cell that drives them
GROUPS = [
    ("MAC lanes", re.compile(r"u_mlp\.group_(one|two)\[\d+\]\.u_lane\.")),
    ("accumulators", re.compile(r"u_mlp\.u_sum_(one|two)\.")),
]


def cell_models(flow_home, out):
    """Write the RVT models in picoseconds, and renamed LVT and SLVT copies of their modules."""
    source = flow_home / "platforms/asap7/verilog/stdcell"
    written = []
    for name in CELL_FILES:
        try:
            text = (source / f"asap7sc7p5t_{name}.v").read_text()
        except OSError as error:
            raise InputError(f"cannot read the cell models: {error}")
        text = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ps/1ps", text)
        path = out / f"cells_{name}.v"
        path.write_text(text)
        written.append(path)

        # The primitives are defined once, with the RVT file.
        modules = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for flavour in ("L", "SL"):
            path = out / f"cells_{name.replace('RVT', flavour + 'VT')}.v"
            path.write_text(modules.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                            .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            written.append(path)
    return written


def dump_list(netlist, out):
    cells, pins, _ = read_netlist(netlist)
    lines, names = [], []
    for instance in sorted(cells):
        group = next((group for group, pattern in GROUPS if pattern.match(instance)), None)
        if group is None:
            continue
        for pin, net in pins[instance]:
            if pin in OUTPUT_PINS:
                reference = f"\\{net} " if not re.fullmatch(r"[A-Za-z_]\w*", net) else net
                lines.append(f"$dumpvars(0, dut.{reference});\n")
                names.append(f"{group}\t{net}\n")
    if not lines:
        raise InputError("no net of the counted groups in the netlist")
    (out / "timed_dump.vh").write_text("".join(lines))
    (out / "timed_nets.tsv").write_text("".join(names))
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"), type=Path)
    parser.add_argument("--netlist", default=ROOT / "build/flow/6_final.v", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        files = cell_models(args.flow_home, args.out)
        nets = dump_list(args.netlist, args.out)
    except InputError as error:
        print(f"timed_prepare: {error}", file=sys.stderr)
        return 2
    (args.out / "cells.f").write_text("".join(f"{path}\n" for path in files))
    print(f"{len(files)} cell model files and {nets} nets to count in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
