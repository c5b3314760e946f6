#!/usr/bin/env python3
# Clock tree figures of one level

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_mix  # noqa: E402

SESSION_FIELDS = {"session": 5, "pin": 8, "arrival": 10, "stages": 5, "gates": 3, "path_cells": 2, "end": 2}
HOLD_CLASSES = ("scan", "sram", "partition", "port", "input", "functional")
GROUP_LABELS = {"registers": "", "sram": "sram_", "partition": "partition_"}
PORT_SKEW = re.compile(r"^([-\d.eE+]+) ns \(at most ([\d.]+)\), (\S+) at ([-\d.]+), mean ([-\d.]+); "
                       r"(\d+) of (\d+) port registers over$")
TREE = re.compile(r"^(\d+) clock pins$")
SLEW = re.compile(r"^([\d.]+) ps \(at most ([\d.]+)\), (\S+); (\d+) of (\d+) pins over$")
POWER_RUN = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_session(path):
    """Rows of one corner's session, checked line by line."""
    rows = defaultdict(list)
    count = 0
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if fields[0] not in SESSION_FIELDS or len(fields) != SESSION_FIELDS[fields[0]]:
                raise Unreadable(f"{where}: cannot read '{line.rstrip()}'")
            if "end" in rows:
                raise Unreadable(f"{where}: a line after the end line")
            if fields[0] == "end" and int(number(fields[1], where)) != count:
                raise Unreadable(f"{where}: the end line counts {fields[1]} lines, the file has {count}")
            rows[fields[0]].append(fields[1:])
            count += 1
    if "end" not in rows or "session" not in rows:
        raise Unreadable(f"{path}: no session line or no end line, the session did not finish")
    return rows


def sessions_by_corner(paths, corners, clocks, level):
    sessions = {}
    for path in paths:
        rows = read_session(path)
        session_level, corner = rows["session"][0][0], rows["session"][0][1]
        if session_level != level:
            raise Unreadable(f"{path}: a session of {session_level}, not {level}")
        sessions[corner] = rows
        for clock in clocks:
            if not any(row[0] == clock and row[1] == "registers" for row in rows["arrival"]):
                raise Unreadable(f"{path}: no register arrivals of {clock}")
    missing = [corner for corner in corners if corner not in sessions]
    if missing:
        raise Unreadable(f"no session of {level} at {' '.join(missing)}")
    return sessions


def arrival_rows(sessions, corners, report, mode):
    """Arrivals at each corner, beside sign-off's mean."""
    out = []
    counts = {}
    for corner in corners:
        source = f"clock_tree_report.tcl, {corner} session"
        for clock, group, port, pins, low, mean, high, early, late in sessions[corner]["arrival"]:
            where = f"{corner} arrival of {clock}"
            low, mean, high, early, late = (number(value, where) for value in (low, mean, high, early, late))
            prefix = f"{clock}_{GROUP_LABELS[group]}"
            counts.setdefault((clock, group), set()).add(pins)
            out += [[prefix + "arrival_min", corner, f"{low:.1f}", "ps", source],
                    [prefix + "arrival_mean", corner, f"{mean:.1f}", "ps", source],
                    [prefix + "arrival_max", corner, f"{high:.1f}", "ps", source]]
            if group == "registers":
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key not in report["figures"]:
                    raise Unreadable(f"report.json has no figure {key}")
                signoff = 1000.0 * report["figures"][key]
                out += [[prefix + "arrival_spread", corner, f"{high - low:.1f}", "ps", source],
                        [prefix + "arrival_mean_early", corner, f"{early:.1f}", "ps", source],
                        [prefix + "arrival_mean_late", corner, f"{late:.1f}", "ps", source],
                        [prefix + "signoff_arrival_mean", corner, f"{signoff:.1f}", "ps", f"report.json {key}"],
                        [prefix + "arrival_mean_minus_signoff", corner, f"{mean - signoff:.2f}", "ps", source]]
        for clock, group, pin, cells, early, late, middle in sessions[corner]["pin"]:
            if group == "partition":
                out.append([f"{clock}_arrival_at_{pin}", corner, f"{number(middle, pin):.1f}", "ps", source])
    for (clock, group), values in sorted(counts.items()):
        if len(values) != 1:
            raise Unreadable(f"the corners count {clock}'s {group} sinks differently: {sorted(values)}")
        name = {"registers": "registers", "sram": "sram_clock_pins", "partition": "partition_clock_pins"}[group]
        out.insert(0, [f"{clock}_{name}", "all", values.pop(), "count", "clock_tree_report.tcl"])
    return out


def stage_rows(sessions, corners):
    """Cells from the clock port to each sink, one histogram if every corner agrees."""
    histograms = {}
    for corner in corners:
        histogram = defaultdict(int)
        for clock, group, cells, count in sessions[corner]["stages"]:
            histogram[clock, group, int(number(cells, "stages"))] += int(number(count, "stages"))
        histograms[corner] = dict(histogram)
    same = all(histograms[corner] == histograms[corners[0]] for corner in corners)
    out = []
    for corner in ([corners[0]] if same else corners):
        label = "all" if same else corner
        totals = defaultdict(lambda: [0, 0])
        for (clock, group, cells), count in sorted(histograms[corner].items()):
            out.append([f"{clock}_{GROUP_LABELS[group]}sinks_with_{cells}_cells", label, count, "count",
                        "clock_tree_report.tcl, late clock path"])
            totals[clock, group][0] += count
            totals[clock, group][1] += count * cells
        for (clock, group), (sinks, cells) in sorted(totals.items()):
            out.append([f"{clock}_{GROUP_LABELS[group]}cells_per_sink_mean", label, f"{cells / sinks:.2f}", "cells",
                        "clock_tree_report.tcl, late clock path"])
    return out, same


def tree_cells(args):
    """Clock tree cells of the netlist, as scripts/vt_mix.py defines them."""
    macros = vt_mix.read_lef(args.lef)
    instances, aliases = vt_mix.read_netlist(args.netlist)
    unknown = sorted({master for master, _, _ in instances if master not in macros})
    if unknown or not instances:
        raise Unreadable(f"{args.netlist}: {len(instances)} cells, no LEF for {' '.join(unknown[:5])}")
    reached = vt_mix.clock_cells(instances, aliases, macros, args.ports)
    if not reached:
        raise Unreadable(f"{args.netlist}: no clock tree cell reached from {' '.join(args.ports)}")
    names = {instances[index][1]: instances[index][0] for index in reached}
    return names, {master: macros[master][0] for master in set(names.values())}


def cell_rows(names, areas):
    count = defaultdict(int)
    for master in names.values():
        count[master] += 1
    out = []
    source = "final netlist and LEF, clock tree class of vt_mix.py"
    for master in sorted(count):
        out += [[f"tree_cells_{master}", "-", count[master], "cells", source],
                [f"tree_area_{master}", "-", f"{count[master] * areas[master]:.3f}", "um2", source]]
    out += [["tree_cells_total", "-", len(names), "cells", source],
            ["tree_area_total", "-", f"{sum(areas[master] for master in names.values()):.3f}", "um2", source]]
    return out


def power_rows(path, names, report):
    """Power of the tree cells from sign-off's table, in mW."""
    sums = defaultdict(float)
    found = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise Unreadable(f"{path}: header {header}, not {expected}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}:{line_number}: cannot read '{line.rstrip()}'")
            if fields[0] in names:
                found.add(fields[0])
                for column, value in zip(expected[2:], fields[2:]):
                    sums[column] += number(value, f"{path}:{line_number}")
    missing = sorted(set(names) - found)
    if missing:
        raise Unreadable(f"{path}: {len(missing)} clock tree cells have no power, first {missing[0]}")
    total = report.get("checks", {}).get("power", {}).get("items", [])
    run = next((POWER_RUN.match(item["text"]) for item in total if item.get("name") == "total"), None)
    if not run:
        raise Unreadable("report.json has no readable power item 'total'")
    corner = run.group(4)
    for key in ("power_mw", "clock_power_mw", "macro_power_mw"):
        if key not in report["figures"]:
            raise Unreadable(f"report.json has no figure {key}")
    source = f"power/instances.tsv on {run.group(2)}, clock tree cells"
    out = [[f"tree_power_{column[:-2]}", corner, f"{1000.0 * sums[column]:.3f}", "mW", source]
           for column in expected[2:]]
    level = report["figures"]["power_mw"]
    out += [["level_power_total", corner, f"{level:.3f}", "mW", "report.json power_mw"],
            ["level_power_macros", corner, f"{report['figures']['macro_power_mw']:.3f}", "mW",
             "report.json macro_power_mw"],
            ["tree_power_share", corner, f"{100.0 * 1000.0 * sums['total_w'] / level:.2f}", "%", source],
            ["signoff_clock_power", corner, f"{report['figures']['clock_power_mw']:.3f}", "mW",
             "report.json clock_power_mw"]]
    return out


def skew_rows(report, mode):
    """Sign-off's clock figures and the items of its clocks check for one mode."""
    out = []
    figures = report["figures"]
    for key, unit, scale in (("clock_skew_ns", "ps", 1000.0), ("port_skew_ns", "ps", 1000.0),
                             ("clock_latency_ns", "ps", 1000.0), ("clock_slew_ps", "ps", 1.0)):
        if key not in figures:
            raise Unreadable(f"report.json has no figure {key}")
        out.append([f"signoff_{key.rsplit('_', 1)[0]}", "-", f"{scale * figures[key]:.1f}", unit, f"report.json {key}"])
    check = report.get("checks", {}).get("clocks")
    if not check or "items" not in check:
        raise Unreadable("report.json has no clocks check")
    out.append(["signoff_clocks_check", "-", check.get("status", "none"), "status", "report.json checks.clocks"])
    seen = set()
    for item in check["items"]:
        parts = item["name"].split("/")
        if parts[1] != mode:
            continue
        source = f"report.json clocks {item['name']}"
        if parts[0] == "tree" and TREE.match(item["text"]):
            out.append(["signoff_clock_pins", "-", TREE.match(item["text"]).group(1), "count", source])
        elif parts[0] == "slew" and SLEW.match(item["text"]):
            value, limit, pin, over, pins = SLEW.match(item["text"]).groups()
            out += [["signoff_clock_slew_worst", parts[2], value, "ps", source],
                    ["signoff_clock_slew_limit", parts[2], limit, "ps", source],
                    ["signoff_clock_slew_worst_pin", parts[2], pin, "pin", source]]
        elif parts[0] == "port_skew" and PORT_SKEW.match(item["text"]):
            value, limit, pin, at, mean, over, registers = PORT_SKEW.match(item["text"]).groups()
            clock, corner = parts[3], parts[2]
            out += [[f"{clock}_signoff_port_skew", corner, f"{1000.0 * float(value):.1f}", "ps", source],
                    [f"{clock}_signoff_port_skew_limit", corner, f"{1000.0 * float(limit):.1f}", "ps", source],
                    [f"{clock}_signoff_port_skew_worst_register", corner, pin, "pin", source],
                    [f"{clock}_signoff_port_register_arrival", corner, f"{1000.0 * float(at):.1f}", "ps", source],
                    [f"{clock}_signoff_port_registers", corner, registers, "count", source],
                    [f"{clock}_signoff_port_registers_over", corner, over, "count", source]]
        else:
            raise Unreadable(f"report.json clocks item {item['name']}: cannot read '{item['text']}'")
        out.append([f"signoff_item_{item['name'].replace('/', '_')}", parts[2] if len(parts) > 2 else "-",
                    item["status"], "status", source])
        seen.add(parts[0])
    if seen != {"tree", "slew", "port_skew"}:
        raise Unreadable(f"report.json clocks check has no {mode} items of {sorted({'tree', 'slew', 'port_skew'} - seen)}")
    return out


def hold_rows(path):
    """Hold buffers by class and their delays from scripts/hold_buffers.tcl."""
    counts, delays = {}, {}
    basis = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            total = re.match(r"^hold buffers: (\d+) in \S+, ([\d.]+) um2$", line)
            kind = re.match(r"^hold buffers: (\w+)\s+(\d+)$", line)
            delay = re.match(r"^hold buffer delays: (\w+)\s+(\d+) cells\s+([\d.]+) ps$", line)
            where = re.match(r"^hold buffer delays: (\S+ corner Liberty, .+)$", line)
            if total:
                counts["total"] = (total.group(1), total.group(2))
            elif kind:
                counts[kind.group(1)] = (kind.group(2), None)
            elif delay:
                delays[delay.group(1)] = (delay.group(2), delay.group(3))
            elif where and not basis:
                basis = where.group(1)
            elif line.startswith("hold buffer delays: not measured"):
                raise Unreadable(f"{path}: {line}")
    missing = [name for name in HOLD_CLASSES + ("total",) if name not in counts or name not in delays]
    if missing or not basis:
        raise Unreadable(f"{path}: no count or no delay line for {' '.join(missing) or 'the corner'}")
    corner = basis.split()[0]
    source = f"hold_buffers.tcl, {basis}"
    out = [["hold_buffers_area", "-", counts["total"][1], "um2", "hold_buffers.tcl"]]
    for name in HOLD_CLASSES + ("total",):
        out += [[f"hold_buffers_{name}", "-", counts[name][0], "count", "hold_buffers.tcl"],
                [f"hold_buffers_measured_{name}", corner, delays[name][0], "count", source],
                [f"hold_buffer_delay_{name}", corner, delays[name][1], "ps", source]]
    return out


def summary_lines(level, rows, clocks, stages_agree):
    value = {(row[0], row[1]): row[2] for row in rows}
    lines = [f"clock trees: {level}"]
    for clock in clocks:
        key = clock + "_arrival_mean"
        readings = ", ".join(f"{corner} {value[clock + '_arrival_min', corner]} / {value[key, corner]} / "
                             f"{value[clock + '_arrival_max', corner]} ps (sign-off mean "
                             f"{value[clock + '_signoff_arrival_mean', corner]})"
                             for corner in ("SS", "TT", "FF") if (key, corner) in value)
        lines.append(f"  {clock} at the registers, min / mean / max: {readings}")
    lines.append(f"  stage histograms {'agree at every corner' if stages_agree else 'differ between corners'}")
    lines.append(f"  clock tree: {value['tree_cells_total', '-']} cells, {value['tree_area_total', '-']} um2")
    power = [row for row in rows if row[0] == "tree_power_total"][0]
    level_power = [row for row in rows if row[0] == "level_power_total"][0]
    lines.append(f"  clock tree power at {power[1]}: {power[2]} mW of {level_power[2]} mW")
    lines.append(f"  hold buffers: {value['hold_buffers_total', '-']}, "
                 + ", ".join(f"{name} {value['hold_buffers_' + name, '-']}" for name in HOLD_CLASSES))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--sessions", nargs="+", required=True, help="one clock_tree_report.tcl output per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks of the constraints")
    parser.add_argument("--ports", nargs="+", required=True, help="clock ports")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--hold", required=True, help="output of scripts/hold_buffers.tcl")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        for path in args.sessions + [args.netlist, args.power, args.report, args.hold] + args.lef:
            if not os.path.isfile(path):
                raise Unreadable(f"no file {path}")
        with open(args.report) as handle:
            report = json.load(handle)
        if "figures" not in report:
            raise Unreadable(f"{args.report} has no figures")
        print(f"clock_tree_figures: {args.level}: reading {len(args.sessions)} sessions")
        sessions = sessions_by_corner(args.sessions, args.corners, args.clocks, args.level)
        rows = arrival_rows(sessions, args.corners, report, args.mode)
        stages, stages_agree = stage_rows(sessions, args.corners)
        rows += stages
        print(f"clock_tree_figures: {args.level}: clock tree cells of {args.netlist}")
        names, areas = tree_cells(args)
        path_cells = {int(sessions[corner]["path_cells"][0][0]) for corner in args.corners}
        rows += cell_rows(names, areas)
        rows += [["tree_cells_on_clock_paths", corner, sessions[corner]["path_cells"][0][0], "cells",
                  "clock_tree_report.tcl, late clock paths"] for corner in args.corners]
        print(f"clock_tree_figures: {args.level}: power of {len(names)} tree cells from {args.power}")
        rows += power_rows(args.power, names, report)
        rows += skew_rows(report, args.mode)
        rows += hold_rows(args.hold)
    except (Unreadable, OSError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"clock_tree_figures: FAIL {args.level}: {error}")
        return 1

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "corner", "value", "unit", "source"])
        writer.writerows(rows)
    lines = summary_lines(args.level, rows, args.clocks, stages_agree)
    if path_cells != {len(names)}:
        lines.append(f"  the clock paths pass {' or '.join(map(str, sorted(path_cells)))} cells, "
                     f"the netlist's clock tree has {len(names)}")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_tree_figures: {args.level}: {len(rows)} figures written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
