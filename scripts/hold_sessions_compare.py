#!/usr/bin/env python3
"""Compare fast-corner hold slack of one routed top read three ways: a session with
the fast corner alone, a session with both corners loaded (as the layout flow reads
it), and sign-off's own table (timing/MODE/FF/sta.tsv). Written by
scripts/hold_sessions.tcl's two runs; prints the reference registers, the worst
endpoint of each reading and the endpoints whose readings differ by more than the
tolerance, grouped by the kind of endpoint. Exits 1 when a file is missing or a line
cannot be read."""
import sys
from collections import defaultdict


def read_session(path):
    references, slacks = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if parts and parts[0] == "reference" and len(parts) == 5:
                references[parts[1]] = (parts[2], float(parts[3]), float(parts[4]))
            elif parts and parts[0] == "slack" and len(parts) == 3:
                slacks[parts[1]] = float(parts[2])
            else:
                sys.exit(f"hold_sessions_compare: {path}:{number}: cannot read '{line.rstrip()}'")
    if not slacks or not references:
        sys.exit(f"hold_sessions_compare: {path}: no slack or no reference lines")
    return references, slacks


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if parts[0] == "slack" and parts[1] == "min":
                value = float(parts[4]) * 1000.0
                endpoint = parts[5]
                slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        sys.exit(f"hold_sessions_compare: {path}: no hold slack lines")
    return slacks


def kind(endpoint):
    if "/" not in endpoint:
        return "output port"
    if endpoint.startswith("u_warp") and endpoint.count("/") == 1:
        return "partition pin"
    return "top register"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: hold_sessions_compare.py ONE.txt TWO.txt SIGNOFF_STA.tsv TOLERANCE_PS")
    one_refs, one = read_session(sys.argv[1])
    two_refs, two = read_session(sys.argv[2])
    signoff = read_signoff(sys.argv[3])
    tolerance = float(sys.argv[4])
    for clock in sorted(one_refs):
        print(f"reference {clock}: one corner {one_refs[clock][0]}; both corners {two_refs.get(clock, ('none',))[0]}")
    for name, reading in (("one corner", one), ("both corners", two)):
        endpoint = min(reading, key=reading.get)
        print(f"worst {name}: {reading[endpoint]:.3f} ps at {endpoint}")
    endpoint = min(signoff, key=signoff.get)
    print(f"worst sign-off: {signoff[endpoint]:.3f} ps at {endpoint}")
    for label, first, second in (("both corners - one corner", two, one),
                                 ("one corner - sign-off", one, signoff)):
        groups = defaultdict(list)
        for endpoint in first:
            if endpoint in second:
                groups[kind(endpoint)].append(first[endpoint] - second[endpoint])
        print(f"{label}, endpoints read in both:")
        for group in sorted(groups):
            values = groups[group]
            off = [v for v in values if abs(v) > tolerance]
            print(f"  {group:14s} {len(values):4d} endpoints, {len(off):4d} beyond {tolerance} ps,"
                  f" from {min(values):+.2f} to {max(values):+.2f} ps")


if __name__ == "__main__":
    main()
