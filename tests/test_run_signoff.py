# Tests of scripts/run_signoff.py against a stand-in for the sign-off command
# (tests/cases/fake_signoff.py): it runs again only where every failure is a
# bench that could not start, and fails on everything else.

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "run_signoff.py"
FAKE = ROOT / "tests" / "cases" / "fake_signoff.py"


def run(tmp_path, plan, tries=3):
    out = tmp_path / "function"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--out", str(out), "--tries", str(tries), "--",
         sys.executable, str(FAKE), plan, "--out", str(out)],
        capture_output=True, text=True)
    calls_file = tmp_path / "function.calls"
    calls = int(calls_file.read_text()) if calls_file.exists() else 0
    return result.returncode, calls, result.stdout


@pytest.mark.parametrize("plan, code, calls", [
    ("pass", 0, 1),
    ("race,pass", 0, 2),
    ("race,race,pass", 0, 3),
    ("race,race,race,pass", 1, 3),
    ("fail,pass", 1, 1),
    ("both,pass", 1, 1),
    ("race,fail,pass", 1, 2),
    ("norep,pass", 1, 1),
    ("junk,pass", 1, 1),
])
def test_plan(tmp_path, plan, code, calls):
    got_code, got_calls, output = run(tmp_path, plan)
    assert (got_code, got_calls) == (code, calls), output


def test_kept_reports(tmp_path):
    code, calls, output = run(tmp_path, "race,race,pass")
    assert code == 0 and calls == 3
    assert (tmp_path / "function.try1.json").is_file()
    assert (tmp_path / "function.try2.json").is_file()
    assert not (tmp_path / "function.try3.json").exists()
    assert "failed only to start a bench: mutants:run:" in output


def test_one_try(tmp_path):
    assert run(tmp_path, "race,pass", tries=1)[:2] == (1, 1)
