#!/usr/bin/env python3
# File list of the hand-off folder

import argparse
import csv
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--name", default="manifest.csv")
    parser.add_argument("--expect", nargs="*", default=[], help="files that must be present")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.folder)
                   if name != args.name and os.path.isfile(os.path.join(args.folder, name)))
    missing = [name for name in args.expect if name not in names]
    empty = [name for name in names if os.path.getsize(os.path.join(args.folder, name)) == 0]
    rows = [[name, os.path.getsize(os.path.join(args.folder, name)), digest(os.path.join(args.folder, name))]
            for name in names]
    with open(os.path.join(args.folder, args.name), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256"])
        writer.writerows(rows)
    total = sum(row[1] for row in rows)
    print(f"handoff_manifest: {len(rows)} files, {total / 1e6:.1f} MB, listed in {os.path.join(args.folder, args.name)}")
    for name in missing:
        print(f"handoff_manifest: {name} is missing")
    for name in empty:
        print(f"handoff_manifest: {name} is empty")
    if missing or empty:
        print(f"FAIL handoff_manifest: {len(missing)} missing and {len(empty)} empty files")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
