#!/usr/bin/env python3
"""Stream a routed level to GDS"""

import argparse
import pathlib
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, or a list of LEF files with @")
    parser.add_argument("--gds", action="append", default=[], help="cell GDS, or a list of GDS files with @")
    parser.add_argument("--allow-empty", default="", help="cells without a layout, as a regular expression")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    def expand(entries):
        files = []
        for entry in entries:
            if entry.startswith("@"):
                files += [line for line in pathlib.Path(entry[1:]).read_text().split() if line]
            else:
                files.append(entry)
        return [str(pathlib.Path(name).resolve()) for name in files]

    # Read the DEF with the kit's layer map and absolute LEF paths
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = expand(args.lef)
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    print(f"stream_gds: read {args.def_file}, {layout.cells()} cells")

    # Replace the LEF views of the cells by their layouts
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in expand(args.gds):
        layout.read(gds)
        print(f"stream_gds: merged {gds}")

    # Keep the top's tree alone
    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"stream_gds: ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"stream_gds: ERROR {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors")
    output.write(args.output)
    print(f"stream_gds: wrote {args.output}, {output.cells()} cells")


if __name__ == "__main__":
    main()
