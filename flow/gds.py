"""Stream the final DEF to GDS with the kit's cell layouts."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cell-gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[],
                        help="masters that have no layout and stay empty (patterns)")
    args = parser.parse_args()

    # The technology file's own LEF paths are relative, so the full list is given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: expected one top cell in {args.def_file}, found {[cell.name for cell in tops]}")
    top = tops[0]

    # Abstracts of the placed masters give way to their layouts
    masters = lef_macros(args.lef[1:])
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & masters:
        layout.cell(name).clear()
    for path in args.cell_gds:
        layout.read(path)

    # Only the design's own tree is written
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
    missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box)]
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")
    if empty:
        print(f"gds: black boxes without layout: {', '.join(empty)}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(args.gds_file, save)
    print(f"gds: wrote {args.gds_file} ({sum(1 for _ in result.each_cell())} cells)")


if __name__ == "__main__":
    main()
