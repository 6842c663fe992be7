#!/usr/bin/env python3
"""Checks a hand-off SDC against the signed-off constraints of its mode, port by port.

Both were read in timer sessions of their own on the same views at the SDC's
corner, and must give every port the same setup and hold slack.

A port timed under one set of constraints only fails, so a shift-mode file
that held scan_en at 1 fails against the signed-off constraints, which leave
it free: scan_en, and any scan input whose first flop sits behind a clock
gate, would have no path under it.
"""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_PS = 0.05

# A self-contained SDC reads no file and refers no budget to a register.
NOT_SELF_CONTAINED = re.compile(r"\bsource\b|-reference_pin|at_mean_arrival|::env|\bopen\b|\bexec\b|\bglob\b")


def fail(problems, text):
    problems.append(text)


def read_report(path, problems):
    """{(port): {"max": slack or None, "min": slack or None}} and the corner."""
    slacks = {}
    path = Path(path)
    if not path.is_file():
        fail(problems, f"{path}: missing")
        return None, slacks
    lines = path.read_text().splitlines()
    if not lines or not re.fullmatch(r"corner (slow|fast)", lines[0]):
        fail(problems, f"{path}: no corner line")
        return None, slacks
    corner = lines[0].split()[1]
    for line in lines[1:]:
        if line.startswith("reference "):
            continue
        match = re.fullmatch(r"(input|output) (\S+) max (\S+) min (\S+)", line)
        if not match:
            fail(problems, f"{path}: unparsed line: {line}")
            continue
        values = {}
        for delay, text in (("max", match.group(3)), ("min", match.group(4))):
            if text == "none":
                values[delay] = None
            else:
                try:
                    values[delay] = float(text)
                except ValueError:
                    fail(problems, f"{path}: unparsed slack: {line}")
                    values[delay] = None
        slacks[(match.group(1), match.group(2))] = values
    if not slacks:
        fail(problems, f"{path}: no ports")
    return corner, slacks


def check_log(path, problems):
    """The session must finish, and say nothing from the SDC on."""
    path = Path(path)
    if not path.is_file():
        fail(problems, f"{path}: missing")
        return
    text = path.read_text().splitlines()
    if "PORT TIMING DONE" not in text:
        fail(problems, f"{path}: the timer session did not finish")
    after_sdc = False
    for line in text:
        if line.startswith("SDC "):
            after_sdc = True
        elif after_sdc and re.match(r"(Warning|Error)", line):
            fail(problems, f"{path}: {line}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="hand-off SDC")
    parser.add_argument("--signoff", required=True, help="port timing report with the signed-off constraints")
    parser.add_argument("--handoff", required=True, help="port timing report with the hand-off SDC")
    arguments = parser.parse_args()
    problems = []

    sdc = Path(arguments.sdc)
    if not sdc.is_file():
        sys.exit(f"FAIL {sdc}: missing")
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if NOT_SELF_CONTAINED.search(code):
            fail(problems, f"{sdc}:{number}: not self-contained: {line.strip()}")

    compared = 0
    signoff_corner, signoff = read_report(arguments.signoff, problems)
    handoff_corner, handoff = read_report(arguments.handoff, problems)
    check_log(Path(arguments.handoff).with_suffix(".log"), problems)
    if signoff_corner != handoff_corner:
        fail(problems, f"corners differ: {signoff_corner}, {handoff_corner}")
    if set(signoff) != set(handoff):
        differing = sorted(set(signoff) ^ set(handoff))
        fail(problems, f"ports differ: {differing[:5]}")
    for port in sorted(set(signoff) & set(handoff)):
        for delay in ("max", "min"):
            reference = signoff[port][delay]
            value = handoff[port][delay]
            name = f"{delay} {port[1]}"
            if (reference is None) != (value is None):
                fail(problems, f"{name}: timed in one set of constraints only "
                               f"(signed-off {reference}, hand-off {value})")
                continue
            if reference is None:
                continue
            compared += 1
            if abs(value - reference) > TOLERANCE_PS:
                fail(problems, f"{name}: slack {value:.2f} ps, signed-off {reference:.2f} ps")

    if compared == 0:
        fail(problems, "no timed port")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"HANDOFF SDC FAIL {sdc.name}: {len(problems)} problems")
        sys.exit(1)
    print(f"HANDOFF SDC PASS {sdc.name}: {compared} port slacks at {handoff_corner} equal the signed-off ones")


if __name__ == "__main__":
    main()
