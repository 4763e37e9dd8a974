# ============================================================================
# merge_gds.py  Final DEF of mvr merged with the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The technology's LEF list counts from the DEF's folder, so every LEF is
    # given by its full path instead, and no via is lost.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

    # Cells from the LEF abstracts are emptied, and the cell layouts then
    # fill them by name. Via cells keep the geometry that the DEF gave them.
    library = macro_names(arguments.lef)
    placed = {layout.cell(index).name for index in top.called_cells()}
    for name in placed & library:
        layout.cell(name).clear()
    for path in arguments.gds:
        layout.read(path)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(name for name in placed & library
                   if layout.cell(name).is_empty()
                   and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit("merge_gds: no layout for " + ", ".join(empty))

    # Only the design's own tree goes into the output.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    merged.write(arguments.out)

    black_boxes = sorted(name for name in placed & library
                         if layout.cell(name).is_empty())
    print(f"merge_gds: wrote {arguments.out}, {len(placed)} cells,"
          f" without layout: {', '.join(black_boxes) or 'none'}")


if __name__ == "__main__":
    main()
