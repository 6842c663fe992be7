#!/usr/bin/env python3
"""Write the summary of the run that built a hand-off package."""

import argparse
import datetime
import json
import re
import sys
from pathlib import Path

# main figures of the sign-off report, in the order shown
FIGURES = [
    ("period_ns", "Period in function mode", "ns", 1.0, "{:.3f}"),
    ("setup_slack_ns", "Worst setup slack, every mode and corner", "ps", 1e3, "{:+.1f}"),
    ("hold_slack_ns", "Worst hold slack, every mode and corner", "ps", 1e3, "{:+.1f}"),
    ("clock_latency_ns", "Clock insertion delay, mean at SS", "ps", 1e3, "{:.1f}"),
    ("clock_skew_ns", "Clock skew at the registers", "ps", 1e3, "{:.1f}"),
    ("die_width_um", "Die width", "um", 1.0, "{:.3f}"),
    ("die_height_um", "Die height", "um", 1.0, "{:.3f}"),
    ("die_area_um2", "Die area", "um2", 1.0, "{:,.1f}"),
    ("utilisation_pct", "Utilization by the sign-off: cells, taps and macros over its core_area_um2", "%", 1.0, "{:.2f}"),
    ("core_area_um2", "Sign-off's core_area_um2: the rows' bounding box", "um2", 1.0, "{:,.1f}"),
    ("placed_cells", "Placed cells", "", 1.0, "{:,.0f}"),
    ("registers", "Registers", "", 1.0, "{:,.0f}"),
    ("power_mw", "Power at TT on the workload (estimate)", "mW", 1.0, "{:.2f}"),
    ("bench_query_interval_cycles", "Query interval on the workload", "cycles", 1.0, "{:.0f}"),
]


class SummaryError(Exception):
    pass


def last_line(path, pattern):
    """The last line of a log that matches a pattern."""
    if not path.is_file():
        raise SummaryError(f"{path} is missing")
    lines = [line.strip() for line in path.read_text().splitlines() if re.search(pattern, line)]
    if not lines:
        raise SummaryError(f"{path} has no line matching {pattern!r}")
    return lines[-1]


def read_report(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise SummaryError(f"{path}: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise SummaryError(f"{path} has no {key}")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--report", required=True, type=Path, help="report.json of the whole sign-off run with the release bars")
    parser.add_argument("--log", required=True, type=Path, help="output of that run")
    parser.add_argument("--checks-log", required=True, type=Path, help="output of make project_checks")
    parser.add_argument("--settings", required=True, type=Path, nargs="+",
                        help="flow settings in the order the flow reads them; the last core_margin holds")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        verdict = last_line(args.log, r"^SIGNOFF ")
        if report.get("release") is not True:
            raise SummaryError(f"{args.report} is not from a run with the release bars")
        checks = last_line(args.checks_log, r": project checks: exit \d+$")
        slvt = last_line(args.checks_log, r"SLVT share")
        clock = [line.strip() for line in args.checks_log.read_text().splitlines() if line.startswith("FIGURE")]
        if not clock:
            raise SummaryError(f"{args.checks_log} has no clock FIGURE line")
        figures = report["figures"]
        rows = []
        for key, label, unit, scale, form in FIGURES:
            if key not in figures:
                raise SummaryError(f"{args.report} has no figure {key}")
            rows.append((label, (form.format(scale * float(figures[key])) + " " + unit).strip()))
        # The floorplan's core is the die less the core margin on each side.
        # The sign-off's core_area_um2 is the bounding box of the rows, which
        # leaves out macros that reach the core's edge with no row beside
        # them, while its utilization counts those macros.
        margin = None
        for settings in args.settings:
            if not settings.is_file():
                raise SummaryError(f"{settings} is missing")
            for match in re.finditer(r"^set core_margin\s+([0-9.]+)\s*$", settings.read_text(), re.M):
                margin = float(match.group(1))
        if margin is None:
            raise SummaryError("no core_margin in the flow settings")
        for key in ("die_width_um", "die_height_um", "core_area_um2", "utilisation_pct"):
            if key not in figures:
                raise SummaryError(f"{args.report} has no figure {key}")
        floorplan_core = (float(figures["die_width_um"]) - 2 * margin) * (float(figures["die_height_um"]) - 2 * margin)
        filled = float(figures["utilisation_pct"]) / 100.0 * float(figures["core_area_um2"])
        rows.append(("Floorplan's core: the die less the core margin", f"{floorplan_core:,.1f} um2"))
        rows.append(("Utilization on the floorplan's core: cells, taps and macros", f"{100.0 * filled / floorplan_core:.2f} %"))
        drops = [item for item in report["checks"].get("ir", {}).get("items", [])
                 if item.get("name", "").startswith("drop/")]
        if not drops:
            raise SummaryError(f"{args.report} has no static drop item")
        for item in drops:
            rows.append((f"Static drop on {item['name'][len('drop/'):]} (estimate)",
                         item["text"].split(" (")[0]))
    except SummaryError as error:
        print(f"package_summary: {error}", file=sys.stderr)
        return 1

    title = f"Run summary: {args.config}"
    width = max(len(label) for label, _ in rows)
    rule = "=" * width + "  " + "=" * 16
    text = [
        title,
        "=" * len(title),
        "",
        f"This package was built by ``make signoff`` on commit {args.commit} and packed on",
        f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC. Every line below comes from that run's own",
        "reports. The power and drop rest on the SRAMs' typical-only views and",
        "fixed macro powers, so they are estimates.",
        "",
        "Verdicts::",
        "",
        f"    whole sign-off with the release bars:  {verdict}",
        f"    project checks:  {checks}",
        f"    {slvt}",
        *[f"    {line}" for line in clock],
        "",
        rule,
        f"{'Figure':{width}}  Value",
        rule,
        *[f"{label:{width}}  {value}" for label, value in rows],
        rule,
        "",
    ]
    args.out.write_text("\n".join(text))
    print(f"package summary: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
