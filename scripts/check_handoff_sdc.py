#!/usr/bin/env python3
# Hand-off SDC check

import argparse
import os
import re
import shlex
import subprocess
import sys

COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_load", "set_driving_cell", "set_input_transition",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_clock_gating_check", "set_sense", "group_path", "set_ideal_network",
    "set_logic_zero", "set_logic_one", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "get_libs", "all_inputs", "all_outputs", "all_clocks", "all_registers", "list"}
HELPERS = ("at_mean_arrival", "mean_clock_arrival", "-reference_pin", "/opt/signoff")
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")
CREDIT = re.compile(r"^# output group (\S+) on (\S+) \(([^)]*)\): .*credit (\S+) ps")


def statements(text):
    """Yield (line number, statement) with continuation lines joined and comments left out."""
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            start = number
            if line.lstrip().startswith("#") or not line.strip():
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def substitutions(statement):
    """List the Tcl substitutions in a statement: variables, commands and separators outside braces."""
    found = []
    index = 0
    while index < len(statement):
        character = statement[index]
        if character == "{":
            depth = 1
            index += 1
            while index < len(statement) and depth:
                depth += {"{": 1, "}": -1}.get(statement[index], 0)
                index += 1
            continue
        if character == "\\":
            index += 2
            continue
        if character == "$":
            found.append("a variable")
        elif character == ";":
            found.append("a command separator")
        elif character == "[":
            word = re.match(r"\[\s*([^\s\]]*)", statement[index:]).group(1)
            if word not in QUERIES:
                found.append(f"the command [{word}]")
        index += 1
    return found


def check_text(path):
    with open(path) as handle:
        text = handle.read()
    problems = []
    count = 0
    for number, statement in statements(text):
        count += 1
        words = statement.split()
        where = f"{path}:{number}"
        if words[0] not in COMMANDS:
            problems.append(f"{where}: {words[0]} is no SDC command")
        for helper in HELPERS:
            if helper in statement:
                problems.append(f"{where}: names {helper}")
        for found in substitutions(statement):
            problems.append(f"{where}: holds {found}")
        if words[0] in ("set_input_delay", "set_output_delay") and not NUMBER.match(words[1]):
            problems.append(f"{where}: the delay {words[1]} is no number")
    # Outputs need the reconvergence credit of their groups in the header
    credits = [CREDIT.match(line) for line in text.splitlines()]
    credits = [match for match in credits if match]
    outputs = any(statement.split()[0] == "set_output_delay" for _, statement in statements(text))
    if outputs and not credits:
        problems.append(f"{path}: gives no reconvergence credit for its output groups")
    for match in credits:
        if not NUMBER.match(match.group(4)) or float(match.group(4)) < 0:
            problems.append(f"{path}: output group {match.group(1)} has the credit {match.group(4)}")

    if count == 0:
        problems.append(f"{path}: no constraints")
    elif not any(statement.split()[0] == "set_units" for _, statement in statements(text)):
        problems.append(f"{path}: no set_units line")
    return problems, count


def check_readback(path, log_path, command, environment):
    """Read the file back in a fresh session; any warning while it is read fails."""
    with open(log_path, "w") as log:
        try:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600)
            status = run.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            status = str(error)
    with open(log_path) as log:
        lines = log.read().splitlines()
    problems = []
    reading = False
    for line in lines:
        if line.startswith("readback: reading"):
            reading = True
        elif line.startswith("readback: read"):
            reading = False
        elif reading and re.match(r"^\[(WARNING|ERROR)", line):
            problems.append(f"{path}: read with {line}")
        if line.startswith("readback:") and not line.startswith("readback: reading"):
            print(line)
    if status != 0 or f"PASS readback: {path}" not in lines:
        problems.append(f"{path}: read-back session ended with {status}, log in {log_path}")
        problems += [f"  | {line}" for line in lines[-10:]]
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("--netlist", help="netlist to read the file back with")
    parser.add_argument("--top")
    parser.add_argument("--libs", nargs="+", default=[])
    parser.add_argument("--spef")
    parser.add_argument("--slacks", help="port slacks with the sign-off constraints")
    args = parser.parse_args()

    if not os.path.isfile(args.sdc):
        print(f"FAIL check_handoff_sdc: {args.sdc} is missing")
        return 1
    problems, count = check_text(args.sdc)
    print(f"check_handoff_sdc: {args.sdc}: {count} constraints, {len(problems)} faults in the text")

    # Read the file back in a session of the layout tool
    if args.netlist and not problems:
        session = shlex.split(os.environ.get("LAYOUT", ""))
        if not session:
            print("FAIL check_handoff_sdc: no layout tool command in LAYOUT")
            return 1
        environment = dict(os.environ, READBACK_SDC=args.sdc, READBACK_NETLIST=args.netlist, READBACK_TOP=args.top,
                           READBACK_LIBS=" ".join(args.libs), READBACK_SPEF=args.spef)
        if args.slacks:
            environment["READBACK_SLACKS"] = args.slacks
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_readback.tcl")
        problems += check_readback(args.sdc, args.sdc + ".readback.log", session + [script], environment)

    for problem in problems[:40]:
        print(f"check_handoff_sdc: {problem}")
    if problems:
        print(f"FAIL check_handoff_sdc: {args.sdc}, {len(problems)} faults")
        return 1
    print(f"PASS check_handoff_sdc: {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
