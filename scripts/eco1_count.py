#!/usr/bin/env python3
# Spare-cell count of ECO-1

import argparse
import csv
import glob
import random
import re
import sys
from collections import Counter

WIDTH = 512
MASK = (1 << WIDTH) - 1


# Liberty cells: pin directions, output functions, flops and clock gates
class Library:
    def __init__(self, folder):
        self.cells = {}
        for path in sorted(glob.glob(f"{folder}/*.lib")):
            self.read(path)
        if not self.cells:
            sys.exit(f"eco1_count: no Liberty files in {folder}")

    def read(self, path):
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell is None:
                    cell = {"pins": {}, "functions": {}, "kind": "logic"}
                    self.cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    if re.match(r"\s*(ff|ff_bank)\s*\(", line):
                        cell["kind"] = "flop"
                    if re.match(r"\s*clock_gating_integrated_cell", line):
                        cell["kind"] = "gate"
                    if pin is not None:
                        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                        if match:
                            cell["pins"][pin] = match.group(1)
                        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                        if match:
                            cell["functions"][pin] = compile_function(match.group(1))
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    def outputs(self, master):
        return [pin for pin, way in self.cells[master]["pins"].items() if way == "output"]


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


# Gate-level netlist of one flat module
class Netlist:
    INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w]*)[ \t]+(\\\S+|[\w$.\[\]]+)[ \t]*\([ \t]*\n(.*?)\n[ \t]*\);", re.M | re.S)
    PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
    PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w]+)\s*;", re.M)

    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            text = handle.read()
        self.inputs = set()
        for way, _, high, low, name in self.PORT.findall(text):
            if way == "input":
                if high:
                    self.inputs |= {f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)}
                else:
                    self.inputs.add(name)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in self.INSTANCE.findall(text):
            name = name.lstrip("\\")
            pins = {pin: split_nets(nets) for pin, nets in self.PIN.findall(body.strip())}
            self.instances[name] = (master, pins)
            known = master in library.cells
            outputs = library.outputs(master) if known else []
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    if known and pin in outputs or not known and pin not in BOX_INPUTS:
                        self.driver[net] = (name, pin if len(nets) == 1 else f"{pin}[{bit}]")
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(master) == "flop":
                self.registers[register_name(name)] = name

    # Copy for an ECO: instances and nets are copied where they change
    def copy(self):
        other = Netlist.__new__(Netlist)
        other.path, other.library, other.inputs = self.path, self.library, self.inputs
        other.instances = dict(self.instances)
        other.driver = dict(self.driver)
        other.loads = dict(self.loads)
        other.registers = dict(self.registers)
        return other

    def add(self, name, master, pins):
        self.instances[name] = (master, {})
        outputs = self.library.outputs(master)
        for pin, net in pins.items():
            if pin in outputs:
                self.instances[name][1][pin] = [net]
                self.driver[net] = (name, pin)
            else:
                self.connect(name, pin, net)
        if self.kind(master) == "flop":
            self.registers[register_name(name)] = name

    def connect(self, name, pin, net):
        master, pins = self.instances[name]
        pins = dict(pins)
        old = pins.get(pin, [None])[0]
        if old is not None:
            self.loads[old] = [load for load in self.loads.get(old, []) if load != (name, pin)]
        pins[pin] = [net]
        self.loads[net] = self.loads.get(net, []) + [(name, pin)]
        self.instances[name] = (master, pins)
        return old

    def kind(self, master):
        if master not in self.library.cells:
            return "box"
        return self.library.cells[master]["kind"]

    # Leaf key of a net: a register, a port, a macro pin or a constant
    def leaf(self, net):
        if net in self.inputs or net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if self.kind(master) == "flop":
            return ("register", register_name(name))
        if self.kind(master) == "box":
            return ("box", f"{name}/{pin}")
        if master.startswith("TIELO"):
            return ("constant", 0)
        if master.startswith("TIEHI"):
            return ("constant", 1)
        return None

    # Cells in the fan-in cone of a net, down to registers, ports and macros
    def cone(self, nets):
        cells, seen, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for pin, nets_in in pins.items():
                if self.library.cells[master]["pins"].get(pin) == "input":
                    stack.extend(nets_in)
        return cells

    # Next-state nets of a register: data, and the enable of its clock gate
    def next_state(self, register):
        master, pins = self.instances[self.registers[register]]
        enable = None
        clock = pins["CLK"][0]
        if clock in self.driver:
            gate, _ = self.driver[clock]
            gate_master, gate_pins = self.instances[gate]
            if self.kind(gate_master) == "gate":
                enable = (gate_pins["ENA"][0], gate_pins["SE"][0])
        return pins["D"][0], enable


BOX_INPUTS = {"clk", "rst_n", "scan_en", "scan_in", "hold", "iss_valid", "iss_plane_first", "iss_row_first",
              "iss_row_last", "iss_strip", "iss_prep", "iss_prep_depth", "iss_prep_row", "iss_prep_index",
              "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "feat_valid", "feat_data",
              "we_in", "ce_in", "addr_in", "wd_in", "w_mask_in"}


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip().lstrip("\\").strip() for net in text.strip("{} ").split(",")]
    return [text.lstrip("\\").strip()]


def register_name(instance):
    return instance.split("$_")[0]


# Bit-parallel evaluation of nets from leaf values
class Evaluator:
    def __init__(self, netlist, leaves, width, extra=None):
        self.netlist = netlist
        self.leaves = leaves
        self.mask = (1 << width) - 1
        self.values = {}
        self.extra = extra or {}

    def leaf_value(self, key):
        if key[0] == "constant":
            return self.mask if key[1] else 0
        return self.leaves(key)

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in self.extra:
                function, inputs = self.extra[top]
                missing = [net_in for net_in in inputs if net_in not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                self.values[top] = function(*[self.values[net_in] for net_in in inputs]) & self.mask
                stack.pop()
                continue
            key = self.netlist.leaf(top)
            if key is not None:
                value = self.leaf_value(key)
                # a register's QN carries its complement
                if key[0] == "register":
                    value = ~value & self.mask
                self.values[top] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            master, pins = self.netlist.instances[name]
            names, code = self.netlist.library.cells[master]["functions"][pin]
            missing = [pins[input_pin][0] for input_pin in names if pins[input_pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {input_pin: self.values[pins[input_pin][0]] for input_pin in names}
            self.values[top] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def register_next(self, register, data=None, enable=None):
        data_net, gate = self.netlist.next_state(register)
        data_value = self.value(data or data_net)
        if enable is not None:
            gate = enable
        if gate is None:
            return data_value
        on = self.value(gate[0]) | self.value(gate[1])
        held = self.leaf_value(("register", register))
        return (data_value & on) | (held & ~on & self.mask)


# Random leaves, biased per round so that wide decodes are reached too
BIASES = [(1, "and"), (4, "and"), (4, "or"), (2, "and"), (2, "or")]


def random_leaves(round_number, width=512):
    def leaves(key):
        generator = random.Random(f"{round_number}:{key[0]}:{key[1]}")
        if round_number < len(BIASES):
            count, how = BIASES[round_number]
        else:
            count, how = generator.choice(BIASES)
        value = generator.getrandbits(width)
        for _ in range(count - 1):
            word = generator.getrandbits(width)
            value = value & word if how == "and" else value | word
        return value
    return leaves


# Every assignment of up to EXHAUSTIVE leaves, one per bit
EXHAUSTIVE = 20


def truth_table_leaves(keys):
    count = len(keys)
    width = 1 << count
    patterns = {}
    for index, key in enumerate(sorted(keys, key=str)):
        block = 1 << index
        word, length = ((1 << block) - 1) << block, 2 * block
        while length < width:
            word |= word << length
            length *= 2
        patterns[key] = word
    return (lambda key: patterns[key]), width



# Leaves for a search: every assignment of some leaves, repeated over random others
def mixed_leaves(keys, seed, width=4096):
    table, size = truth_table_leaves(keys)
    repeat = max(1, width // size)
    total = size * repeat
    fixed = {}
    for key in keys:
        word = table(key)
        fixed[key] = sum(word << (size * index) for index in range(repeat))
    return (lambda key: fixed[key] if key in fixed else random.Random(f"{seed}:{key}").getrandbits(total)), total


def support(netlist, nets):
    keys = set()
    for net in nets:
        key = netlist.leaf(net)
        if key is not None:
            keys.add(key)
    for name in netlist.cone(nets):
        master, pins = netlist.instances[name]
        for pin, nets_in in pins.items():
            if netlist.library.cells[master]["pins"].get(pin) == "input":
                for net in nets_in:
                    key = netlist.leaf(net)
                    if key is not None:
                        keys.add(key)
    return {key for key in keys if key[0] != "constant"}


def register_nets(netlist, register):
    data, gate = netlist.next_state(register)
    return [data] + list(gate or [])


def register_support(netlist, register):
    keys = support(netlist, register_nets(netlist, register))
    if netlist.next_state(register)[1] is not None:
        keys.add(("register", register))
    return keys


# Spare cells: master, inputs, output, and how many one group holds
SPARES = {
    "SDFH": ("SDFHx1_ASAP7_75t_L", ["D", "CLK"], "QN", 2),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y", 3),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y", 3),
    "INV": ("INVx1_ASAP7_75t_R", ["A"], "Y", 3),
    "AOI22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y", 2),
    "OAI22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y", 1),
    "BUF": ("BUFx2_ASAP7_75t_R", ["A"], "Y", 1),
    "TIELO": ("TIELOx1_ASAP7_75t_L", [], "L", 1),
}


def groups_needed(cells):
    need = {kind: -(-count // SPARES[kind][3]) for kind, count in cells.items() if count}
    groups = max(need.values(), default=0)
    short = sorted(kind for kind, count in need.items() if count == groups and groups > 1)
    return groups, short


# One item's change on a copy of the release netlist
class Eco:
    def __init__(self, netlist, item, level, region):
        self.netlist = netlist
        self.item = item
        self.level = level
        self.cells = Counter()
        self.added = []
        self.rewired = []
        self.joined = {}
        self.candidates = set()
        for register in netlist.registers:
            if register.startswith(region):
                nets = register_nets(netlist, register)
                self.candidates |= set(nets)
                for name in netlist.cone(nets):
                    for nets_in in netlist.instances[name][1].values():
                        self.candidates |= set(nets_in)

    def join(self, net):
        if net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            if not name.startswith("eco1_"):
                kind = "register" if self.netlist.kind(self.netlist.instances[name][0]) == "flop" else "net"
                self.joined[f"{name}/{pin}"] = (kind, net)
        elif not net.startswith("eco1_"):
            self.joined[net] = ("port", net)
        return net

    # Existing nets whose function matches, in both polarities
    def matches(self, keys, function):
        leaves, width = mixed_leaves(sorted(keys, key=str), self.item)
        evaluator = Evaluator(self.netlist, leaves, width)
        target = function(lambda key: evaluator.leaf_value(key), evaluator.value) & evaluator.mask
        positive, negative = [], []
        for net in sorted(self.candidates):
            if net.startswith("eco1_") or (net not in self.netlist.driver and net not in self.netlist.inputs):
                continue
            value = evaluator.value(net)
            if value == target:
                positive.append(net)
            elif value == ~target & evaluator.mask:
                negative.append(net)
        return positive, negative

    def net(self, label, keys, function, polarity=True):
        positive, negative = self.matches(keys, function)
        if not polarity:
            positive, negative = negative, positive
        if positive:
            return self.join(positive[0])
        if negative:
            return self.cell("INV", self.join(negative[0]))
        sys.exit(f"eco1_count: item {self.item}: no net in {self.netlist.path} carries {label}")

    def register(self, name, polarity=False):
        instance = self.netlist.registers[name]
        qn = self.netlist.instances[instance][1]["QN"][0]
        if polarity:
            return self.net(f"{name} (true)", [("register", name)], lambda value, net: value(("register", name)))
        return self.join(qn)

    def cell(self, kind, *inputs):
        master, pins, output, _ = SPARES[kind]
        # a wrong gate for the failure test of this script
        if getattr(self, "mutate", False) and kind == "NOR2":
            master, self.mutate = SPARES["NAND2"][0], False
        name = f"eco1_{self.level}_{len(self.netlist.instances)}"
        net = f"{name}_{output}"
        self.netlist.add(name, master, {output: net, **dict(zip(pins, inputs))})
        self.cells[kind] += 1
        self.added.append((name, kind, inputs))
        return net

    def flop(self, register, clock):
        master, _, _, _ = SPARES["SDFH"]
        name = f"{register}$_ECO1_"
        self.netlist.add(name, master, {"QN": f"eco1_{register}_QN", "CLK": clock})
        self.cells["SDFH"] += 1
        self.added.append((name, "SDFH", ()))
        return f"eco1_{register}_QN"

    def rewire(self, name, pin, net):
        old = self.netlist.connect(name, pin, net)
        self.rewired.append((name, pin, old, net))
        self.join(net)

    def drive(self, register, net):
        self.rewire(self.netlist.registers[register], "D", net)

    # Cells whose every load lies in the next state of the registers
    def exclusive(self, registers):
        targets = {(self.netlist.registers[register], "D") for register in registers}
        cells = set()
        for register in registers:
            cells |= self.netlist.cone(register_nets(self.netlist, register))
        changed = True
        while changed:
            changed = False
            for name in list(cells):
                master, pins = self.netlist.instances[name]
                for pin in self.netlist.library.outputs(master):
                    loads = self.netlist.loads.get(pins[pin][0], [])
                    if not loads or any(load not in targets and load[0] not in cells for load in loads):
                        cells.discard(name)
                        changed = True
                        break
        return cells, targets

    # Rewire the pins on given nets inside the registers' own logic
    def replace(self, registers, nets, new_net):
        cells, targets = self.exclusive(registers)
        count = 0
        for name in sorted(cells) + sorted(target[0] for target in targets):
            if name.startswith("eco1_"):
                continue
            master, pins = self.netlist.instances[name]
            for pin, nets_in in sorted(pins.items()):
                if self.netlist.library.cells[master]["pins"].get(pin) != "input" or nets_in[0] not in nets:
                    continue
                if name in cells or (name, pin) in targets:
                    self.rewire(name, pin, new_net() if callable(new_net) else new_net)
                    count += 1
        return count

    def replace_both(self, registers, label, keys, function, new_positive, new_negative):
        positive, negative = self.matches(keys, function)
        count = self.replace(registers, set(positive), new_positive)
        count += self.replace(registers, set(negative), new_negative)
        if not count:
            sys.exit(f"eco1_count: item {self.item}: {label} feeds none of {registers[0]}..")
        return count

    # Drop an AND term by tying its pin to a neighbouring input of the same cell
    def drop_term(self, registers, label, keys, function, reference=None):
        positive, _ = self.matches(keys, function)
        cells, _ = self.exclusive(registers)
        count = 0
        for name in sorted(cells):
            master, pins = self.netlist.instances[name]
            inputs = [pin for pin in sorted(pins) if self.netlist.library.cells[master]["pins"].get(pin) == "input"]
            for pin in inputs:
                if pins[pin][0] in positive:
                    other = next(other for other in inputs if pins[other][0] not in positive)
                    self.rewire(name, pin, pins[other][0])
                    count += 1
        if not count and reference is not None:
            print(f"eco1_count: item {self.item}: no net carries '{label}' alone, trying ties to neighbouring inputs")
            count = self.tie_input(registers, cells, *reference)
        if not count:
            sys.exit(f"eco1_count: item {self.item}: {label} feeds none of {registers[0]}..")

    # Tie one input to a neighbouring input so that the registers follow a reference
    def tie_input(self, registers, cells, keys, reference):
        leaves, width = mixed_leaves(sorted(keys, key=str), self.item, width=16384)
        before = Evaluator(self.netlist, reference(leaves), width)
        wanted = [before.register_next(register) for register in registers]
        now = Evaluator(self.netlist, leaves, width)
        if all(now.register_next(register) == value for register, value in zip(registers, wanted)):
            return 0
        for name in sorted(cells):
            master, pins = self.netlist.instances[name]
            inputs = [pin for pin in sorted(pins) if self.netlist.library.cells[master]["pins"].get(pin) == "input"]
            for pin in inputs:
                for other in inputs:
                    if pins[other][0] == pins[pin][0]:
                        continue

                    # try the tie in place, then put the cell back
                    self.netlist.instances[name] = (master, {**pins, pin: pins[other]})
                    after = Evaluator(self.netlist, leaves, width)
                    matched = all(after.register_next(register) == value for register, value in zip(registers, wanted))
                    self.netlist.instances[name] = (master, pins)
                    if matched:
                        self.rewire(name, pin, pins[other][0])
                        return 1
        return 0


def once(make):
    made = []

    def get():
        if not made:
            made.append(make())
        return made[0]
    return get


def register(name):
    return ("register", name)


def port(name):
    return ("port", name)


STATE = [register(f"u_ahb.state[{bit}]") for bit in range(3)]
FABRIC_RESET = "u_reset.u_fabric_sync.rst_n"
ERROR_FIRST = 4
FABRIC_WRITE = 1


def state_is(value, code):
    result = -1
    for bit, key in enumerate(STATE):
        result &= value(key) if (code >> bit) & 1 else ~value(key)
    return result


def word_is(value, word):
    result = -1
    for bit in range(10):
        key = port(f"haddr[{bit + 2}]")
        result &= value(key) if (word >> bit) & 1 else ~value(key)
    return result


def fabric_branch(value):
    accept = value(port("hsel")) & value(port("hready")) & value(port("htrans[1]"))
    reset_path = ~value(register(FABRIC_RESET)) & (~value(register("u_ahb.reset_seen"))
                                                    | (~accept & ~state_is(value, ERROR_FIRST)))
    idle = state_is(value, 0) | state_is(value, FABRIC_WRITE) | state_is(value, 5)
    return idle & ~reset_path


BRANCH_KEYS = STATE + [register(FABRIC_RESET), register("u_ahb.reset_seen"),
                       port("hsel"), port("hready"), port("htrans[1]")]
WORD_KEYS = [port(f"haddr[{bit}]") for bit in range(2, 12)]


# Item 1: swap the next state of hrdata[8] and hrdata[9], and their bridge bits
def item_version(eco):
    low, high = "u_ahb.hrdata[8]", "u_ahb.hrdata[9]"
    data_low, data_high = eco.netlist.next_state(low)[0], eco.netlist.next_state(high)[0]
    eco.drive(low, data_high)
    eco.drive(high, data_low)
    for target, old, new in ((low, 9, 8), (high, 8, 9)):
        old_name, new_name = f"u_bridge_fabric.rdata[{old}]", f"u_bridge_fabric.rdata[{new}]"
        eco.replace_both([target], old_name, [register(old_name)], lambda value, net, name=old_name: value(register(name)),
                         once(lambda name=new_name: eco.register(name, True)), once(lambda name=new_name: eco.register(name)))


# Item 2: ERR and IRQ_ENABLE[1] registers, their read bits and the interrupt
def item_error(eco):
    error_qn = eco.flop("u_ahb.error_status", "hclk")
    enable_qn = eco.flop("u_ahb.irq_enable_error", "hclk")
    reset_qn = eco.register(FABRIC_RESET)

    # write IRQ_ENABLE[1] with bit 0
    keys = STATE + [register("u_ahb.write_irq_enable")]
    writing = lambda value, net: state_is(value, FABRIC_WRITE) & value(register("u_ahb.write_irq_enable"))
    write = eco.net("a write to IRQ_ENABLE in its data phase", keys, writing)
    write_n = eco.net("no write to IRQ_ENABLE in its data phase", keys, writing, polarity=False)
    enable_held = eco.cell("NOR2", reset_qn, enable_qn)
    enable_next_n = eco.cell("AOI22", write, "hwdata[1]", write_n, enable_held)
    eco.drive("u_ahb.irq_enable_error", eco.cell("INV", enable_next_n))

    # set ERR in ERROR_FIRST, clear it by a write of 1 to FSTATUS
    state = [eco.register(f"u_ahb.state[{bit}]", True) for bit in range(3)]
    low_states = eco.cell("NOR2", state[1], state[2])
    fabric_write_n = eco.cell("NAND2", low_states, state[0])
    clear_data_n = eco.cell("NAND2", eco.register("u_ahb.core_address[0]", True), "hwdata[3]")
    error_held = eco.cell("NOR2", reset_qn, error_qn)
    error_kept_n = eco.cell("OAI22", fabric_write_n, clear_data_n, error_held, error_held)
    first_n = eco.net("not ERROR_FIRST", STATE, lambda value, net: ~state_is(value, ERROR_FIRST))
    eco.drive("u_ahb.error_status", eco.cell("NAND2", first_n, error_kept_n))

    # raise hirq on either source
    either = eco.cell("OAI22", eco.register("u_ahb.irq_enable"), eco.register("u_bridge_fabric.u_sync.q[1]"),
                      enable_qn, error_qn)
    either_n = once(lambda: eco.cell("INV", either))
    for name in ("u_ahb.irq_enable", "u_bridge_fabric.u_sync.q[1]"):
        eco.replace_both(["u_ahb.hirq"], name, [register(name)], lambda value, net, name=name: value(register(name)),
                         either, either_n)

    # read ERR as FSTATUS bit 3
    branch_n = eco.net("not the fabric branch", BRANCH_KEYS, lambda value, net: ~fabric_branch(value))
    fstatus_n = eco.net("not word FSTATUS", WORD_KEYS, lambda value, net: ~word_is(value, 1))
    read_error = eco.cell("NOR2", branch_n, fstatus_n)
    data = eco.netlist.next_state("u_ahb.hrdata[3]")[0]
    data_n = eco.cell("AOI22", data, data, read_error, eco.cell("INV", error_qn))
    eco.drive("u_ahb.hrdata[3]", eco.cell("INV", data_n))

    # read IRQ_ENABLE[1] as bit 1
    irq_word_n = eco.net("not word IRQ_ENABLE", WORD_KEYS, lambda value, net: ~word_is(value, 2))
    read_enable = eco.cell("NOR2", branch_n, irq_word_n)
    enable_read_n = eco.cell("NAND2", read_enable, eco.cell("INV", enable_qn))
    data = eco.netlist.next_state("u_ahb.hrdata[1]")[0]
    data_n = eco.net("hrdata[1] next state, inverted", support(eco.netlist, [data]),
                     lambda value, net: ~net(data))
    eco.drive("u_ahb.hrdata[1]", eco.cell("NAND2", data_n, enable_read_n))


# Item 3 at the top: forward a CLAMPS write on the configuration bus
def item_clamps_top(eco):
    keys = [register("u_bridge_core.access_write")] + [register(f"u_bridge_core.access_address[{bit}]") for bit in range(5)]

    def not_clamps_write(value, net):
        word = -1
        for bit in range(5):
            key = register(f"u_bridge_core.access_address[{bit}]")
            word &= value(key) if (19 >> bit) & 1 else ~value(key)
        return ~(value(register("u_bridge_core.access_write")) & word)

    # present a CLAMPS write as a write to OFFSET, which the patched RTL forwards alike
    def as_offset(leaves):
        def moved(key):
            if key != register("u_bridge_core.access_address[0]"):
                return leaves(key)
            return leaves(key) & not_clamps_write(leaves, None)
        return moved

    search = keys + [register("u_bridge_core.access")] + [register(f"u_bridge_core.access_address[{bit}]")
                                                          for bit in range(5, 10)]
    eco.drop_term([f"u_registers.cfg_valid[{view}]" for view in range(8)], "no CLAMPS write", keys, not_clamps_write,
                  (search, as_offset))


# Item 3 in the partition: clear CLAMPS on a write, hold it at 0xFFFF
def item_clamps_warp(eco):
    clamps = [f"u_config.clamps[{bit}]" for bit in range(16)]
    access, write = register("config_access"), register("config_write")
    address = [register(f"config_address[{bit}]") for bit in range(5)]

    # decode a write to word 19 from the coefficient decode
    upper_n = eco.net("not a write with address[4]", [access, write, address[4]],
                      lambda value, net: ~(value(access) & value(write) & value(address[4])))
    middle = eco.net("address[3:2] zero", address[2:4], lambda value, net: ~value(address[2]) & ~value(address[3]))
    low = eco.net("address[1:0] ones", address[:2], lambda value, net: value(address[0]) & value(address[1]))
    word_n = eco.cell("NAND2", middle, low)
    clear = eco.cell("NOR2", word_n, upper_n)
    keep = eco.cell("NOR2", eco.register("reset_n"), clear)
    keep_n = once(lambda: eco.cell("INV", keep))
    keys = [register("reset_n"), register("issue_strip"), register("hold_early")]
    eco.replace_both(clamps, "reset or strip start", keys,
                     lambda value, net: value(keys[0]) & ~(value(keys[1]) & ~value(keys[2])), keep, keep_n)

    # stop counting at 0xFFFF through the hold input of the count
    low_keys = [register(name) for name in clamps[:14]]

    def low_ones_n(value, net):
        result = -1
        for key in low_keys:
            result &= value(key)
        return ~result
    prefix_n = eco.net("clamps[13:0] not all ones", low_keys, low_ones_n)
    top_n = eco.cell("NAND2", eco.register(clamps[14], True), eco.register(clamps[15], True))
    hold_qn = eco.register("hold_early")
    stop = eco.cell("OAI22", prefix_n, top_n, hold_qn, hold_qn)
    eco.replace_both(clamps, "hold_early", [register("hold_early")], lambda value, net: value(register("hold_early")),
                     stop, once(lambda: eco.cell("INV", stop)))


ITEMS = {
    "psv_top": [("1", "ID version 0x02", item_version, "u_ahb.", ["u_ahb.hrdata[8]", "u_ahb.hrdata[9]"]),
                ("2", "FSTATUS.ERR, IRQ_ENABLE[1] and hirq", item_error, "u_ahb.",
                 ["u_ahb.error_status", "u_ahb.irq_enable_error", "u_ahb.hirq", "u_ahb.hrdata[1]", "u_ahb.hrdata[3]"]),
                ("3", "CLAMPS write forwarded to the partition", item_clamps_top, "u_registers.",
                 [f"u_registers.cfg_valid[{view}]" for view in range(8)])],
    "psv_warp": [("3", "CLAMPS cleared by a write and held at 0xFFFF", item_clamps_warp, "u_config.",
                  [f"u_config.clamps[{bit}]" for bit in range(16)])],
}
REGIONS = {"psv_top": ("u_ahb.", "u_registers.cfg_valid"), "psv_warp": ("u_config.",)}


# Next state of a register in two netlists, for every assignment of its support
SPLIT = 20
EXACT_LIMIT = 28


def prove(left, right, name):
    keys = sorted(register_support(left, name) | register_support(right, name), key=str)
    if len(keys) > EXACT_LIMIT:
        for round_number in range(16):
            leaves = random_leaves(round_number, 2048)
            if Evaluator(left, leaves, 2048).register_next(name) != Evaluator(right, leaves, 2048).register_next(name):
                return False, "random"
        return True, "random"
    table_keys, loop_keys = keys[:SPLIT], keys[SPLIT:]
    table, width = truth_table_leaves(table_keys)
    for assignment in range(1 << len(loop_keys)):
        fixed = {key: ((1 << width) - 1 if (assignment >> index) & 1 else 0) for index, key in enumerate(loop_keys)}
        leaves = lambda key: fixed[key] if key in fixed else table(key)
        if Evaluator(left, leaves, width).register_next(name) != Evaluator(right, leaves, width).register_next(name):
            return False, "exact"
    return True, "exact"


# Registers reached from changed cells without crossing a register
def reached(netlist, names):
    found, seen, stack = set(), set(), list(names)
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        master, pins = netlist.instances[name]
        if netlist.kind(master) == "flop":
            found.add(register_name(name))
            continue
        for pin in netlist.library.outputs(master) if master in netlist.library.cells else []:
            for load, _ in netlist.loads.get(pins[pin][0], []):
                stack.append(load)
    return found


def same_everywhere(left, right, names, rounds=6):
    different = set()
    for round_number in range(rounds):
        leaves = random_leaves(round_number)
        left_values, right_values = Evaluator(left, leaves, 512), Evaluator(right, leaves, 512)
        different |= {name for name in names if left_values.register_next(name) != right_values.register_next(name)}
    return different


def run_level(level, library, before_path, after_path, mutate):
    print(f"eco1_count: {level}: reading {before_path} and {after_path}")
    before, after = Netlist(before_path, library), Netlist(after_path, library)
    regions = REGIONS[level]
    in_region = lambda name: name.startswith(regions)

    # Find what the patched RTL changes in the synthesized netlists
    missing = sorted(set(before.registers) - set(after.registers))
    if missing:
        sys.exit(f"eco1_count: {level}: registers gone after the patch: {' '.join(missing[:5])}")
    added = sorted(set(after.registers) - set(before.registers))
    common = sorted(set(before.registers) & set(after.registers))
    changed = sorted(same_everywhere(before, after, common))
    for name in (name for name in common if in_region(name) and name not in changed):
        if not prove(before, after, name)[0]:
            changed.append(name)
    changed = sorted(set(changed))
    expected = {name for item in ITEMS[level] for name in item[4]}
    unexpected = sorted(set(changed + added) - expected)
    if unexpected:
        sys.exit(f"eco1_count: {level}: the patch changes registers no item owns: {' '.join(unexpected[:8])}")
    print(f"eco1_count: {level}: {len(changed)} registers change, {len(added)} are new")

    # Build every item on one copy of the release netlist
    netlist = before.copy()
    results = []
    for item, title, build, region, owned in ITEMS[level]:
        eco = Eco(netlist, item, level, region)
        eco.mutate = mutate and item == "2"
        build(eco)
        print(f"eco1_count: {level} item {item}: {sum(eco.cells.values())} cells, {len(eco.rewired)} pins rewired")
        results.append((item, title, eco, owned))

    # Prove the changed netlist against the patched synthesis
    touched = set(added)
    for _, _, eco, _ in results:
        touched |= reached(netlist, [name for name, _, _ in eco.added] + [name for name, _, _, _ in eco.rewired])
    checked = sorted(touched | {name for name in after.registers if in_region(name)})
    failed, methods, proofs = [], Counter(), {}
    for name in checked:
        if name not in netlist.registers:
            failed.append(name)
            continue
        equal, method = prove(netlist, after, name)
        methods[method] += 1
        proofs[name] = method
        if not equal:
            failed.append(name)
    failed += sorted(same_everywhere(netlist, after, sorted(after.registers)) - set(failed))
    print(f"eco1_count: {level}: {len(checked)} registers proved "
          f"({', '.join(f'{count} {method}' for method, count in sorted(methods.items()))}), "
          f"{len(after.registers)} compared on random states, {len(failed)} differ")

    rows = []
    for item, title, eco, owned in results:
        registers = sorted({name for name, (kind, _) in eco.joined.items() if kind == "register"}
                           | {instance for instance, pin, _, _ in eco.rewired
                              if pin == "D" and netlist.kind(netlist.instances[instance][0]) == "flop"})
        rewired = sorted({f"{instance}/{pin}" for instance, pin, _, _ in eco.rewired})
        nets = sorted(f"{net} ({name})" for name, (kind, net) in eco.joined.items() if kind != "register")
        cones = []
        for name in owned:
            if name in before.registers:
                cones.append(f"{name} {len(before.cone(register_nets(before, name)))}>"
                             f"{len(after.cone(register_nets(after, name)))}")
            else:
                cones.append(f"{name} new>{len(after.cone(register_nets(after, name)))}")
        groups, short = groups_needed(eco.cells)
        rows.append({
            "item": item, "level": level, "change": title,
            **{kind: eco.cells.get(kind, 0) for kind in SPARES},
            "cells": sum(eco.cells.values()), "pins_rewired": len(eco.rewired),
            "groups": groups, "limited_by": " ".join(short),
            "registers_joined": "; ".join(registers), "nets_joined": "; ".join(nets),
            "pins": "; ".join(rewired),
            "synthesized_cones": "; ".join(cones),
            "proof": ("failed: " + " ".join(sorted(set(failed) & set(owned))) if set(failed) & set(owned) else
                      "equal, " + ", ".join(f"{count} {method}" for method, count in
                                            sorted(Counter(proofs.get(name, "-") for name in owned).items()))),
        })
    return rows, failed, (before, netlist, results)


# Net of the changed netlist as the layout stage finds it: the pin that drives
# it in the release netlist, an input port, or a cell that the ECO adds
def net_reference(before, netlist, net):
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        if name not in before.instances:
            return ["cell", name, pin]
        return ["pin", name, pin, net]
    if net in netlist.inputs:
        return ["port", net]
    sys.exit(f"eco1_count: net {net} has no driver")


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$;{}\\\"]", text) else text


def tcl_list(items):
    return " ".join("{" + tcl_list(item) + "}" if isinstance(item, list) else tcl_word(str(item)) for item in items)


# Edit list of one level for its layout stage: every added cell with the nets
# on its pins, then every rewired pin with its old and new net
def write_edits(path, level, before, netlist, results):
    lines = [f"# ECO-1 edit list of {level}, written by scripts/eco1_count.py from the release and patched netlists",
             "# cells: item name kind master output {pin net ...}; rewires: item instance pin old new",
             "# a net is {pin INSTANCE PIN NET} (its driver and name in the release netlist), {port NAME} or {cell NAME PIN}"]
    cells, rewires = [], []
    for item, _, eco, _ in results:
        for name, kind, _ in eco.added:
            master, pins = netlist.instances[name]
            output = SPARES[kind][2]
            inputs = []
            for pin in SPARES[kind][1]:
                if pin in pins and pins[pin][0] is not None:
                    if kind == "SDFH" and pin == "D":
                        continue
                    inputs += [pin, net_reference(before, netlist, pins[pin][0])]
            cells.append([item, name, kind, master, output, inputs])
        for name, pin, old, new in eco.rewired:
            old_reference = net_reference(before, before, old) if old is not None else ["none"]
            rewires.append([item, name, pin, old_reference, net_reference(before, netlist, new)])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write("set eco1_cells {\n" + "".join(f"  {{{tcl_list(cell)}}}\n" for cell in cells) + "}\n")
        handle.write("set eco1_rewires {\n" + "".join(f"  {{{tcl_list(rewire)}}}\n" for rewire in rewires) + "}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="folder of the slow corner's Liberty files")
    parser.add_argument("--top", nargs=2, metavar=("RELEASE", "PATCHED"), required=True)
    parser.add_argument("--warp", nargs=2, metavar=("RELEASE", "PATCHED"), required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--mutate", action="store_true", help="build item 2 with a wrong gate, which must fail")
    parser.add_argument("--edits", help="folder for each level's edit list, eco1_LEVEL.tcl")
    args = parser.parse_args()

    library = Library(args.liberty)
    rows, failed = [], []
    for level, (before, after) in (("psv_top", args.top), ("psv_warp", args.warp)):
        level_rows, level_failed, (release, changed, results) = run_level(level, library, before, after, args.mutate)
        if args.edits and not level_failed:
            write_edits(f"{args.edits}/eco1_{level}.tcl", level, release, changed, results)
        rows += level_rows
        failed += level_failed

    # Write the table and the summary
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    with open(args.text, "w") as handle:
        for row in rows:
            cells = ", ".join(f"{row[kind]} {kind}" for kind in SPARES if row[kind]) or "no cell"
            handle.write(f"item {row['item']} ({row['level']}): {row['change']}: {cells}, "
                         f"{row['pins_rewired']} pins rewired, {row['groups']} spare groups; {row['proof']}\n")
            handle.write(f"  registers: {row['registers_joined']}\n  nets: {row['nets_joined']}\n"
                         f"  pins rewired: {row['pins']}\n"
                         f"  synthesized cones (cells before>after): {row['synthesized_cones']}\n")
    print(f"eco1_count: wrote {args.csv} and {args.text}")
    if failed:
        print(f"eco1_count: the changed netlist differs from the patched synthesis at {' '.join(sorted(set(failed))[:8])}")
        sys.exit(1)
    print("eco1_count: every item matches the patched synthesis")


if __name__ == "__main__":
    main()
