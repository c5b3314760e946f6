#!/usr/bin/env python3
# Hand-off figures from the sign-off runs

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys
from collections import defaultdict


def figures_of(path):
    """FIGURE lines of a bench log, as {name: value}."""
    with open(path) as handle:
        return {name: value for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", handle.read(), re.M)}


def throughput(args, failures):
    """Workload figures of the gate-level runs on the final netlist beside the RTL run."""
    rows = []
    rtl = glob.glob(os.path.join(args.bench, "run.test=workload.log"))
    final = sorted(glob.glob(os.path.join(args.gatesim, "run.test=workload.*.log")))
    if not rtl or not final:
        failures.append(f"no workload log in {args.bench} or {args.gatesim}")
        return
    for label, path in [("rtl", rtl[0])] + [("final " + path.split(".")[-2], path) for path in final]:
        found = figures_of(path)
        if "voxels_per_cycle" not in found:
            failures.append(f"{path} prints no FIGURE voxels_per_cycle")
            continue
        rows.append([label, found.get("voxels_per_cycle"), found.get("cycles", ""), found.get("lanes", ""), path])
    with open(os.path.join(args.out, "throughput.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "voxels_per_cycle", "cycles", "lanes", "log"])
        writer.writerows(rows)
    for row in rows:
        print(f"handoff_figures: workload {row[0]}: FIGURE voxels_per_cycle {row[1]}, cycles {row[2]}, lanes {row[3]}")
    if len({row[1] for row in rows}) > 1:
        failures.append("the final netlist's workload figure differs from the RTL's")


def clock_arrivals(args, reports, failures):
    """Mean arrival at the port registers from sign-off, beside each resolved SDC's reference register."""
    rows = []
    for path in sorted(args.arrivals):
        with open(path) as handle:
            for line in handle:
                design, mode, corner, clock, pin, early, late, mean = line.strip().split(",")
                figure = reports[design]["figures"].get(f"clock_arrival_{clock}_{mode}_{corner}_ns")
                if figure is None:
                    failures.append(f"sign-off of {design} gives no arrival of {clock} in {mode} at {corner}")
                    continue
                rows.append([design, mode, corner, clock, f"{1000 * figure:.1f}", pin, early, late])
    if not rows:
        failures.append("no clock arrivals from the SDC sessions")
    with open(os.path.join(args.out, "clock_arrival.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "mode", "corner", "clock", "signoff_mean_ps", "reference_register",
                         "reference_early_ps", "reference_late_ps"])
        writer.writerows(rows)
    for row in rows:
        if row[1] == rows[0][1]:
            print(f"handoff_figures: {row[0]} {row[3]} at {row[2]}: mean {row[4]} ps at the registers, "
                  f"reference {row[6]} to {row[7]} ps")


def power(args, reports, failures):
    """Bumps, feed points, current and drop of each rail of the top."""
    report = reports[args.top]
    with open(args.config) as handle:
        config = handle.read()
    feeds = {net: len(re.findall(r'\["M9"', body))
             for net, body in re.findall(r"^sources\.(\w+)\s*=\s*\[(.*?)^\]", config, re.S | re.M)}
    bumps = defaultdict(lambda: [0, 0])
    with open(args.bumps) as handle:
        for row in csv.DictReader(handle):
            bumps[row["net"]][0] += 1
            bumps[row["net"]][1] += int(row["feed_points"])
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    power_mw = report["figures"]["power_mw"]
    power_item = next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), "")

    # Every rail carries the whole current, at the supply of the corner that power was taken at
    corner = re.search(r"corner (\w+)", power_item)
    supply = None
    with open(args.liberty) as handle:
        match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", handle.read())
    if match:
        supply = float(match.group(1))
    if not corner or corner.group(1) not in os.path.basename(args.liberty) or not supply:
        failures.append(f"no supply voltage for the power run ({power_item}) in {args.liberty}")
        return
    rows = []
    for net in sorted(feeds):
        text = items.get(f"drop/{net}", "")
        match = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (.*)$", text)
        if not match:
            failures.append(f"sign-off of {args.top} gives no drop on {net}")
            continue
        if bumps[net][1] != feeds[net]:
            failures.append(f"{net}: {bumps[net][1]} feed points under the bumps, {feeds[net]} in {args.config}")
        rows.append([net, bumps[net][0], feeds[net], f"{power_mw / supply:.1f}", f"{supply:.3f}", match.group(1),
                     match.group(2), match.group(3)])
    with open(os.path.join(args.out, "power.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["rail", "bumps", "feed_points", "current_ma", "supply_v", "drop_pct", "drop_mv", "worst_at"])
        writer.writerows(rows)
    for row in rows:
        print(f"handoff_figures: {row[0]}: {row[1]} bumps, {row[2]} feed points, {row[3]} mA at {row[4]} V, "
              f"drop {row[5]}% ({row[6]} mV) at {row[7]}")
    print(f"handoff_figures: power {power_item}")


def sdc_timing(args, failures):
    """Port slacks of each resolved SDC beside those of the sign-off constraints, with and without the credit."""
    rows = []
    for path in sorted(args.readback_logs):
        with open(path) as handle:
            text = handle.read()
        name = os.path.basename(path).replace(".sdc.readback.log", ".sdc")
        for item, resolved, original, uncredited in re.findall(
                r"^readback: (\w+) slack (-?[\d.]+) ps, (-?[\d.]+) ps with the sign-off constraints, "
                r"(-?[\d.]+) ps without the credit$", text, re.M):
            rows.append([name, item, "all", "", "", uncredited, resolved, original,
                         f"{float(resolved) - float(original):.1f}"])
        for item, group, clock, resolved, credit, uncredited, original in re.findall(
                r"^readback: (\w+) of (\S+) on (\S+) slack (-?[\d.]+) ps, credit ([\d.]+) ps, (-?[\d.]+) ps without it, "
                r"(-?[\d.]+) ps with the sign-off constraints$", text, re.M):
            rows.append([name, item, group, clock, credit, uncredited, resolved, original,
                         f"{float(resolved) - float(original):.1f}"])
        if f"PASS readback:" not in text:
            failures.append(f"{path} has no passing read-back")
    with open(os.path.join(args.out, "sdc_timing.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["sdc", "ports", "group", "clock", "credit_ps", "uncredited_slack_ps", "slack_ps",
                         "signoff_slack_ps", "difference_ps"])
        writer.writerows(rows)
    for name in sorted({row[0] for row in rows}):
        items = [row for row in rows if row[0] == name and row[2] == "all"]
        after = min(items, key=lambda row: float(row[6]))
        before = min(items, key=lambda row: float(row[5]))
        signoff = min(items, key=lambda row: float(row[7]))
        print(f"handoff_figures: {name}: worst port slack {after[6]} ps ({after[1]}), {before[5]} ps ({before[1]}) "
              f"without the credit, {signoff[7]} ps ({signoff[1]}) with the sign-off constraints")
    for row in rows:
        if float(row[6]) < 0 < float(row[7]):
            failures.append(f"{row[0]} reads {row[1]} of {row[2]} at {row[6]} ps, sign-off at +{row[7]} ps")


def judged(args, reports, failures):
    """Each view must be the very file that a sign-off run judged."""
    known = {}
    for report in reports.values():
        known.update(report.get("inputs", {}))
    for pair in args.judged:
        path, key = pair.split("=", 1)
        hasher = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        if key not in known:
            failures.append(f"no sign-off run judged {key}")
        elif known[key] != hasher.hexdigest():
            failures.append(f"{path} is not the {key} that sign-off judged")
    print(f"handoff_figures: {len(args.judged)} views checked against the files that sign-off judged")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="psv_top")
    parser.add_argument("--report", nargs="+", required=True, help="report.json of each level's sign-off")
    parser.add_argument("--gatesim", required=True, help="folder of the gate-level runs on the final netlist")
    parser.add_argument("--bench", required=True, help="folder of the bench's own runs")
    parser.add_argument("--arrivals", nargs="+", required=True, help="arrival rows of the SDC sessions")
    parser.add_argument("--readback-logs", nargs="+", default=[])
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--liberty", required=True, help="a library of the corner that power is taken at")
    parser.add_argument("--judged", nargs="*", default=[], metavar="FILE=INPUT",
                        help="a view and the sign-off input it must equal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    reports = {}
    try:
        for path in args.report:
            with open(path) as handle:
                report = json.load(handle)
            if report.get("verdict") != "PASS":
                failures.append(f"{path} says {report.get('verdict')}, not PASS")
            reports[report["name"]] = report
        os.makedirs(args.out, exist_ok=True)
        judged(args, reports, failures)
        throughput(args, failures)
        clock_arrivals(args, reports, failures)
        power(args, reports, failures)
        sdc_timing(args, failures)
    except (OSError, KeyError, ValueError) as error:
        failures.append(f"cannot be read: {error}")

    for failure in failures:
        print(f"handoff_figures: {failure}")
    if failures:
        print(f"FAIL handoff_figures: {len(failures)} faults")
        return 1
    print(f"PASS handoff_figures: tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
