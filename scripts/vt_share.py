#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a netlist.

Exits 0 when the SLVT share is within the limit, 1 when it is above it, and
2 when the netlist cannot be read completely.
"""

import argparse
import fnmatch
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "specify", "timescale"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = ["TAPCELL*", "FILLER*", "DECAP*"]


class NetlistError(Exception):
    pass


def read_modules(path):
    """Return {module: [(cell type, instance name)]} from a structural Verilog file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            name = re.match(r"module\s+(" + IDENTIFIER + ")", statement)
            if not name:
                raise NetlistError(f"unparsed module header: {statement[:80]}")
            current = name.group(1).lstrip("\\")
            modules[current] = []
            continue
        if first == "endmodule":
            current = None
            continue
        if current is None:
            raise NetlistError(f"statement outside a module: {statement[:80]}")
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement in {current}: {statement[:80]}")
        modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


def flat_instances(modules, top=None):
    """Yield (cell type, full instance name) of every leaf cell below the top."""
    if top is None:
        used = {cell for body in modules.values() for cell, _ in body}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top among {sorted(tops)}; name it with --top")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")

    def walk(module, prefix):
        for cell, name in modules[module]:
            if cell in modules:
                yield from walk(cell, prefix + name + ".")
            else:
                yield cell, prefix + name

    return list(walk(top, ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=None,
                        help="cell pattern of a macro, left out of the count (default fakeram*)")
    args = parser.parse_args()
    macros = args.macro or ["fakeram*"]

    try:
        instances = flat_instances(read_modules(args.netlist), args.top)
        counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "SRAM": 0}
        left_out = {"macro": 0, "physical only": 0}
        unknown = set()
        for cell, _ in instances:
            if any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
                left_out["macro"] += 1
            elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in PHYSICAL_ONLY):
                left_out["physical only"] += 1
            elif FLAVOUR.search(cell):
                counts[FLAVOUR_NAMES[FLAVOUR.search(cell).group(1)]] += 1
            else:
                unknown.add(cell)
        if unknown:
            raise NetlistError(f"cells of no known flavour: {', '.join(sorted(unknown)[:10])}")
        total = sum(counts.values())
        if total == 0:
            raise NetlistError("no standard cell in the netlist")
    except NetlistError as error:
        print(f"vt_share: {error}", file=sys.stderr)
        return 2

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour, count in counts.items():
        print(f"{flavour:8} {count:8d} {100.0 * count / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    for kind, count in left_out.items():
        if count:
            print(f"left out: {count} {kind} cells")
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.2f}% is above {args.limit:g}%")
        return 1
    print(f"PASS: SLVT share {share:.2f}% is within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
