# Top GDS merge

import argparse
import os
import sys
import tempfile

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the routed top to GDS with the cells' and blocks' layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) for the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, each with its own top cell")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay empty (black boxes)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # LEF paths are made absolute, because the technology file names them
    # from the DEF's folder, and every master becomes an empty cell that the
    # layouts below fill.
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

    # Fill the kit's cells
    kit_cells = set()
    for path in args.gds:
        layout.read(path)
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
        print(f"gds: merged {path}")

    # Fill each block from its own GDS
    # A block carries copies of the kit's cells, which are skipped, and via
    # cells of its own routing, which are renamed where the top has a cell of
    # the same name, so that neither level's vias take the other's shapes.
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.blocks:
        block = db.Layout()
        block.read(path)
        block_top = block.top_cell()
        renamed = 0
        for cell in block.each_cell():
            if cell.cell_index() == block_top.cell_index() or cell.name in kit_cells or cell.name in args.empty:
                continue
            if layout.cell(cell.name) is not None:
                cell.name = f"{block_top.name}_{cell.name}"
                renamed += 1
        with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(args.out))) as folder:
            copy = os.path.join(folder, os.path.basename(path))
            block.write(copy)
            layout.read(copy, skip)
        filled = layout.cell(block_top.name)
        if filled is None or filled.is_empty():
            sys.exit(f"gds: block {block_top.name} from {path} stayed empty")
        print(f"gds: merged block {block_top.name} from {path}, {renamed} of its cells renamed")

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
