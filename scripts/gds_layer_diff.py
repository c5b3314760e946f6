#!/usr/bin/env python3
"""Layers whose drawn shapes differ between two GDS files of one design."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, help="CSV: layer, datatype, area of the difference in um2")
args = parser.parse_args()

# Read both layouts
layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(args.top) is None:
        print(f"gds layers: FAIL no cell {args.top} in {path}")
        sys.exit(1)
    layouts.append(layout)
    print(f"gds layers: read {path}")

# Compare every layer of either file, flat, by XOR
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
rows = []
for layer, datatype in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.cell(args.top).begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu * layouts[0].dbu
    rows.append((layer, datatype, area))
    if area > 0:
        print(f"gds layers: {layer}/{datatype} differs, {area:.4f} um2")

with open(args.out, "w") as handle:
    handle.write("layer,datatype,difference_um2\n")
    for layer, datatype, area in rows:
        handle.write(f"{layer},{datatype},{area:.6f}\n")
changed = [f"{layer}/{datatype}" for layer, datatype, area in rows if area > 0]
print(f"gds layers: {len(rows)} layers compared, {len(changed)} differ: {' '.join(changed) or 'none'}")
