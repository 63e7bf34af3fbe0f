"""Stream a routed DEF to GDS with the cells' own layouts merged in."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and blocks")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells without a layout of their own, by name prefix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The LEF files are given by absolute path, because the technology file's own
    # LEF paths count from the DEF's folder and a missing one drops every via.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    # Reading the cell libraries adds their unused cells as extra top cells.
    used = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in used:
            layout.delete_cell(index)

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in args.allow_empty):
            empty.append(cell.name)
    if empty:
        print("cells without a layout: %s" % " ".join(sorted(empty)[:20]), file=sys.stderr)
        return 1

    layout.write(args.out)
    print("wrote %s, top cell %s, %d cells" % (args.out, top.name, len(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
