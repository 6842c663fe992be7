#!/usr/bin/env python3
"""Toggle counts of a timed run's dumped nets, against their settled once-a-cycle values.

Every 0-1 change of a net is a toggle. Its settled toggles are the changes
of its value sampled once a clock cycle, which is what a run without cell
delays counts. Exits 2 when the dump or the net list cannot be read.
"""

import argparse
import collections
import sys


class DumpError(Exception):
    pass


def read_groups(path):
    groups = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise DumpError(f"{path}:{number}: expected a group and a net")
        groups[fields[1]] = fields[0]
    return groups


def count(dump, groups, period, first_edge, offset, bins, end):
    names = {}
    handle = sys.stdin if dump == "-" else open(dump)
    for line in handle:
        if line.startswith("$var"):
            fields = line.split()
            if len(fields) < 6 or fields[2] != "1":
                raise DumpError(f"unparsed declaration: {line.strip()}")
            names[fields[3]] = " ".join(fields[4:-1]).lstrip("\\").strip()
        elif line.startswith("$enddefinitions"):
            break
    else:
        raise DumpError("the dump ends before its definitions do")
    unknown = [name for name in names.values() if name not in groups]
    if unknown:
        raise DumpError(f"{len(unknown)} dumped nets are not in the net list, e.g. {unknown[0]}")

    value = {}
    sampled = {}
    dirty = set()
    toggles = collections.Counter()
    settled = collections.Counter()
    phase = collections.Counter()
    pending = {}
    time = 0
    next_sample = first_edge + offset
    last_time = 0

    def apply(at):
        for code, new in pending.items():
            old = value.get(code, "x")
            if old != new:
                if old in "01" and new in "01":
                    toggles[code] += 1
                    phase[int(((at - first_edge) % period) // bins)] += 1
                value[code] = new
                dirty.add(code)
        pending.clear()

    def sample():
        for code in dirty:
            new = value.get(code, "x")
            old = sampled.get(code, "x")
            if old != new and old in "01" and new in "01":
                settled[code] += 1
            sampled[code] = new
        dirty.clear()

    for line in handle:
        head = line[:1]
        if head == "#":
            apply(time)
            time = int(line[1:])
            if end is not None and time > end:
                break
            while next_sample < time:
                sample()
                next_sample += period
            last_time = time
        elif head in "01xzXZ":
            pending[line[1:].strip()] = head.lower()
        elif head == "$" or not line.strip():
            continue
        elif head in "bBrR":
            raise DumpError(f"vector value in a dump of single nets: {line.strip()}")
    apply(time)
    sample()
    if dump != "-":
        handle.close()
    return names, toggles, settled, phase, last_time


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="VCD file, or - for standard input")
    parser.add_argument("--nets", required=True, help="group and net on each line, tab separated")
    parser.add_argument("--period-ps", type=int, default=889)
    parser.add_argument("--first-edge-ps", type=int, default=444)
    parser.add_argument("--sample-ps", type=int, default=845,
                        help="sample point after each clock edge at the port, where no net switches")
    parser.add_argument("--end-ps", type=int, help="count up to this time only")
    parser.add_argument("--bin-ps", type=int, default=50)
    args = parser.parse_args()

    try:
        groups = read_groups(args.nets)
        names, toggles, settled, phase, end = count(args.dump, groups, args.period_ps,
                                                    args.first_edge_ps, args.sample_ps, args.bin_ps, args.end_ps)
    except (DumpError, OSError) as error:
        print(f"timed_toggles: {error}", file=sys.stderr)
        return 2

    cycles = (end - args.first_edge_ps) // args.period_ps
    print(f"{len(names)} nets over {cycles} cycles, sampled {args.sample_ps} ps after each clock edge")
    print(f"{'group':14} {'nets':>6} {'toggles':>11} {'settled':>11} {'ratio':>7}")
    totals = collections.defaultdict(lambda: [0, 0, 0])
    for code, name in names.items():
        row = totals[groups[name]]
        row[0] += 1
        row[1] += toggles[code]
        row[2] += settled[code]
    for group in sorted(totals):
        nets, all_toggles, settled_toggles = totals[group]
        ratio = all_toggles / settled_toggles if settled_toggles else float("nan")
        print(f"{group:14} {nets:6d} {all_toggles:11d} {settled_toggles:11d} {ratio:7.3f}")

    print("toggles by time after the clock edge at the port")
    for index in range(args.period_ps // args.bin_ps + 1):
        if phase[index]:
            print(f"  {index * args.bin_ps:4d} to {(index + 1) * args.bin_ps:4d} ps {phase[index]:11d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
