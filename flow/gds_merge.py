"""Stream a routed DEF to GDS, with the layouts of its cells and macros."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths are relative to wherever it was written,
    # and a missing technology LEF costs the vias without an error, so the
    # LEF files are always given here. KLayout reads a relative LEF path
    # from the DEF's folder, so each is made absolute.
    tech = kdb.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.dbu = lefdef.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells left empty by the DEF are ghosts that the GDS files fill. A
    # cell met again in a later file, such as a kit cell inside a block's
    # GDS, keeps its first layout.
    for path in args.gds:
        gds_options = kdb.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
        layout.read(path, gds_options)

    used = set(top.called_cells())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in used:
        cell = layout.cell(index)
        if not cell.is_empty() or cell.child_cells():
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            print(f"{cell.name}: no layout, kept as an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: top cell {top.name}, {len(used)} cells below it")


if __name__ == "__main__":
    main()
