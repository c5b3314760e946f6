#!/usr/bin/env python3
# Hand-off GDS check

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=COUNT",
                        help="a block that must be placed COUNT times and hold layout")
    parser.add_argument("--empty", nargs="*", default=[], help="cells allowed to hold no layout")
    args = parser.parse_args()

    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL check_handoff_gds: {args.gds}: {error}")
        return 1
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells are {' '.join(tops)}, not {args.top}")
    top = layout.cell(args.top)

    # Count the placements of every cell below the top
    placements = {}
    if top is not None:
        placements[top.cell_index()] = 1
        for index in layout.each_cell_top_down():
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + placements.get(index, 0) * instance.size()

    # Blocks must be placed as often as asked and hold layout
    for entry in args.block:
        name, count = entry.split("=")
        cell = layout.cell(name)
        found = placements.get(cell.cell_index(), 0) if cell else 0
        if found != int(count):
            failures.append(f"{name} is placed {found} times, not {count}")
        elif cell.bbox().empty():
            if name not in args.empty:
                failures.append(f"{name} holds no layout")
            print(f"check_handoff_gds: {name} placed {found} times, empty")
        else:
            box = cell.dbbox()
            print(f"check_handoff_gds: {name} placed {found} times, {box.width():.3f} by {box.height():.3f} um, "
                  f"{cell.child_cells()} cells below it")

    # Only the listed cells may be empty
    empty = sorted(layout.cell(index).name for index in placements if layout.cell(index).bbox().empty())
    for name in empty:
        if name not in args.empty:
            failures.append(f"{name} holds no layout")
    print(f"check_handoff_gds: {args.gds}: {len(placements)} cells under {args.top}, "
          f"empty: {' '.join(empty) if empty else 'none'}")

    for failure in failures:
        print(f"check_handoff_gds: {failure}")
    if failures:
        print(f"FAIL check_handoff_gds: {args.gds}, {len(failures)} faults")
        return 1
    print(f"PASS check_handoff_gds: {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
