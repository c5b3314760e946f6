#!/usr/bin/env python3
"""Spare cells of a placed or routed layout, by type, group and area."""

import argparse
import csv
import fnmatch
import math
import re
import sys

MIX = {"SDFHx1": 2, "NAND2x1": 3, "NOR2x1": 3, "INVx1": 3, "AOI22x1": 2, "OAI22x1": 1, "BUFx2": 1, "TIELOx1": 1}
NOT_LOGIC = re.compile(r"^(BUF|INV|HB|TAP|FILL|DECAP|TIE)")
GROUP = re.compile(r"^(spare_\d+)_(\w+)$")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Components with their places, and the nets' pins."""
    units = 1000.0
    cells = {}
    nets = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("END COMPONENTS"):
                section = None
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END NETS"):
                section = None
            elif section:
                entry += " " + stripped
                if not stripped.endswith(";"):
                    continue
                text, entry = entry, ""
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
                else:
                    match = re.match(r"\s*-\s+(\S+)", text)
                    if match:
                        head = text.split("+")[0]
                        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="distance of a logic cell to a group, um")
    parser.add_argument("--share", nargs=2, type=float, default=(1.5, 2.5), help="spares per cent of cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=PATTERN[,PATTERN]:MIN-MAX register block")
    parser.add_argument("--clocks", nargs="+", required=True, help="ports that may clock a spare flop")
    parser.add_argument("--block-clock", action="append", default=[],
                        help="BLOCK=PORT, a port that must clock two or more of the block's groups")
    parser.add_argument("--enable", required=True, help="port behind the spare flops' scan enable")
    parser.add_argument("--reach", action="append", default=[], help="NAME=PATTERN[,PATTERN], list the groups within the limit of those cells")
    parser.add_argument("--out", required=True, help="CSV of the groups")
    args = parser.parse_args()
    failures = []

    sizes = read_lef_sizes(args.lef)
    cells, nets = read_def(args.def_path)
    print(f"spare cells: {args.level}: {len(cells)} components, {len(nets)} nets read from {args.def_path}")
    if not cells or not nets:
        print("spare cells: FAIL no components or nets read")
        return 1

    # Flops stay free of dont_touch, so repair may size them
    def master_type(master):
        kind = master.split("_ASAP7")[0]
        return "SDFHx1" if kind.startswith("SDFH") else kind

    def centre(name):
        master, x, y = cells[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    # Group the spares and check each group's mix
    groups = {}
    for name, (master, x, y) in cells.items():
        match = GROUP.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    by_type = {}
    for group, members in sorted(groups.items()):
        counts = {}
        for name in members:
            kind = master_type(cells[name][0])
            counts[kind] = counts.get(kind, 0) + 1
            by_type[kind] = by_type.get(kind, 0) + 1
        if counts != MIX:
            failures.append(f"group {group} holds {counts}, not the mix")
    spare_count = sum(len(members) for members in groups.values())
    logical = [name for name, (master, x, y) in cells.items()
               if master in sizes and not master.startswith(("TAP", "FILL", "DECAP")) and sizes[master][1] < 1.0]
    share = 100.0 * spare_count / max(1, len(logical))
    print(f"spare cells: {len(groups)} groups, {spare_count} cells, {share:.2f}% of {len(logical)} cells")
    print("spare cells: by type " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())))
    if not groups:
        failures.append("no spare group")
    if not args.share[0] <= share <= args.share[1]:
        failures.append(f"spares are {share:.2f}% of the cells, outside {args.share[0]} to {args.share[1]}%")

    # Connections: gates and flops on the group's tie, flops clocked and in a chain
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net
    for group, members in sorted(groups.items()):
        low = pins_of.get((f"{group}_tie", "L"))
        if low is None:
            failures.append(f"group {group}: tie output open")
            continue
        for name in members:
            kind = master_type(cells[name][0])
            if kind == "TIELOx1":
                continue
            if kind == "SDFHx1":
                if pins_of.get((name, "D")) != low:
                    failures.append(f"{name}: D not on the group's tie")
                if pins_of.get((name, "CLK")) is None:
                    failures.append(f"{name}: no clock")
                if pins_of.get((name, "SE")) is None:
                    failures.append(f"{name}: no scan enable")
                if pins_of.get((name, "SI")) is None or pins_of.get((name, "QN")) is None:
                    failures.append(f"{name}: not in a scan chain")
                continue
            inputs = [pin for pin in ("A", "B", "A1", "A2", "B1", "B2") if (name, pin) in pins_of]
            if not inputs or any(pins_of[(name, pin)] != low for pin in inputs):
                failures.append(f"{name}: an input is not on the group's tie")
            if pins_of.get((name, "Y")) is not None and len(nets[pins_of[(name, "Y")]]) > 1:
                failures.append(f"{name}: output drives a load")

    # Each logic cell's distance to the nearest group, measured to the group's cells
    group_points = {group: [centre(name) for name in members] for group, members in groups.items()}
    flat_points = [(group, x, y) for group, points in group_points.items() for x, y in points]
    bins = {}
    size = 10.0
    for group, x, y in flat_points:
        bins.setdefault((int(x // size), int(y // size)), []).append((group, x, y))
    logic = [name for name, (master, x, y) in cells.items()
             if master in sizes and not NOT_LOGIC.match(master) and not GROUP.match(name) and sizes[master][1] < 1.0]
    worst = (0.0, "", "")
    distances = []
    for name in logic:
        x, y = centre(name)
        best = (math.inf, "")
        reach = 1
        while best[0] == math.inf or best[0] > (reach - 1) * size:
            for bx in range(int(x // size) - reach, int(x // size) + reach + 1):
                for by in range(int(y // size) - reach, int(y // size) + reach + 1):
                    for group, gx, gy in bins.get((bx, by), []):
                        distance = math.hypot(gx - x, gy - y)
                        if distance < best[0]:
                            best = (distance, group)
            reach += 1
            if reach > 200:
                break
        distances.append(best[0])
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    distances.sort()
    if distances:
        print(f"spare cells: {len(logic)} logic cells, distance to a group median {distances[len(distances) // 2]:.1f} um, "
              f"99th percentile {distances[int(0.99 * (len(distances) - 1))]:.1f} um, worst {worst[0]:.1f} um "
              f"({worst[1]} to {worst[2]})")
        beyond = sum(1 for distance in distances if distance > args.limit)
        if beyond:
            failures.append(f"{beyond} logic cells farther than {args.limit} um from a group, worst {worst[0]:.1f} um at {worst[1]}")
    else:
        failures.append("no logic cell found")

    # Groups inside each register block, by the box of the block's cells
    inside_of = {}
    for spec in args.block:
        match = re.match(r"(\w+)=([^:]+):(\d+)-(\d+)$", spec)
        if not match:
            print(f"spare cells: FAIL block setting '{spec}' not understood")
            return 1
        block, patterns, low, high = match.group(1), match.group(2).split(","), int(match.group(3)), int(match.group(4))
        points = [centre(name) for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not points:
            failures.append(f"block {block}: no cell matches {patterns}")
            continue
        x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
        y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
        inside = []
        for group, members in group_points.items():
            gx = sum(p[0] for p in members) / len(members)
            gy = sum(p[1] for p in members) / len(members)
            if x0 <= gx <= x1 and y0 <= gy <= y1:
                inside.append(group)
                inside_of[group] = block
        print(f"spare cells: block {block} ({x0:.1f}, {y0:.1f}) ({x1:.1f}, {y1:.1f}) um holds {len(inside)} groups: {' '.join(sorted(inside))}")
        if not low <= len(inside) <= high:
            failures.append(f"block {block} holds {len(inside)} groups, not {low} to {high}")

    # Trace each flop's clock through the tree to its port
    driver_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK") and inst != "PIN":
                driver_of[net] = inst

    def clock_root(net):
        for depth in range(64):
            ports = [pin for inst, pin in nets.get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            inst = driver_of.get(net)
            if inst is None:
                return ""
            net = pins_of.get((inst, "CLK"), pins_of.get((inst, "A"), ""))
        return ""

    roots = {}
    for group, members in sorted(groups.items()):
        for name in members:
            if master_type(cells[name][0]) == "SDFHx1":
                root = clock_root(pins_of.get((name, "CLK"), ""))
                roots.setdefault(group, set()).add(root)
                if root not in args.clocks:
                    failures.append(f"{name}: clocked from '{root}', not from {' or '.join(args.clocks)}")
                if clock_root(pins_of.get((name, "SE"), "")) != args.enable:
                    failures.append(f"{name}: scan enable not from {args.enable}")
        if len(roots.get(group, set())) > 1:
            failures.append(f"group {group}: flops on two clocks")

    # Groups of a register block on the block's own clock
    for item in args.block_clock:
        block, port = item.split("=")
        count = sum(1 for group, name in inside_of.items() if name == block and roots.get(group) == {port})
        print(f"spare cells: block {block} holds {count} groups on {port}")
        if count < 2:
            failures.append(f"block {block} holds {count} groups on {port}, not two or more")

    # Groups within reach of the logic that a change joins
    for spec in args.reach:
        name, patterns = spec.split("=", 1)
        patterns = patterns.split(",")
        points = [centre(cell) for cell in cells if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)]
        if not points:
            failures.append(f"reach {name}: no cell matches {patterns}")
            continue
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        near = []
        for group, members in group_points.items():
            distance = min(math.hypot(gx - cx, gy - cy) for gx, gy in members)
            if distance <= args.limit:
                near.append((distance, group))
        near.sort()
        print(f"spare cells: reach {name}: {len(points)} cells about ({cx:.1f}, {cy:.1f}) um, {len(near)} groups within "
              f"{args.limit} um: " + ", ".join(f"{group} {distance:.1f} um" for distance, group in near))

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "x_um", "y_um", "cells", "flop_clock", "register_block"])
        for group, members in sorted(groups.items()):
            points = group_points[group]
            writer.writerow([group, f"{sum(p[0] for p in points) / len(points):.1f}", f"{sum(p[1] for p in points) / len(points):.1f}",
                             len(members), " ".join(sorted(roots.get(group, []))), inside_of.get(group, "")])
    print(f"spare cells: groups written to {args.out}")

    for failure in failures[:20]:
        print(f"spare cells: FAIL {failure}")
    if len(failures) > 20:
        print(f"spare cells: FAIL and {len(failures) - 20} more")
    if failures:
        return 1
    print(f"spare cells: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
