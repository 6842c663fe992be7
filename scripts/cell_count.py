#!/usr/bin/env python3
"""Cells, flops and area of a netlist by unit, from the unit path in each instance name.

Cells outside the nine units, such as the reset pipeline and the buffers that
the flow adds, count as top level.
"""

import argparse
import gzip
import re
import sys

# The netlist reader lives in vt_share.py. No bytecode cache is left beside it.
sys.dont_write_bytecode = True
from vt_share import NetlistError, flat_instances, read_modules

UNITS = ["u_pkt_rx", "u_tex_rx", "u_buf0", "u_buf1", "u_gather", "u_blend", "u_mlp", "u_argmax", "u_res_tx"]
FLOP = re.compile(r"^(DFF|SDF)")
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
LIBERTY_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")


def read_areas(paths):
    """Return {cell: area} from Liberty files, plain or gzip."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        if not starts:
            raise NetlistError(f"no cell in {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            area = LIBERTY_AREA.search(text, start, end)
            if area:
                areas.setdefault(name, float(area.group(1)))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for cell areas")
    args = parser.parse_args()

    try:
        instances = flat_instances(read_modules(args.netlist), args.top)
        areas = read_areas(args.lib) if args.lib else None
        rows = {unit: [0, 0, 0.0] for unit in UNITS + ["top level"]}
        missing = set()
        for cell, name in instances:
            first = re.split(r"[./]", name, 1)[0]
            row = rows[first if first in rows else "top level"]
            row[0] += 1
            row[1] += 1 if FLOP.match(cell) else 0
            if areas is not None:
                if cell not in areas:
                    missing.add(cell)
                else:
                    row[2] += areas[cell]
        if missing:
            raise NetlistError(f"no area for {', '.join(sorted(missing)[:10])}")
        empty = [unit for unit in UNITS if rows[unit][0] == 0]
        if empty:
            raise NetlistError(f"no cell found for {', '.join(empty)}")
    except NetlistError as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 2

    total = [sum(row[column] for row in rows.values()) for column in range(3)]
    area_heading = f" {'area um2':>10}" if areas is not None else ""
    print(f"{'unit':10} {'cells':>8} {'flops':>7}{area_heading}")
    for unit, (cells, flops, area) in list(rows.items()) + [("total", total)]:
        area_text = f" {area:10.1f}" if areas is not None else ""
        print(f"{unit:10} {cells:8d} {flops:7d}{area_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
