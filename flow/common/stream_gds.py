import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the cells' layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, whose layer map is used")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells and partitions")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are
    # given here in full; a via that the LEF misses would drop out silently.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cell views from LEF give way to the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    # A partition's stream holds the cells it uses as well, so a cell read
    # twice replaces its first copy instead of adding its shapes again. Via
    # cells of one name differ between partitions, and the last one read
    # redrew the others, so each stream's vias take its top cell's name.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        part = db.Layout()
        part.read(path)
        tops = [cell.name for cell in part.top_cells()]
        prefix = tops[0] if len(tops) == 1 else ""
        if prefix:
            for cell in part.each_cell():
                if cell.name.startswith("VIA"):
                    cell.name = f"{prefix}_{cell.name}"
        renamed = args.out + ".part.gds"
        part.write(renamed)
        layout.read(renamed, merge)
        os.remove(renamed)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
        return 1

    # only the design's own tree goes out
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    # no dates in the records, so the same layout always streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"stream: {args.out} with top cell {top.name}, {len(used)} cell types placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
