#!/usr/bin/env python3
# Outline, pins and partitions of the final top layout

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# DEF orientations and their OpenDB names
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
GAP_UM = 20.0


def read_def(path):
    """Return the units, outline, signal pins and block placements of a DEF."""
    units = 1000
    outline = []
    pins = []
    blocks = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(item) for item in re.findall(r"-?\d+", line)]
                outline = [(numbers[index] / units, numbers[index + 1] / units) for index in range(0, len(numbers), 2)]
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS" and pin:
                    pins.append(pin)
                section = None
                pin = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    blocks.append((words[1], words[2], int(match.group(1)) / units, int(match.group(2)) / units,
                                   match.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    if pin:
                        pins.append(pin)
                    direction = re.search(r"DIRECTION\s+(\w+)", line)
                    pin = {"name": words[1], "direction": direction.group(1).lower() if direction else "",
                           "special": "SPECIAL" in words, "shapes": []}
                elif pin is not None and words[0] == "+" and words[1] == "LAYER" and not pin["special"]:
                    numbers = [int(item) / units for item in re.findall(r"-?\d+", " ".join(words[3:]))]
                    pin["shapes"].append((words[2], numbers))
                elif pin is not None and words[0] == "+" and words[1] in ("PLACED", "FIXED") and not pin["special"]:
                    pin["x"] = int(words[3]) / units
                    pin["y"] = int(words[4]) / units
                    pin["orient"] = words[6]
    return outline, [item for item in pins if not item["special"]], blocks


def read_macro_size(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO\s+%s\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {name} with a SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def outline_edges(outline):
    """Name each edge of a rectilinear outline by the side it faces and whether it is a notch edge."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    low_x = min(x for x, _ in outline)
    high_x = max(x for x, _ in outline)
    low_y = min(y for _, y in outline)
    high_y = max(y for _, y in outline)
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        # Outward normal: right of the direction for a counterclockwise outline
        dx, dy = x1 - x0, y1 - y0
        normal = (dy, -dx) if area > 0 else (-dy, dx)
        side = {(0, 1): "north", (0, -1): "south", (1, 0): "east", (-1, 0): "west"}[
            (int(normal[0] > 0) - int(normal[0] < 0), int(normal[1] > 0) - int(normal[1] < 0))]
        outer = (side == "north" and y0 == high_y) or (side == "south" and y0 == low_y) or \
                (side == "east" and x0 == high_x) or (side == "west" and x0 == low_x)
        name = side if outer else f"notch {side}"
        edges.append((name, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return edges


def pin_edge(edges, x, y):
    best = None
    for name, left, bottom, right, top in edges:
        distance = max(left - x, x - right, 0) + max(bottom - y, y - top, 0)
        if best is None or distance < best[0]:
            best = (distance, name, left == right)
    return best


def ranges(bits):
    """Write sorted bit numbers as ranges, such as 0-23 72-95."""
    found = []
    for bit in bits:
        if found and bit == found[-1][1] + 1:
            found[-1][1] = bit
        else:
            found.append([bit, bit])
    return " ".join(f"{low}-{high}" if high > low else f"{low}" for low, high in found)


def bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--partition", default="psv_warp")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    try:
        outline, pins, blocks = read_def(args.def_path)
        width, height = read_macro_size(args.lef, args.partition)
    except (OSError, ValueError) as error:
        print(f"FAIL handoff_layout: {error}")
        return 1
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(outline) < 4 or not pins:
        print(f"FAIL handoff_layout: {args.def_path} has no outline or no signal pins")
        return 1
    os.makedirs(args.out, exist_ok=True)
    failures = []

    # Outline corners and edges
    edges = outline_edges(outline)
    with open(os.path.join(args.out, "outline.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "x_um", "y_um", "edge_from_here"])
        for index, ((x, y), edge) in enumerate(zip(outline, edges)):
            writer.writerow([index, f"{x:.3f}", f"{y:.3f}", edge[0]])
    print("handoff_layout: outline " + " ".join(f"({x:.3f}, {y:.3f})" for x, y in outline))

    # Every signal pin with its edge
    groups = defaultdict(list)
    with open(os.path.join(args.out, "pins.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "layer", "x_um", "y_um", "width_um", "depth_um", "edge"])
        for pin in sorted(pins, key=lambda item: (bus(item["name"])[0], bus(item["name"])[1] or 0)):
            if "x" not in pin or not pin["shapes"]:
                failures.append(f"pin {pin['name']} is not placed")
                continue
            layer, numbers = pin["shapes"][0]
            size_x = numbers[2] - numbers[0]
            size_y = numbers[3] - numbers[1]
            distance, edge, vertical = pin_edge(edges, pin["x"], pin["y"])
            if distance > max(size_x, size_y):
                failures.append(f"pin {pin['name']} at ({pin['x']}, {pin['y']}) is on no edge")
            along = pin["y"] if vertical else pin["x"]
            across, depth = (size_y, size_x) if vertical else (size_x, size_y)
            writer.writerow([pin["name"], pin["direction"], layer, f"{pin['x']:.3f}", f"{pin['y']:.3f}",
                             f"{across:.3f}", f"{depth:.3f}", edge])
            base, bit = bus(pin["name"])
            groups[base, pin["direction"], edge].append((along, bit, layer))

    # Port groups, split where pins of one bus stand more than 20 um apart
    rows = []
    for (base, direction, edge), members in groups.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and member[0] - cluster[-1][0] <= GAP_UM:
                cluster.append(member)
                continue
            bits = sorted(bit for _, bit, _ in cluster if bit is not None)
            rows.append([base, ranges(bits), len(cluster), direction, edge,
                         " ".join(sorted({layer for _, _, layer in cluster})),
                         f"{cluster[0][0]:.3f}", f"{cluster[-1][0]:.3f}"])
            cluster = [member]
    rows.sort(key=lambda row: (row[0], float(row[6])))
    with open(os.path.join(args.out, "pin_groups.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "bits", "pins", "direction", "edge", "layers", "from_um", "to_um"])
        writer.writerows(rows)
    print(f"handoff_layout: {len(pins)} signal pins in {len(rows)} groups on "
          + ", ".join(sorted({row[4] for row in rows})))

    # Partition placements
    placed = [block for block in blocks if block[1] == args.partition]
    with open(os.path.join(args.out, "partitions.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "x_um", "y_um", "orientation_def", "orientation", "left_um", "bottom_um",
                         "right_um", "top_um"])
        for name, _, x, y, orient in sorted(placed):
            turned = orient in ("W", "E", "FW", "FE")
            size_x, size_y = (height, width) if turned else (width, height)
            writer.writerow([name, f"{x:.3f}", f"{y:.3f}", orient, ORIENTATIONS[orient], f"{x:.3f}", f"{y:.3f}",
                             f"{x + size_x:.3f}", f"{y + size_y:.3f}"])
            print(f"handoff_layout: {name} at ({x:.3f}, {y:.3f}) {ORIENTATIONS[orient]}")
    if not placed:
        failures.append(f"no {args.partition} is placed")

    for failure in failures[:20]:
        print(f"handoff_layout: {failure}")
    if failures:
        print(f"FAIL handoff_layout: {len(failures)} faults")
        return 1
    print(f"PASS handoff_layout: tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
