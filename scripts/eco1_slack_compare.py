#!/usr/bin/env python3
"""Endpoints whose slack fell after the ECO"""

import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            slacks[name] = min(float(value), slacks.get(name, float("inf")))
    if not slacks:
        sys.exit(f"slack compare: no endpoint in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--new", default=None, help="endpoints of the ECO's new paths, one a line")
    parser.add_argument("--label", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="largest drop in ps that passes")
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    new = set()
    if args.new:
        with open(args.new) as handle:
            new = {line.strip() for line in handle if line.strip()}
    lost = sorted(set(before) - set(after))
    gained = sorted(set(after) - set(before))
    drops = sorted((after[name] - before[name], name) for name in set(before) & set(after) if name not in new)
    worse = [(drop, name) for drop, name in drops if drop < -args.limit]
    print(f"slack compare: {args.label}: {len(before)} endpoints before, {len(after)} after, "
          f"{len(new)} on new paths left out, {len(lost)} gone, {len(gained)} new")
    if drops:
        drop, name = drops[0]
        print(f"slack compare: {args.label}: largest drop {-drop:.1f} ps at {name} "
              f"({before[name]:.1f} to {after[name]:.1f} ps); worst before {min(before.values()):.1f}, "
              f"after {min(after.values()):.1f} ps")
    for drop, name in worse[:10]:
        print(f"slack compare: {args.label}: {name} fell {-drop:.1f} ps, {before[name]:.1f} to {after[name]:.1f} ps")
    if worse or lost:
        print(f"FAIL slack compare: {args.label}: {len(worse)} endpoints fell more than {args.limit} ps, {len(lost)} gone")
        sys.exit(1)
    print(f"PASS slack compare: {args.label}: no endpoint off the new paths fell more than {args.limit} ps")


if __name__ == "__main__":
    main()
