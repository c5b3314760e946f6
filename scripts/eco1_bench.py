#!/usr/bin/env python3
"""Bench runs and RTL mutants of ECO-1"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
        files += [path for path in found if path not in files]
    return files


def read_design(design_path):
    with open(design_path) as handle:
        return json.load(handle)


def design_runs(design):
    return design["bench"]["top"], design["bench"]["plusargs"]


def resolve(source, names):
    """Take each file from the source folder, else from the project, after expanding patterns there."""
    cwd = os.getcwd()
    os.chdir(source)
    local = expand(names)
    os.chdir(cwd)
    paths = []
    for name in local:
        if os.path.isfile(os.path.join(source, name)):
            paths.append(os.path.abspath(os.path.join(source, name)))
        else:
            found = expand([name])
            if not found or not all(os.path.isfile(path) for path in found):
                raise SystemExit(f"eco1 bench: no {name} in {source} or the project")
            paths += [os.path.abspath(path) for path in found]
    return paths


def swap_netlist(netlist, paths, out):
    """Put a partition netlist in place of view 0, or a top netlist in place of the top's RTL."""
    with open(netlist) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    folder = os.path.abspath(os.path.join(out, "netlist"))
    os.makedirs(folder, exist_ok=True)
    if "psv_warp" in modules:
        renamed = os.path.join(folder, "psv_warp_netlist.v")
        with open(renamed, "w") as handle:
            handle.write(re.sub(r"^(\s*module\s+)psv_warp\b", r"\1psv_warp_netlist", text, count=1, flags=re.M))
        top = [path for path in paths if os.path.basename(path) == "psv_top.sv"][0]
        with open(top) as handle:
            rtl = handle.read()
        if rtl.count("psv_warp u_warp0 (") != 1:
            raise SystemExit(f"eco1 bench: no single instance u_warp0 in {top}")
        top_copy = os.path.join(folder, "psv_top.sv")
        with open(top_copy, "w") as handle:
            handle.write(rtl.replace("psv_warp u_warp0 (", "psv_warp_netlist u_warp0 (", 1))
        print(f"eco1 bench: view 0 runs on {netlist}", flush=True)
        return [renamed] + [top_copy if path == top else path for path in paths], "psv_warp_netlist"
    if "psv_top" in modules:
        kept = [path for path in paths if "/rtl/top/" not in path]
        print(f"eco1 bench: the top runs on {netlist}, the partitions on their RTL", flush=True)
        return [os.path.abspath(netlist)] + kept, "psv_top"
    raise SystemExit(f"eco1 bench: {netlist} holds neither psv_warp nor psv_top")


def design_files(design, models, bench):
    return design["files"] + models + (bench or design["bench"]["files"])


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def judge(lines, status):
    """Return None for a pass, else the reason, by the bench's own rule."""
    text = [line.strip() for line in lines if line.strip()]
    fails = [line for line in text if line.startswith("BENCH FAIL") or line.startswith("ERROR:")]
    if status == "time-out":
        return "time-out"
    if fails:
        return fails[0]
    if not text or text[-1] != "BENCH PASS":
        return f"exit {status}, no BENCH PASS at the end"
    return None


def simulate(simulator, source, file_list, top, plusargs, log_path, timeout):
    """Run one bench run from the source folder and judge it."""
    command = simulator + ["-f", file_list, "--top", top] + plusargs.split()
    with open(log_path + ".cmd", "w") as handle:
        handle.write(f"cd {shlex.quote(source)} && {shlex.join(command)}\n")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=source, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    return judge(lines, status), time.time() - start, lines


def write_file_list(path, paths):
    with open(path, "w") as handle:
        handle.write("\n".join(paths) + "\n")


def run_all(args, simulator, source, file_list, top, runs, out, label, stop_early=False):
    """Run every run, up to args.jobs at once; return the failed ones."""
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for plusargs in runs:
            name = run_name(plusargs)
            log_path = os.path.join(out, f"run.{name}.log")
            futures[pool.submit(simulate, simulator, source, file_list, top, plusargs, log_path, args.timeout)] = name
        for future in concurrent.futures.as_completed(futures):
            if future.cancelled():
                continue
            name = futures[future]
            reason, seconds, _ = future.result()
            if reason:
                failed.append((name, reason))
                print(f"{label}: {name} FAIL in {seconds:.0f} s: {reason}", flush=True)
                if stop_early and len(failed) == 1:
                    for other in futures:
                        other.cancel()
            elif not stop_early:
                print(f"{label}: {name} PASS in {seconds:.0f} s", flush=True)
    return failed


def command_run(args, simulator):
    source = os.path.abspath(args.source)
    os.makedirs(args.out, exist_ok=True)
    design = read_design(args.design)
    top, runs = design_runs(design)
    if args.top:
        top, runs = args.top, [" ".join(args.plusargs)]
    paths = resolve(source, design_files(design, args.models, args.bench) + args.extra)
    if args.netlist:
        paths, module = swap_netlist(args.netlist, paths, args.out)
        paths = args.cells + paths

        # Start the netlist from a drawn state, because registers without a reset hold X in four states
        if args.start:
            template = os.environ.get("SIMULATE_START", "")
            if not template:
                print(f"FAIL {args.label}: no start option of the simulator in SIMULATE_START")
                return 1
            simulator = simulator + shlex.split(template.format(start=args.start, module=module))
            print(f"{args.label}: {module} starts from state {args.start}", flush=True)
    file_list = os.path.abspath(os.path.join(args.out, "files.f"))
    write_file_list(file_list, paths)
    print(f"{args.label}: {len(runs)} runs of {top} on {len(paths)} files from {args.source}, logs in {args.out}", flush=True)
    failed = run_all(args, simulator, source, file_list, top, runs, args.out, args.label)

    # Hold every failure to the allowed messages
    if args.allowed:
        patterns = [re.compile(text) for text in args.allowed]
        seen = {}
        stray = []
        for plusargs in runs:
            with open(os.path.join(args.out, f"run.{run_name(plusargs)}.log"), errors="replace") as log:
                for line in log:
                    if not line.startswith("BENCH FAIL ["):
                        continue
                    message = re.sub(r"^BENCH FAIL \[\d+ ps\] \S+: ", "", line.strip())
                    key = re.sub(r"(expected|got|reads|view) (0x)?[0-9a-fA-F]+", r"\1 N", message)
                    seen[key] = seen.get(key, 0) + 1
                    if not any(pattern.search(message) for pattern in patterns):
                        stray.append(message)
        for key, count in sorted(seen.items()):
            print(f"{args.label}: {count:4d} x {key}")
        if stray:
            print(f"FAIL {args.label}: {len(stray)} failures outside the changed expectations, first: {stray[0]}")
            return 1
        passed = len(runs) - len(failed)
        if passed:
            print(f"FAIL {args.label}: {passed} runs passed, every run was expected to fail")
            return 1
        print(f"PASS {args.label}: all {len(runs)} runs failed, only on the changed expectations")
        return 0

    if failed:
        print(f"FAIL {args.label}: {len(failed)} of {len(runs)} runs failed")
        return 1
    print(f"PASS {args.label}: {len(runs)} of {len(runs)} runs passed")
    return 0


def read_mutants(path):
    """Mutants as name, file, old text and new text, tab-separated, one a line."""
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"eco1 mutants: {path}:{number} has {len(fields)} fields, not 4")
            mutants.append([fields[0], fields[1]] + [field.replace("\\n", "\n") for field in fields[2:]])
    return mutants


def command_mutants(args, simulator):
    source = os.path.abspath(args.source)
    os.makedirs(args.out, exist_ok=True)
    design = read_design(args.design)
    top, runs = design_runs(design)
    benches = [(top, runs, design_files(design, args.models, args.bench))]
    if args.unit_top:
        unit = read_design(args.unit_design)
        benches.append((args.unit_top, [""], unit["files"] + args.models + args.unit_files))
    mutants = read_mutants(args.list)

    # Run every bench on the unchanged source first
    print(f"eco1 mutants: reference runs on {args.source}", flush=True)
    for index, (bench_top, bench_runs, files) in enumerate(benches):
        out = os.path.join(args.out, "reference", str(index))
        os.makedirs(out, exist_ok=True)
        file_list = os.path.abspath(os.path.join(out, "files.f"))
        write_file_list(file_list, resolve(source, files))
        if run_all(args, simulator, source, file_list, bench_top, bench_runs, out, "eco1 mutants: reference"):
            print("FAIL eco1 mutants: a bench fails with no mutant on")
            return 1

    rows = []
    survivors = []
    for name, path, old, new in mutants:
        folder = os.path.abspath(os.path.join(args.out, name))
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(source, folder, symlinks=True)
        target = os.path.join(folder, path)
        with open(target) as handle:
            text = handle.read()
        count = text.count(old)
        if count != 1:
            print(f"FAIL eco1 mutants: {name}: '{old}' found {count} times in {path}, not once")
            return 1
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))

        # Stop at the first run that catches it
        verdict = "survived"
        for index, (bench_top, bench_runs, files) in enumerate(benches):
            out = os.path.join(folder, "runs", str(index))
            os.makedirs(out, exist_ok=True)
            file_list = os.path.join(out, "files.f")
            write_file_list(file_list, resolve(folder, files))
            failed = run_all(args, simulator, folder, file_list, bench_top, bench_runs, out,
                             f"eco1 mutants: {name}", stop_early=True)
            if failed:
                verdict = f"killed by {bench_top} {failed[0][0]}: {failed[0][1]}"
                break
        rows.append((name, path, verdict))
        print(f"eco1 mutants: {name} {verdict}", flush=True)
        if verdict == "survived":
            survivors.append(name)

    with open(os.path.join(args.out, "mutants.tsv"), "w") as handle:
        handle.write("mutant\tfile\tverdict\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    killed = len(rows) - len(survivors)
    print(f"eco1 mutants: {killed} of {len(rows)} killed{', survivors: ' + ' '.join(survivors) if survivors else ''}")
    if survivors:
        print("FAIL eco1 mutants: some mutants survived")
        return 1
    print("PASS eco1 mutants: every mutant killed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["run", "mutants"])
    parser.add_argument("--source", required=True, help="folder that the runs start in, with the patched trees")
    parser.add_argument("--design", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of macros and cells")
    parser.add_argument("--bench", nargs="*", default=[], help="bench files in place of the design's")
    parser.add_argument("--extra", nargs="*", default=[], help="more files after the bench")
    parser.add_argument("--top", help="a bench top other than the design's, run once")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--netlist", help="a psv_warp netlist for view 0, or a psv_top netlist")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models of the netlist")
    parser.add_argument("--start", help="start state of the netlist: 0, 1 or random:SEED")
    parser.add_argument("--allowed", nargs="*", default=[], help="patterns of the only failures allowed")
    parser.add_argument("--list", help="mutant list")
    parser.add_argument("--unit-top")
    parser.add_argument("--unit-design")
    parser.add_argument("--unit-files", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="eco1 sim")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("SIMULATE", ""))
    if not simulator:
        print("FAIL eco1 bench: no simulator command in SIMULATE")
        return 1
    if args.command == "run":
        return command_run(args, simulator)
    return command_mutants(args, simulator)


if __name__ == "__main__":
    sys.exit(main())
