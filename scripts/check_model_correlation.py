#!/usr/bin/env python3
"""Compares the port slacks of the timing models, read by a top, with those of the flat netlist and SPEF."""

import argparse
import re
import sys
from pathlib import Path

# A model may read more slack than flat timing by at most what its tables
# can explain (Self-contained hand-off constraints, section Timing models
# against flat timing), since a top would then miss a real violation. It may
# read less by more: the model writer's timer delays cells whose two inputs
# share one net differently from OpenSTA, which makes some input checks up
# to 17.83 ps pessimistic. The bound on that side is the worst seen in the
# four configurations plus the tables' tolerance and 1 ps, so that a change
# beyond it still fails.
TOLERANCE_PS = 1.0
PESSIMISM_PS = 20.0

DELAYS = {"max": "setup", "min": "hold"}


def read_report(path, problems):
    """Corner and {(kind, port): {"max": slack or None, "min": slack or None}}."""
    slacks = {}
    path = Path(path)
    if not path.is_file():
        problems.append(f"{path}: missing")
        return None, slacks
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r"corner (slow|fast)", lines[0]):
        problems.append(f"{path}: no corner line")
        return None, slacks
    for line in lines[1:]:
        if line.startswith("reference "):
            continue
        match = re.fullmatch(r"(input|output) (\S+) max (\S+) min (\S+)", line)
        if not match:
            problems.append(f"{path}: unparsed line: {line}")
            continue
        values = {}
        for delay, text in (("max", match.group(3)), ("min", match.group(4))):
            if text == "none":
                values[delay] = None
                continue
            try:
                values[delay] = float(text)
            except ValueError:
                problems.append(f"{path}: unparsed slack: {line}")
                values[delay] = None
        slacks[(match.group(1), match.group(2))] = values
    if not slacks:
        problems.append(f"{path}: no ports")
    return lines[0].split()[1], slacks


def check_log(path, problems):
    """The model session must finish and say nothing from the SDC on."""
    path = Path(path)
    if not path.is_file():
        problems.append(f"{path}: missing")
        return
    lines = path.read_text().splitlines()
    if not any(line.startswith("MODEL TIMING DONE") for line in lines):
        problems.append(f"{path}: the timer session did not finish")
    after_sdc = False
    for line in lines:
        if line.startswith("SDC "):
            after_sdc = True
        elif after_sdc and re.match(r"(Warning|Error)", line):
            problems.append(f"{path}: {line}")


def compare(label, flat_path, model_path, tolerance, pessimism):
    """Problems and, per check and port kind, [count, over tolerance, largest (difference, port, flat, model)]."""
    problems = []
    flat_corner, flat = read_report(flat_path, problems)
    model_corner, model = read_report(model_path, problems)
    check_log(Path(model_path).with_suffix(".log"), problems)
    if flat_corner and model_corner and flat_corner != model_corner:
        problems.append(f"corners differ: flat {flat_corner}, model {model_corner}")
    for kind, port in sorted(set(flat) ^ set(model)):
        side = "flat report" if (kind, port) in flat else "model report"
        problems.append(f"{kind} {port} is only in the {side}")

    rows = {(check, kind): [0, 0, None] for check in DELAYS.values() for kind in ("input", "output")}
    for key in sorted(set(flat) & set(model)):
        for delay, check in DELAYS.items():
            reference = flat[key][delay]
            value = model[key][delay]
            if (reference is None) != (value is None):
                problems.append(f"{check} {key[1]}: timed in one only (flat {reference}, model {value})")
                continue
            if reference is None:
                continue
            row = rows[(check, key[0])]
            row[0] += 1
            difference = value - reference
            if row[2] is None or abs(difference) > abs(row[2][0]):
                row[2] = (difference, key[1], reference, value)
            if abs(difference) > tolerance:
                row[1] += 1
            if difference > tolerance or -difference > pessimism:
                problems.append(f"{check} {key[1]}: model {value:.2f} ps, flat {reference:.2f} ps, "
                                f"difference {difference:+.2f} ps")
    for check in DELAYS.values():
        if rows[(check, "input")][0] + rows[(check, "output")][0] == 0:
            problems.append(f"no {check} slack compared")
    return [f"{label}: {problem}" for problem in problems], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("LABEL", "FLAT", "MODEL"),
                        help="mode and corner label, flat port report, model port report")
    parser.add_argument("--out", required=True, help="comparison report")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="optimistic side, ps")
    parser.add_argument("--pessimism", type=float, default=PESSIMISM_PS, help="pessimistic side, ps")
    arguments = parser.parse_args()

    lines = [f"Port slacks of the timing models against the flat netlist and SPEF, tolerance "
             f"+{arguments.tolerance:.2f} / -{arguments.pessimism:.2f} ps",
             "(difference = model slack - flat slack; 'over' counts slacks beyond "
             f"{arguments.tolerance:.2f} ps either way)", ""]
    lines.append(f"{'case':9} {'check':6} {'ports':7} {'slacks':>6} {'over':>5} {'largest':>9}  port")
    problems = []
    for label, flat_path, model_path in arguments.case:
        case_problems, rows = compare(label, flat_path, model_path, arguments.tolerance,
                                       arguments.pessimism)
        problems += case_problems
        for (check, kind), (count, over, largest) in rows.items():
            text = "-" if largest is None else (f"{largest[0]:+9.2f}  {largest[1]} "
                                                f"(flat {largest[2]:.2f}, model {largest[3]:.2f})")
            lines.append(f"{label:9} {check:6} {kind + 's':7} {count:6d} {over:5d} {text:>9}")
    lines.append("")
    verdict = f"MODEL CORRELATION {'FAIL' if problems else 'PASS'}: {len(arguments.case)} cases, {len(problems)} problems"

    Path(arguments.out).write_text("\n".join(lines + [f"FAIL {problem}" for problem in problems] + [verdict]) + "\n")
    shown = problems[:40]
    print("\n".join(lines + [f"FAIL {problem}" for problem in shown]))
    if len(problems) > len(shown):
        print(f"FAIL ... and {len(problems) - len(shown)} more, in {arguments.out}")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
