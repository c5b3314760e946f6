#!/usr/bin/env python3
"""Netlist with one reset term left open"""

import argparse
import fnmatch
import re
import sys
from collections import deque

from scan_shift import read_modules

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
FLOPS = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
BUFFERS = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
OPEN_NET = "x_after_reset_open"


def connect(instances):
    """Return the driver of every net and the loads of every net."""
    drivers = {}
    loads = {}
    for master, instance, connections in instances:
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, instance, connections)
            else:
                loads.setdefault(net, []).append((master, instance, pin, connections))
    return drivers, loads


def reset_tree(reset, loads):
    """Nets that carry the reset through buffers, inverters and reset registers."""
    tree = {reset}
    queue = deque([reset])
    while queue:
        net = queue.popleft()
        for master, _, pin, connections in loads.get(net, []):
            if BUFFERS.match(master) or (FLOPS.match(master) and pin == "D"):
                for output in OUTPUT_PINS & connections.keys():
                    if connections[output] not in tree:
                        tree.add(connections[output])
                        queue.append(connections[output])
    return tree


def output_flop(port, aliases, drivers):
    """Follow an output port back through buffers and inverters to its flop."""
    net = port
    while True:
        net = aliases.get(net, net)
        if net not in drivers:
            return None
        master, instance, connections = drivers[net]
        if FLOPS.match(master):
            return master, instance, connections
        if not BUFFERS.match(master):
            return None
        net = connections["A"]


def reset_term(flop, tree, drivers):
    """Find the gate nearest the flop's D pin that takes the reset."""
    queue = deque([flop[2]["D"]])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        master, instance, connections = drivers[net]
        if FLOPS.match(master):
            continue
        inputs = [(pin, value) for pin, value in connections.items() if pin not in OUTPUT_PINS]
        for pin, value in inputs:
            if value in tree:
                return master, instance, pin, value
        queue.extend(value for _, value in inputs)
    return None


def open_pin(text, module, master, instance, pin, net, declare=True):
    """Move one pin of an instance onto a new undriven wire."""
    header = re.search(r"^module\s+%s\b.*?;[ \t]*$" % re.escape(module), text, re.S | re.M)
    if not header:
        return None
    cell = re.compile(r"^\s*%s\s+\\?%s\s*\(" % (re.escape(master), re.escape(instance)), re.M)
    found = cell.search(text, header.end())
    if not found:
        return None
    end = text.find(");", found.end())
    block = text[found.start():end]
    pattern = re.compile(r"\.%s\(\s*\\?%s\s*\)" % (re.escape(pin), re.escape(net)))
    changed, count = pattern.subn(f".{pin}({OPEN_NET})", block)
    if count != 1:
        return None
    text = text[:found.start()] + changed + text[end:]
    if not declare:
        return text
    return text[:header.end()] + f"\n wire {OPEN_NET};" + text[header.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--reset", help="reset port of the module")
    parser.add_argument("--output", help="output port whose flop loses its reset term")
    parser.add_argument("--instances", help="instance name pattern whose pin is left open instead")
    parser.add_argument("--pin", help="pin of those instances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not ((args.reset and args.output) or (args.instances and args.pin)):
        parser.error("give --reset and --output, or --instances and --pin")

    # Read the netlist
    print(f"x after reset open: reading {args.netlist}")
    modules = read_modules(args.netlist)
    if args.module not in modules:
        print(f"FAIL x after reset open: no module {args.module} in {args.netlist}")
        return 1
    ports, aliases, instances = modules[args.module]
    drivers, loads = connect(instances)
    with open(args.netlist) as handle:
        text = handle.read()

    # Open one pin of the named instances
    if args.instances:
        chosen = [(master, instance, connections) for master, instance, connections in instances
                  if fnmatch.fnmatchcase(instance, args.instances) and args.pin in connections]
        if not chosen:
            print(f"FAIL x after reset open: no instance of {args.module} matches {args.instances} "
                  f"and has a pin {args.pin}")
            return 1
        for master, instance, connections in chosen:
            text = open_pin(text, args.module, master, instance, args.pin, connections[args.pin],
                            declare=instance == chosen[-1][1])
            if text is None:
                print(f"FAIL x after reset open: pin {args.pin} of {instance} not found once")
                return 1
            print(f"x after reset open: {master} {instance} pin {args.pin} moved from "
                  f"{connections[args.pin]} to the open wire {OPEN_NET}")
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"x after reset open: {len(chosen)} pins opened, copy in {args.out}")
        return 0

    # Find the reset term of the output's flop
    tree = reset_tree(args.reset, loads)
    flop = output_flop(args.output, aliases, drivers)
    if not flop:
        print(f"FAIL x after reset open: {args.output} is not driven by a flop")
        return 1
    term = reset_term(flop, tree, drivers)
    if not term:
        print(f"FAIL x after reset open: no reset term before {flop[1]}")
        return 1
    master, instance, pin, net = term
    print(f"x after reset open: {len(tree)} reset nets, {args.output} comes from {flop[1]}")

    # Write the copy
    text = open_pin(text, args.module, master, instance, pin, net)
    if text is None:
        print(f"FAIL x after reset open: pin {pin} of {instance} not found once")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"x after reset open: {master} {instance} pin {pin} moved from {net} to the open wire {OPEN_NET}, "
          f"copy in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
