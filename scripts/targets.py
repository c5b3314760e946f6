#!/usr/bin/env python3
# Targets that the sign-off command does not measure

import argparse
import json
import re
import sys
from pathlib import Path


def figure(report, name):
    """Return a figure of a sign-off report, or None."""
    value = report.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value


def load(path):
    path = Path(path)
    if not path.is_file():
        return None
    return json.loads(path.read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--warp-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--latency-log", required=True)
    parser.add_argument("--ir-limit", type=float, default=2.5)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--utilization-tolerance", type=float, default=0.5)
    parser.add_argument("--latency-limit", type=int, default=32)
    args = parser.parse_args()

    results = []

    # Record one target
    def record(name, passed, text):
        results.append((name, passed))
        print(f"targets: {'pass' if passed else 'FAIL'} {name}: {text}")

    warp = load(args.warp_report)
    top = load(args.top_report)

    # Check the IR drop of both levels together
    if warp is None or top is None:
        record("ir_drop_sum", False, "a level's sign-off report is missing")
    else:
        warp_drop = figure(warp, "ir_drop_pct")
        top_drop = figure(top, "ir_drop_pct")
        if warp_drop is None or top_drop is None:
            record("ir_drop_sum", False, f"ir_drop_pct missing (partition {warp_drop}, top {top_drop})")
        else:
            total = warp_drop + top_drop
            record("ir_drop_sum", total <= args.ir_limit,
                   f"{warp_drop:.2f}% in the partition + {top_drop:.2f}% at the top = {total:.2f}%, limit {args.ir_limit}%")

    # Report the partition's utilization after routing
    if warp is None:
        record("warp_utilization", False, "the partition's sign-off report is missing")
    else:
        used = figure(warp, "utilisation_pct")
        if used is None:
            record("warp_utilization", False, "utilisation_pct missing")
        else:
            record("warp_utilization", abs(used - args.utilization) <= args.utilization_tolerance,
                   f"{used:.2f}% routed against {args.utilization}% planned, "
                   f"within {args.utilization_tolerance} points")

    # Check the issue-to-voxel latency
    log = Path(args.latency_log)
    if not log.is_file():
        record("latency", False, f"{log} is missing")
    else:
        text = log.read_text()
        found = re.findall(r"latency (\d+)", text)
        passed = "BENCH PASS" in text and "BENCH FAIL" not in text
        if not found or not passed:
            record("latency", False, "the latency bench gave no figure or did not pass")
        else:
            worst = max(int(value) for value in found)
            record("latency", worst <= args.latency_limit,
                   f"{worst} cycles from issue to vox_valid, limit {args.latency_limit}")

    failed = [name for name, passed in results if not passed]
    print(f"targets: {len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
