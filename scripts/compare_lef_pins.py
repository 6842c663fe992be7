#!/usr/bin/env python3
"""Compares the outline and pins of two abstract LEF views of the same block.

A speed grade must fit the slot of the release it replaces: the same size,
the same pins with the same direction and use, each on the same layers and
rectangles. Obstructions may differ. Exits 0 when both views agree, 1 when
they differ, and 2 when a view cannot be read completely.
"""

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    pass


def read_view(path, macro):
    """Return (size, {pin: (direction, use, sorted shapes)}) of one macro."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    in_port = False
    found = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.rstrip(";").split()
        if not inside:
            if words[:2] == ["MACRO", macro]:
                inside = True
                found = True
            continue
        if pin is None:
            if words[:2] == ["END", macro]:
                inside = False
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{path}:{number}: unparsed SIZE line: {line}")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{path}:{number}: pin {pin} stands twice")
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            continue
        entry = pins[pin]
        if words == ["END", pin]:
            if not entry["shapes"]:
                raise LefError(f"{path}:{number}: pin {pin} has no shape")
            pin = None
        elif words[0] == "DIRECTION":
            entry["direction"] = words[1]
        elif words[0] == "USE":
            entry["use"] = words[1]
        elif words == ["PORT"]:
            in_port = True
            layer = None
        elif words == ["END"] and in_port:
            in_port = False
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            if layer is None or len(words) != 5:
                raise LefError(f"{path}:{number}: unparsed RECT line: {line}")
            entry["shapes"].append((layer, *(round(float(value), 4) for value in words[1:])))
        elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
            continue
        else:
            raise LefError(f"{path}:{number}: unparsed line in pin {pin}: {line}")
    if not found:
        raise LefError(f"{path}: no MACRO {macro}")
    if inside or pin is not None:
        raise LefError(f"{path}: MACRO {macro} does not end")
    if size is None:
        raise LefError(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {macro} has no pin")
    return size, {name: (entry["direction"], entry["use"], sorted(entry["shapes"]))
                  for name, entry in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="abstract of the release whose slot is kept")
    parser.add_argument("--lef", required=True, help="abstract to compare with it")
    parser.add_argument("--macro", default="hornbill_occ")
    arguments = parser.parse_args()
    try:
        reference_size, reference_pins = read_view(arguments.reference, arguments.macro)
        size, pins = read_view(arguments.lef, arguments.macro)
    except LefError as error:
        print(f"ERROR: {error}")
        return 2

    problems = []
    if size != reference_size:
        problems.append(f"size {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference_pins) - set(pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        problems.append(f"pin {name} is not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        direction, use, shapes = pins[name]
        reference_direction, reference_use, reference_shapes = reference_pins[name]
        if (direction, use) != (reference_direction, reference_use):
            problems.append(f"pin {name}: {direction} {use}, reference {reference_direction} {reference_use}")
        if shapes != reference_shapes:
            moved = [shape for shape in shapes if shape not in reference_shapes][:2]
            problems.append(f"pin {name}: {len(shapes)} shapes differ from the reference's {len(reference_shapes)},"
                            f" such as {moved}")
    shape_count = sum(len(entry[2]) for entry in pins.values())
    if problems:
        for problem in problems[:20]:
            print(f"FAIL: {problem}")
        if len(problems) > 20:
            print(f"FAIL: and {len(problems) - 20} more")
        print(f"FAIL: {arguments.lef} differs from {arguments.reference} in {len(problems)} items")
        return 1
    print(f"PASS: size {size[0]} x {size[1]} um and {len(pins)} pins ({shape_count} shapes) equal the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
