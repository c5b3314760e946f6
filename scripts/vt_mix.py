#!/usr/bin/env python3
# Threshold-voltage mix of a final netlist

import argparse
import csv
import re
import sys
from collections import defaultdict

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VTS = ("RVT", "LVT", "SLVT")
CLASSES = ("flops", "clock tree", "hold buffers", "other logic", "taps")
HOLD_NAME = re.compile(r"^hold\d+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_lef(paths):
    """Return each macro's area, class and pins as {name: (direction, use)}."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            area = float(size.group(1)) * float(size.group(2)) if size else 0.0
            macros[name] = (area, kind.group(1).split() if kind else [], pins)
    return macros


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Return the instances (master, name, {pin: [nets]}) and aliases of a flat netlist."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    instances = []
    aliases = {}
    for statement in text.split(";"):
        assign = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            items = value[1:-1].split(",") if value.startswith("{") else [value]
            pins[pin] = [net_name(item) for item in items if item.strip()]
        instances.append((match.group(1), net_name(match.group(2)), pins))
    return instances, aliases


def read_def_cells(path):
    """Return the masters of the physical-only cells in a DEF, counted by master."""
    counts = defaultdict(int)
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] += 1
    return counts


def clock_cells(instances, aliases, macros, clocks):
    """Names of the cells reached from the clock ports through every cell but registers and macros."""
    loads = defaultdict(list)
    for index, (master, _, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if macros[master][2].get(pin, ("INPUT",))[0] == "INPUT":
                for net in nets:
                    loads[net].append((index, pin))
    reverse = defaultdict(list)
    for alias, net in aliases.items():
        reverse[net].append(alias)

    reached = set()
    pending = list(clocks)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for other in reverse.get(net, []) + ([aliases[net]] if net in aliases else []):
            if other not in seen:
                seen.add(other)
                pending.append(other)
        for index, pin in loads.get(net, []):
            master, _, pins = instances[index]
            area, kind, master_pins = macros[master]
            if "BLOCK" in kind or (is_register(master, master_pins)):
                continue
            if master.startswith("ICG") and pin != "CLK":
                continue
            if index in reached:
                continue
            reached.add(index)
            for out_pin, nets in pins.items():
                if master_pins.get(out_pin, ("INPUT",))[0] == "OUTPUT":
                    for out_net in nets:
                        if out_net not in seen:
                            seen.add(out_net)
                            pending.append(out_net)
    return reached


def is_register(master, master_pins):
    return not master.startswith("ICG") and any(use == "CLOCK" for _, use in master_pins.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="level name for the table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for taps and fill")
    parser.add_argument("--lef", nargs="+", required=True, help="kit and macro LEFs")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--csv", help="table to append to")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        instances, aliases = read_netlist(args.netlist)
        physical = read_def_cells(args.def_path)
    except OSError as error:
        print(f"FAIL vt_mix: {error}")
        return 1
    unknown = sorted({master for master, _, _ in instances if master not in macros} |
                     {master for master in physical if master not in macros})
    if unknown or not instances:
        print(f"FAIL vt_mix: {args.netlist}: {len(instances)} cells, no LEF for {' '.join(unknown[:10])}")
        return 1

    # Sort the netlist's cells into classes
    clock_tree = clock_cells(instances, aliases, macros, args.clocks)
    table = defaultdict(lambda: [0, 0.0])
    named_clock = 0
    macro_count = 0
    for index, (master, name, pins) in enumerate(instances):
        area, kind, master_pins = macros[master]
        if "BLOCK" in kind:
            macro_count += 1
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            print(f"FAIL vt_mix: {name} is a {master}, of no threshold voltage")
            return 1
        if is_register(master, master_pins):
            group = "flops"
        elif index in clock_tree:
            group = "clock tree"
            named_clock += name.startswith("clkbuf")
        elif HOLD_NAME.match(name):
            group = "hold buffers"
        else:
            group = "other logic"
        entry = table[group, VT_NAMES[flavor.group(1)]]
        entry[0] += 1
        entry[1] += area

    # Add the taps and fill of the DEF, which the netlist leaves out
    fill = defaultdict(lambda: [0, 0.0])
    for master, count in physical.items():
        area, kind, _ = macros[master]
        flavor = FLAVOR.search(master)
        if "WELLTAP" in kind:
            target = table["taps", VT_NAMES[flavor.group(1)]]
        elif "SPACER" in kind:
            target = fill[VT_NAMES[flavor.group(1)]]
        else:
            continue
        target[0] += count
        target[1] += count * area

    # Print the table
    print(f"vt_mix: {args.name}: {args.netlist} and the taps and fill of {args.def_path}, areas from the kit's LEF")
    print(f"{'class':<16}" + "".join(f"{vt + ' cells':>12}{vt + ' um2':>12}" for vt in VTS))
    rows = list(CLASSES) + ["total"]
    for group in rows:
        if group == "total":
            values = [[sum(table[item, vt][0] for item in CLASSES), sum(table[item, vt][1] for item in CLASSES)]
                      for vt in VTS]
        else:
            values = [table[group, vt] for vt in VTS]
        print(f"{group:<16}" + "".join(f"{count:>12}{area:>12.1f}" for count, area in values))
    print(f"{'fill and decap':<16}" + "".join(f"{fill[vt][0]:>12}{fill[vt][1]:>12.1f}" for vt in VTS))
    cells = {vt: sum(table[item, vt][0] for item in CLASSES) for vt in VTS}
    areas = {vt: sum(table[item, vt][1] for item in CLASSES) for vt in VTS}
    total_cells = sum(cells.values())
    total_area = sum(areas.values())
    print(f"vt_mix: {args.name}: {total_cells} cells, " + ", ".join(
        f"{vt} {100.0 * cells[vt] / total_cells:.1f}% of cells and {100.0 * areas[vt] / total_area:.1f}% of area"
        for vt in VTS))
    clock_count = sum(table["clock tree", vt][0] for vt in VTS)
    print(f"vt_mix: {args.name}: clock tree of {clock_count} cells reached from {' '.join(args.clocks)} "
          f"through buffers, inverters and clock gates, {named_clock} of them named clkbuf*; "
          f"{macro_count} macros left out")

    if args.csv:
        with open(args.csv, "a", newline="") as handle:
            writer = csv.writer(handle)
            for group in list(CLASSES) + ["fill and decap"]:
                for vt in VTS:
                    count, area = fill[vt] if group == "fill and decap" else table[group, vt]
                    writer.writerow([args.name, group, vt, count, f"{area:.3f}"])

    if cells["SLVT"] or fill["SLVT"][0]:
        print(f"FAIL vt_mix: {args.name} has {cells['SLVT'] + fill['SLVT'][0]} SLVT cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
