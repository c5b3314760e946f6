#!/usr/bin/env python3
# Scan chains of the final netlists

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vt_mix import read_lef, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Netlist:
    def __init__(self, path, macros):
        self.instances, self.aliases = read_netlist(path)
        self.drivers = {}
        self.loads = defaultdict(list)
        for master, name, pins in self.instances:
            master_pins = macros[master][2]
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 or pin not in master_pins else pin
                    direction = master_pins.get(bit, master_pins.get(pin, ("INPUT",)))[0]
                    if direction == "OUTPUT":
                        self.drivers[net] = (master, name, pins, bit)
                    else:
                        self.loads[net].append((master, name, bit))

    def net(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def pin_net(self, pins, bit):
        match = re.match(r"^(\w+)\[(\d+)\]$", bit)
        if bit in pins:
            return pins[bit][0]
        nets = pins.get(match.group(1), []) if match else []
        index = len(nets) - 1 - int(match.group(2)) if match else -1
        return nets[index] if 0 <= index < len(nets) else ""

    def clock_roots(self, clocks, macros):
        """Map each clock net to the clock port that drives it."""
        roots = {}
        for clock in clocks:
            pending = [clock]
            while pending:
                net = pending.pop()
                if roots.get(net) == clock:
                    continue
                roots[net] = clock
                pending += [alias for alias, target in self.aliases.items() if target == net]
                for master, name, bit in self.loads.get(net, []):
                    master_pins = macros[master][2]
                    registered = any(use == "CLOCK" for _, use in master_pins.values()) and not master.startswith("ICG")
                    if "BLOCK" in macros[master][1] or registered or (master.startswith("ICG") and bit != "CLK"):
                        continue
                    pins = next(item[2] for item in self.instances if item[1] == name)
                    for pin, nets in pins.items():
                        if master_pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                            pending += nets
        return roots


def trace(netlist, chain, below, in_port, out_port):
    """Follow a chain from its scan output back to its scan input; return flops, inverters, clock nets, status."""
    net = netlist.net(f"{out_port}[{chain}]")
    flops = inverters = 0
    clock_nets = []
    seen = set()
    while True:
        net = netlist.net(net)
        if net == f"{in_port}[{chain}]":
            return flops, inverters, clock_nets, "complete"
        if net in seen or net not in netlist.drivers:
            return flops, inverters, clock_nets, f"breaks at net {net}"
        seen.add(net)
        master, name, pins, bit = netlist.drivers[net]
        if master in below:
            index = int(re.match(rf"^{out_port}\[(\d+)\]$", bit).group(1))
            inner_flops, inner_inverters, _, status = below[master][index]
            if status != "complete":
                return flops, inverters, clock_nets, f"breaks in {name} chain {index}"
            flops += inner_flops
            inverters += inner_inverters
            clock_nets.append(netlist.pin_net(pins, "clk"))
            net = netlist.pin_net(pins, f"{in_port}[{index}]")
        elif SCAN_FLOP.match(master):
            flops += 1
            clock_nets.append(netlist.pin_net(pins, "CLK"))
            net = netlist.pin_net(pins, "SI")
        elif BUFFER.match(master):
            net = netlist.pin_net(pins, "A")
        elif INVERTER.match(master):
            inverters += 1
            net = netlist.pin_net(pins, "A")
        else:
            return flops, inverters, clock_nets, f"breaks at {master} {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--part", help="final netlist of the partition")
    parser.add_argument("--part-name", default="psv_warp")
    parser.add_argument("--part-chains", type=int, default=24)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        top = Netlist(args.netlist, macros)
        part = Netlist(args.part, macros) if args.part else None
    except (OSError, KeyError) as error:
        print(f"FAIL scan_chains: {error}")
        return 1

    # Trace the partition's chains, then the top's through them
    below = {}
    if part:
        below[args.part_name] = [trace(part, chain, {}, args.in_port, args.out_port) for chain in range(args.part_chains)]
    roots = top.clock_roots(args.clocks, macros)
    failures = []
    rows = []
    for chain in range(args.chains):
        flops, inverters, clock_nets, status = trace(top, chain, below, args.in_port, args.out_port)
        domains = sorted({roots.get(top.net(net), "none") for net in clock_nets})
        rows.append([chain, f"{args.in_port}[{chain}]", f"{args.out_port}[{chain}]", flops,
                     "yes" if inverters % 2 else "no", " ".join(domains), status])
        if status != "complete":
            failures.append(f"chain {chain} {status}")
        elif len(domains) != 1 or "none" in domains:
            failures.append(f"chain {chain} has flops on {' '.join(domains)}")
        elif flops > args.limit or flops == 0:
            failures.append(f"chain {chain} has {flops} flops")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "flops", "inverted", "clock_port", "trace"])
        writer.writerows(rows)

    # Summarize by clock
    scan_flops = sum(1 for master, _, _ in top.instances if SCAN_FLOP.match(master))
    if part:
        inner = sum(1 for master, _, _ in part.instances if SCAN_FLOP.match(master))
        scan_flops += inner * sum(1 for master, _, _ in top.instances if master == args.part_name)
    traced = sum(row[3] for row in rows)
    for clock in args.clocks:
        lengths = [row[3] for row in rows if row[5] == clock]
        if lengths:
            print(f"scan_chains: {len(lengths)} chains on {clock}, {min(lengths)} to {max(lengths)} flops, "
                  f"{sum(lengths)} in all")
    print(f"scan_chains: {traced} of {scan_flops} scan flops in {len(rows)} chains, "
          f"{sum(1 for row in rows if row[4] == 'yes')} chains inverting")
    if traced != scan_flops:
        failures.append(f"{scan_flops - traced} scan flops are in no chain")
    for failure in failures[:20]:
        print(f"scan_chains: {failure}")
    if failures:
        print(f"FAIL scan_chains: {len(failures)} faults")
        return 1
    print(f"PASS scan_chains: table in {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
