#!/usr/bin/env python3
"""Run a sign-off command line, and run it again when its only failure is a
bench that the sign-off command could not start.

The sign-off command's mutants check writes its bench scripts and starts
about a dozen of them within a second or two, and a start can fail with
"the bench did not start: prlimit: failed to execute ....sh: Text file
busy" (README, open items: A bench that does not start). Such a run judged
nothing about the design. This script runs the command line given after
'--'; when it exits non-zero and its report.json shows that every failed
item is such a start failure and nothing else failed, the run's report is
kept as OUT.tryN.json beside the run's folder (which the next run empties)
and the command runs again, up to --tries runs in all. Any other failure,
an unreadable or missing report, or the last try failing, ends the script
with the command's exit code (1 where the command's was 0).

Only the command's own verdict counts: a run that passes is the only pass.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

START_RACE = re.compile(r"^the bench did not start: prlimit: failed to execute \S+\.sh: Text file busy$")
PASSED = {"pass", "n/a"}


class ReportError(Exception):
    pass


def race_items(report):
    """The failed items of a report when every one of them is a bench start
    failure ('Text file busy'), or an empty list when any failure is of
    another kind. Raises ReportError on a report that can't be read."""
    try:
        verdict = report["verdict"]
        checks = report["checks"]
    except (KeyError, TypeError) as error:
        raise ReportError(f"report has no {error}") from None
    if not isinstance(checks, dict):
        raise ReportError("report's checks are not a table")
    if verdict != "FAIL":
        return []
    failed = []
    for name, check in checks.items():
        try:
            status = check["status"]
            items = check.get("items", [])
        except (KeyError, TypeError, AttributeError):
            raise ReportError(f"check {name} has no status") from None
        if status in PASSED:
            continue
        bad = [item for item in items if item.get("status") not in PASSED]
        if not bad:
            return []
        for item in bad:
            if not START_RACE.match(str(item.get("text", "")).strip()):
                return []
            failed.append(f"{name}:{item.get('name')}: {item.get('text')}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, type=Path, help="the run's folder, as given to the command's --out")
    parser.add_argument("--tries", type=int, default=3, help="runs in all (default 3)")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command line")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or args.tries < 1:
        parser.error("give --tries of 1 or more and a command line after --")

    for attempt in range(1, args.tries + 1):
        sys.stdout.flush()
        code = subprocess.call(command)
        if code == 0:
            return 0
        report_path = args.out / "report.json"
        try:
            report = json.loads(report_path.read_text())
            races = race_items(report)
        except (OSError, ValueError, ReportError) as error:
            print(f"run_signoff: {report_path}: {error}; not run again", flush=True)
            return code
        if not races:
            return code
        kept = args.out.parent / f"{args.out.name}.try{attempt}.json"
        shutil.copyfile(report_path, kept)
        for line in races:
            print(f"run_signoff: run {attempt} of {args.tries} failed only to start a bench: {line}", flush=True)
        if attempt == args.tries:
            print(f"run_signoff: every one of {args.tries} runs failed to start a bench; failed", flush=True)
            return code
        print(f"run_signoff: its report is kept as {kept}; run {attempt + 1} of {args.tries} starts", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
