#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the level's design description")
parser.add_argument("source", help="folder that holds the patched rtl/")
parser.add_argument("output")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Move the RTL and include folders under the copy; constraints stay where they are
prefix = args.source.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design.get("inc") or []]

# Move the bench's RTL, testbench, cases and model too, so that the bench checks
# the patched behaviour; the simulation models in sim/ stay where they are
def moved(path):
    return prefix + path if path.split("/")[0] in ("rtl", "tb", "tests", "model") else path


bench = design.get("bench")
if bench:
    bench["files"] = [moved(path) for path in bench.get("files") or []]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    bench["data"] = [moved(path) for path in bench.get("data") or []]
if design.get("model"):
    design["model"] = moved(design["model"])

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco1: {args.output} reads its RTL from {prefix}")
