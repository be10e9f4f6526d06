"""Stream a routed DEF to GDS, with the cells' own layouts merged in."""
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", default=os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "KLayout", "asap7.lyt"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells that may stay without a layout (glob)")
    args = parser.parse_args()

    # Layer map and DEF options from the kit's technology. Its LEF paths are
    # relative, so the list is given here in full.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
    lefdef.read_lef_with_def = False
    # Cells come in empty from the DEF and are filled from the GDS files
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # Blocks first, then the cell libraries. A cell that an earlier file
    # brought is kept, so a partition and the library agree on one copy.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.gds:
        layout.read(gds, merge)
        print(f"merged {gds}")

    used = set(top.called_cells()) | {top.cell_index()}
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_leaf() and cell.bbox().empty()):
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        print(f"error: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
