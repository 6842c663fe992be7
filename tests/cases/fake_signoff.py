#!/usr/bin/env python3
"""A stand-in for the sign-off command in the tests of scripts/run_signoff.py.

fake_signoff.py PLAN --out DIR: each call takes the next word of the
comma-separated PLAN (counting its calls in DIR's parent), writes DIR/report.json
to match it and exits as the sign-off command would:
  pass   every check passed (exit 0)
  race   the mutants check could not start a bench script (exit 1)
  fail   the mutants check failed on a survivor (exit 1)
  both   the start failure in mutants and a failed bench run (exit 1)
  norep  exit 1 and write no report
  junk   exit 1 and write a report that is not JSON
"""

import json
import shutil
import sys
from pathlib import Path

RACE = ("the bench did not start: prlimit: failed to execute "
        "/x/build/signoff/function/mutants/bench0/test=config,seed=2.sh: Text file busy")


def report(verdict, mutants, bench=None):
    checks = {
        "lock": {"status": "pass", "items": [{"name": "lock", "status": "pass", "text": "ok"}]},
        "bench": bench or {"status": "pass", "items": [{"name": "test=reset,seed=7", "status": "pass", "text": "BENCH PASS"}]},
        "mutants": mutants,
        "gatesim": {"status": "n/a", "items": []},
    }
    return {"version": "fake", "name": "fake", "verdict": verdict, "checks": checks}


def main():
    plan = sys.argv[1].split(",")
    out = Path(sys.argv[sys.argv.index("--out") + 1])
    out.parent.mkdir(parents=True, exist_ok=True)
    counter = out.parent / f"{out.name}.calls"
    calls = int(counter.read_text()) if counter.exists() else 0
    counter.write_text(str(calls + 1))
    word = plan[min(calls, len(plan) - 1)]
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    race = {"status": "error", "items": [{"name": "run", "status": "error", "text": RACE}]}
    survivor = {"status": "fail", "items": [{"name": "all", "status": "fail", "text": "80 % (at least 85)"}]}
    passed = {"status": "pass", "items": [{"name": "all", "status": "pass", "text": "100 %"}]}
    bench_failed = {"status": "fail", "items": [{"name": "test=config,seed=2", "status": "fail", "text": "BENCH FAIL"}]}
    print(f"fake sign-off: call {calls + 1}: {word}")
    if word == "pass":
        (out / "report.json").write_text(json.dumps(report("PARTIAL", passed)))
        return 0
    if word == "race":
        (out / "report.json").write_text(json.dumps(report("FAIL", race)))
    elif word == "fail":
        (out / "report.json").write_text(json.dumps(report("FAIL", survivor)))
    elif word == "both":
        (out / "report.json").write_text(json.dumps(report("FAIL", race, bench_failed)))
    elif word == "junk":
        (out / "report.json").write_text("SIGNOFF FAIL {")
    elif word != "norep":
        raise SystemExit(f"unknown plan word {word}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
