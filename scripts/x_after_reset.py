#!/usr/bin/env python3
"""Unknown outputs after reset"""

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

MAX_RESOLVED = 8


def drop_reset(files, out, target, text):
    """Copy the sources into out and delete the one line of target that reads text."""
    copies = []
    changed = 0
    for path in files:
        copy = os.path.join(out, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
        if os.path.normpath(path) != os.path.normpath(target):
            continue
        with open(path) as handle:
            lines = handle.readlines()
        kept = [line for line in lines if line.strip() != text]
        changed = len(lines) - len(kept)
        with open(copy, "w") as handle:
            handle.writelines(kept)
    return copies, changed


def describe_netlist(path):
    """Return the modules of a netlist and its counts of cells and flops."""
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    cells = [cell for cell in cells if cell not in ("module", "input", "output", "wire", "assign")]
    flops = [cell for cell in cells if re.match(r"(SDF|DFF|ASYNC_DFF)\w*_ASAP7", cell)]
    return modules, len(cells), len(flops)


def netlist_instances(paths, module):
    """Return the master of every instance of one module in the netlists."""
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
        if found:
            instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", found.group(1), re.M)
            return {instance.lstrip("\\"): master for master, instance in instances
                    if master not in ("module", "input", "output", "wire", "assign")}
    return None


def state_register(models, master):
    """Return the register behind a flop's output and whether the output inverts it."""
    for path in models:
        with open(path) as handle:
            text = handle.read()
        found = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(master), text, re.S | re.M)
        if not found:
            continue
        body = found.group(1)
        for pin in ("QN", "Q"):
            output = re.search(r"^\s*assign\s+%s\s*=\s*(\w+)\s*;" % pin, body, re.M)
            if output and re.search(r"^\s*reg\s+%s\s*;" % output.group(1), body, re.M):
                return output.group(1), pin == "QN"
        return None
    return None


def simulate(simulate_command, files, bench, bench_top, out, timeout):
    """Run one bench and return the exit status and the lines of its log."""
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        for path in files + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    command = simulate_command + ["-f", file_list, "--top", bench_top]
    log_path = os.path.join(out, "sim.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    with open(log_path) as log:
        return status, log.read().splitlines()


def judge(status, lines):
    """Return the verdict of a run, its sample line and the outputs seen unknown."""
    verdicts = [line.strip() for line in lines if re.fullmatch(r"X (PASS|FAIL)", line.strip())]
    samples = next((line.split(":", 1)[1].strip() for line in lines
                    if line.startswith("x after reset:") and re.search(r"samples, \d+ unknown", line)), "no sample count")
    unknown = []
    for line in lines:
        if not re.match(r"x after reset: [\d.]+ ns ", line):
            continue
        for signal, value in re.findall(r"(\w+) ([01xXzZ]+)\b", line.split(" ns ", 1)[1]):
            if re.search(r"[xXzZ]", value) and signal not in unknown:
                unknown.append(signal)
    missed = [line for line in lines if line.startswith("x after reset: preload missed")]
    passed = status == 0 and verdicts == ["X PASS"] and not missed
    return passed, samples, unknown, verdicts[-1] if verdicts else "missing"


def preload_bench(bench, out, scope, registers, values):
    """Copy the bench with the registers forced to values at time zero."""
    with open(bench) as handle:
        text = handle.read()
    end = text.rfind("endmodule")
    block = ["", "  // Preload the resolved registers",
             "  // Force them through the clock events of time zero and release them well before",
             "  // the first clock edge, so each holds its value until the flop next loads.",
             "  initial begin"]
    for (instance, register, inverted), value in zip(registers, values):
        block.append(f"    force {scope}.\\{instance} .{register} = 1'b{value ^ inverted};")
    block.append("    #(0.1);")
    for instance, register, _ in registers:
        block.append(f"    release {scope}.\\{instance} .{register};")
    for instance, register, _ in registers:
        block.append(f"    if ($isunknown({scope}.\\{instance} .{register}))")
        block.append(f"      $display(\"x after reset: preload missed {instance}\");")
    block += ["  end", "", ""]
    os.makedirs(out, exist_ok=True)
    copy = os.path.join(out, os.path.basename(bench))
    with open(copy, "w") as handle:
        handle.write(text[:end] + "\n".join(block) + text[end:])
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", default=[], help="gate netlists, simulated with the models")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--bench-top", default="x_after_reset_tb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-reset", metavar="FILE:LINE", help="copy the sources without this reset line")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--resolve", nargs="+", default=[], metavar="PATTERN",
                        help="netlist flops rerun from every start of 0 and 1 where X stays")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATE", ""))
    start = time.time()

    # Check the inputs
    for path in args.files + args.netlists + args.models + [args.bench]:
        if not os.path.isfile(path):
            print(f"FAIL x after reset: missing {path}")
            return 1
    if not command:
        print("FAIL x after reset: no simulator command in SIMULATE")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # Make the copy with one reset removed
    files = args.files
    if args.drop_reset:
        target, text = args.drop_reset.split(":", 1)
        copy_dir = os.path.join(args.out, "rtl_copy")
        shutil.rmtree(copy_dir, ignore_errors=True)
        files, changed = drop_reset(args.files, copy_dir, target, text.strip())
        if changed != 1:
            print(f"FAIL x after reset: '{text.strip()}' found {changed} times in {target}, not once")
            return 1
        print(f"x after reset: copied the sources to {copy_dir} without '{text.strip()}' in {target}")

    # Describe the netlists
    for path in args.netlists:
        modules, cells, flops = describe_netlist(path)
        if not modules:
            print(f"FAIL x after reset: no module in {path}")
            return 1
        print(f"x after reset: netlist {path}, module {' '.join(modules)}, {cells} cells, {flops} flops")
    files = files + args.netlists

    # Find the registers to resolve
    registers = []
    scope = None
    if args.resolve:
        with open(args.bench) as handle:
            bench_text = handle.read()
        for module in [module for path in args.netlists for module in describe_netlist(path)[0]]:
            found = re.search(r"^\s*%s\s+(\w+)\s*\(" % re.escape(module), bench_text, re.M)
            if found:
                scope = found.group(1)
                break
        if not scope:
            print(f"FAIL x after reset: {args.bench} instantiates no module of the netlists")
            return 1
        instances = netlist_instances(args.netlists, module)
        for pattern in args.resolve:
            matched = sorted(name for name in instances if fnmatch.fnmatchcase(name, pattern))
            if not matched:
                print(f"FAIL x after reset: no instance of {module} matches {pattern}")
                return 1
            for instance in matched:
                found = state_register(args.models, instances[instance])
                if not found:
                    print(f"FAIL x after reset: no cell model with a register on its output for {instance} "
                          f"({instances[instance]})")
                    return 1
                if instance not in [register[0] for register in registers]:
                    registers.append((instance, *found))
        if len(registers) > MAX_RESOLVED:
            print(f"FAIL x after reset: {len(registers)} registers to resolve, at most {MAX_RESOLVED} allowed")
            return 1
        print(f"x after reset: {len(registers)} registers to resolve in {scope} ({module}): "
              + " ".join(register[0] for register in registers))

    # Simulate reset and idle
    files = files + args.models
    plain_out = os.path.join(args.out, "plain") if args.resolve else args.out
    print(f"x after reset: simulating {len(files) - len(args.models)} sources, "
          f"log in {os.path.join(plain_out, 'sim.log')}")
    status, lines = simulate(command, files, args.bench, args.bench_top, plain_out, args.timeout)

    # Judge the run
    for line in lines:
        if line.startswith("x after reset:"):
            print(line)
    passed, samples, unknown, verdict = judge(status, lines)
    elapsed = time.time() - start
    if status != 0:
        print("\n".join(lines[-15:]))
    if passed:
        print(f"PASS x after reset: no control output unknown{', no rerun needed' if registers else ''}, "
              f"{elapsed:.0f} s")
        return 0
    plain = f"{samples}, unknown outputs {' '.join(unknown) or 'none shown'}"
    if not registers or status != 0:
        print(f"FAIL x after reset: simulation ended with {status}, verdict {verdict}, {elapsed:.0f} s")
        return 1
    print(f"x after reset: from X: {plain}, verdict {verdict}")

    # Rerun from every start of the resolved registers
    total = 2 ** len(registers)
    print(f"x after reset: rerunning from each of {total} starts of "
          + " ".join(register[0] for register in registers) + ", every other flop at X")
    failures = []
    for index in range(total):
        values = [(index >> bit) & 1 for bit in reversed(range(len(registers)))]
        start_name = "".join(str(value) for value in values)
        run_out = os.path.join(args.out, f"start_{start_name}")
        bench = preload_bench(args.bench, run_out, scope, registers, values)
        run_start = time.time()
        status, lines = simulate(command, files, bench, args.bench_top, run_out, args.timeout)
        passed, samples, unknown, verdict = judge(status, lines)
        result = f"start {start_name}: {samples}, verdict {verdict}, {time.time() - run_start:.0f} s"
        print(f"x after reset: {index + 1}/{total} {result}")
        if not passed:
            missed = [line for line in lines if line.startswith("x after reset: preload missed")]
            failures.append(f"{result}, exit {status}, unknown outputs {' '.join(unknown) or 'none shown'}"
                            + (f", {len(missed)} preloads missed" if missed else ""))

    # Judge the starts
    elapsed = time.time() - start
    for failure in failures:
        print(f"x after reset: failed {failure}")
    if failures:
        print(f"FAIL x after reset: {len(failures)} of {total} starts of {len(registers)} resolved registers "
              f"left outputs unknown (from X: {plain}), {elapsed:.0f} s")
        return 1
    print(f"PASS x after reset: no control output unknown from any of {total} starts of {len(registers)} "
          f"resolved registers (from X: {plain}), {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
