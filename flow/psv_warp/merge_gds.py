# Layout merge into GDS

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) for the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay empty (black boxes)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map. The LEF files are given by
    # absolute path, because the technology file names them from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"gds: read {args.def_file}, {layout.cells()} cells")

    # Fill the cells from the libraries' layouts
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Drop the library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in used:
            cell.prune_cell()

    # Every used cell must have a layout, black boxes aside
    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
    unexpected = [name for name in empty if name not in args.empty]
    if unexpected:
        sys.exit(f"gds: cells without layout: {', '.join(unexpected)}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells, expected {args.top} alone")

    # Write no time stamps, so that a rebuild gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out}, {len(used)} cells, empty: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
