#!/usr/bin/env python3
"""Partition GDS for the top's merge, with no cell name that the top uses"""

# The top's GDS merge reads the cell libraries, the top's own vias and the
# partition's GDS, and joins cells of one name. The partition's copy of
# each library cell then added its shapes a second time, and a partition
# via named like a top via but drawn with other enclosures took the top's
# shapes too (VIA56_3_2_66_58, 0.188 um tall in the partition and 0.202 um
# at the top), which sign-off read as the partition not drawn as in its own
# GDS and as bent M6. The copy written here keeps every instance of the
# partition, empties each cell that a library defines, so that the
# library's drawing is the only one, and gives the partition's own cells
# the partition's name as a prefix.

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the partition's GDS")
    parser.add_argument("out", help="the copy for the top's merge")
    parser.add_argument("--top", required=True, help="the partition's cell")
    parser.add_argument("--library", nargs="+", required=True, help="cell library GDS files")
    parser.add_argument("--keep", nargs="*", default=[], help="name patterns of macro cells that keep their names")
    parser.add_argument("--prefix", help="prefix of the partition's own cells (default: the partition's name and _)")
    args = parser.parse_args()

    # collect the library cells
    library_cells = {}
    for path in args.library:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            library_cells[cell.name] = path
    print(f"merge copy: {len(library_cells)} cells in {len(args.library)} libraries", flush=True)

    # read the partition
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"merge copy: {args.gds} has top cells {tops}, expected only {args.top}")
    instances = layout.cell(args.top).child_instances()

    # empty the cells that a library draws, rename the partition's own
    prefix = args.prefix or f"{args.top}_"
    emptied = 0
    renamed = 0
    kept = []
    for cell in list(layout.each_cell()):
        if cell.name == args.top:
            continue
        if cell.name in library_cells:
            if cell.child_instances():
                sys.exit(f"merge copy: library cell {cell.name} has instances in {args.gds}")
            cell.clear_shapes()
            emptied += 1
        elif any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.keep):
            kept.append(cell.name)
        else:
            cell.name = prefix + cell.name
            renamed += 1
    if emptied == 0:
        sys.exit(f"merge copy: no cell of {args.gds} is a library cell")

    # write and check the copy
    layout.write(args.out)
    copy = db.Layout()
    copy.read(args.out)
    if copy.cell(args.top) is None or copy.cell(args.top).child_instances() != instances:
        sys.exit(f"merge copy: {args.out} does not keep the {instances} instances of {args.top}")
    clashes = [cell.name for cell in copy.each_cell()
               if cell.name != args.top and cell.name not in library_cells and cell.name not in kept
               and not cell.name.startswith(prefix)]
    if clashes:
        sys.exit(f"merge copy: {args.out} keeps unprefixed own cells {clashes[:3]}")
    print(f"merge copy: {args.out} keeps {instances} instances of {args.top}, "
          f"{emptied} library cells emptied, {renamed} own cells renamed with {prefix}, "
          f"{len(kept)} macro cells kept as named ({', '.join(kept) or 'none'})", flush=True)


if __name__ == "__main__":
    main()
