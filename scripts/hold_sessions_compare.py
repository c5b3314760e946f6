#!/usr/bin/env python3
# Fast-corner hold by session against sign-off

import argparse
import os
import sys
from collections import defaultdict

CLASS_ORDER = ["core_clk registers", "fabric_clk registers", "input-port registers", "clock gates",
               "partition pins", "SRAM pins", "output ports", "other"]
WIDTHS = {"fast": 11, "both": 11, "sign-off": 15}


class Unreadable(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: '{text}' is not a number")


def read_session(path):
    """Return the references {clock: (pin, early, late)}, the slacks {endpoint: ps} and the classes."""
    if not os.path.isfile(path):
        raise Unreadable(f"no session table {path}")
    references, slacks, classes, count, lines = {}, {}, {}, None, 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if line_number == 1:
                if len(fields) != 2 or fields[0] != "session":
                    raise Unreadable(f"{path}:1: no session line")
                continue
            if count is not None:
                raise Unreadable(f"{path}:{line_number}: line after the end line")
            if fields[:1] == ["reference"] and len(fields) == 5:
                references[fields[1]] = (fields[2], number(fields[3], path, line_number),
                                         number(fields[4], path, line_number))
            elif fields[:1] == ["endpoint"] and len(fields) == 6:
                name, value = fields[1], number(fields[2], path, line_number)
                kind, clock, start = fields[3:6]
                if start not in ("port", "cell"):
                    raise Unreadable(f"{path}:{line_number}: start '{start}' is neither port nor cell")
                slacks[name] = min(value, slacks.get(name, value))
                classes[name] = endpoint_class(kind, clock, start)
                lines += 1
            elif fields[:1] == ["end"] and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
            else:
                raise Unreadable(f"{path}:{line_number}: cannot read '{line.rstrip()}'")
    if count is None:
        raise Unreadable(f"{path}: no end line, the session stopped early")
    if not slacks or not references:
        raise Unreadable(f"{path}: no endpoint or no reference lines")
    if count != lines:
        raise Unreadable(f"{path}: {lines} endpoint lines, the end line counts {count}")
    return references, slacks, classes


def read_signoff(path):
    """Return sign-off's references {clock: (pin, arrival)} and hold slacks {endpoint: ps}."""
    if not os.path.isfile(path):
        raise Unreadable(f"no sign-off table {path}")
    references, slacks, ended = {}, {}, False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) > 1 and fields[1] == "min":
                if len(fields) < 6:
                    raise Unreadable(f"{path}:{line_number}: cannot read '{line.rstrip()}'")
                value = number(fields[4], path, line_number) * 1000.0
                slacks[fields[5]] = min(value, slacks.get(fields[5], value))
            elif fields[0] == "reference":
                if len(fields) != 4:
                    raise Unreadable(f"{path}:{line_number}: cannot read '{line.rstrip()}'")
                references[fields[1]] = (fields[2], number(fields[3], path, line_number) * 1000.0)
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Unreadable(f"{path}: no end line, the table is cut short")
    if not slacks:
        raise Unreadable(f"{path}: no hold slack lines")
    return references, slacks


def endpoint_class(kind, clock, start):
    if kind == "port":
        return "output ports"
    if kind == "block":
        return "partition pins"
    if kind == "memory":
        return "SRAM pins"
    if kind == "clock_gate":
        return "clock gates"
    if kind == "register" and start == "port":
        return "input-port registers"
    if kind == "register":
        return f"{clock} registers"
    return "other"


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def spread(values):
    if not values:
        return "-"
    return f"{min(values):+.2f} to {max(values):+.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--fast", required=True, help="table of the fast-only session")
    parser.add_argument("--both", required=True, help="table of the two-corner session")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the fast corner")
    parser.add_argument("--tolerance", type=float, default=0.3, help="ps")
    args = parser.parse_args()
    level = args.level

    # Read the three tables
    try:
        fast_references, fast, classes = read_session(args.fast)
        both_references, both, _ = read_session(args.both)
        signoff_references, signoff = read_signoff(args.signoff)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL hold sessions {level}: {error}")
        return 1
    print(f"hold sessions {level}: {len(fast)} endpoints with the fast corner alone (fast),"
          f" {len(both)} with both corners loaded (both), {len(signoff)} at sign-off; slack in ps")

    # Reference registers of the port budgets
    for clock in sorted(set(fast_references) | set(both_references) | set(signoff_references)):
        pin, early, late = fast_references.get(clock, ("none", 0.0, 0.0))
        print(f"reference {clock} fast only: {pin}, fast arrival {early:.1f} to {late:.1f} ps")
        pin, early, late = both_references.get(clock, ("none", 0.0, 0.0))
        print(f"reference {clock} both corners: {pin}, fast arrival {early:.1f} to {late:.1f} ps")
        pin, arrival = signoff_references.get(clock, ("none", 0.0))
        print(f"reference {clock} sign-off: {pin}, fast arrival {arrival:.1f} ps midway")

    # Worst slack and differences by class
    readings = {"fast": fast, "both": both, "sign-off": signoff}
    pairs = [("fast", "sign-off"), ("both", "sign-off"), ("both", "fast")]
    worst = defaultdict(dict)
    differences = defaultdict(lambda: defaultdict(list))
    counts = defaultdict(int)
    for name, group in classes.items():
        counts[group] += 1
        for reading, table in readings.items():
            if name in table:
                worst[group][reading] = min(table[name], worst[group].get(reading, table[name]))
        for first, second in pairs:
            if name in readings[first] and name in readings[second]:
                differences[group][first, second].append(readings[first][name] - readings[second][name])
    print(f"{'class':22s} {'ends':>6s}" + "".join(f" {'worst ' + reading:>{WIDTHS[reading]}s}" for reading in readings)
          + "".join(f"  {first + ' - ' + second:>17s}" for first, second in pairs))
    for group in [name for name in CLASS_ORDER if name in counts] + sorted(set(counts) - set(CLASS_ORDER)):
        row = "".join(f" {worst[group][reading]:{WIDTHS[reading]}.2f}" if reading in worst[group]
                      else f" {'-':>{WIDTHS[reading]}s}" for reading in readings)
        print(f"{group:22s} {counts[group]:6d}{row}"
              + "".join(f"  {spread(differences[group][pair]):>17s}" for pair in pairs))
    for reading, table in readings.items():
        name = min(table, key=table.get)
        print(f"worst {reading}: {table[name]:.3f} ps at {name}")

    # Endpoints that the readings do not share
    unread = sorted(set(signoff) - set(fast))
    extra = sorted(set(fast) - set(signoff))
    if extra:
        print(f"hold sessions {level}: {plural(len(extra), 'endpoint')} read fast only and not at sign-off,"
              f" first {extra[0]}")
    if set(both) != set(fast):
        print(f"hold sessions {level}: the two-corner session reads {len(set(both) - set(fast))} endpoints more"
              f" and {len(set(fast) - set(both))} fewer than the fast-only one")

    # Check the fast-only reading against sign-off's
    optimistic = sorted(((fast[name] - signoff[name], name) for name in fast
                         if name in signoff and fast[name] - signoff[name] > args.tolerance), reverse=True)
    for difference, name in optimistic[:20]:
        print(f"  {name} ({classes[name]}): fast only {fast[name]:.3f} ps, sign-off {signoff[name]:.3f} ps,"
              f" {difference:+.3f} ps")
    if len(optimistic) > 20:
        print(f"  and {len(optimistic) - 20} more")
    failed = False
    if optimistic:
        print(f"FAIL hold sessions {level}: the fast-only session reads {plural(len(optimistic), 'endpoint')}"
              f" more than {args.tolerance} ps above sign-off")
        failed = True
    if unread:
        print(f"FAIL hold sessions {level}: {plural(len(unread), 'sign-off endpoint')} not read by the fast-only"
              f" session, first {unread[0]}")
        failed = True
    if failed:
        return 1
    print(f"PASS hold sessions {level}: no endpoint of {len(fast)} reads more than {args.tolerance} ps above"
          f" sign-off in the fast-only session")
    return 0


if __name__ == "__main__":
    sys.exit(main())
