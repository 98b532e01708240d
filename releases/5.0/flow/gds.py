# Daleth-BVH GDS merge

import argparse
import fnmatch
import sys
import time

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell libraries' layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cell libraries")
    parser.add_argument("--top", required=True, help="name of the design's top cell")
    parser.add_argument("--allow-empty", default="", help="pattern of macros that may have no layout of their own")
    parser.add_argument("--output", required=True, help="GDS to write")
    args = parser.parse_args()
    start = time.time()

    # Take the layer map and reader settings from the platform's technology
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Give the reader the cells' own layouts, so that every cell stays an instance of its library cell
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: read {library.cells()} cells from {path}")
    config.macro_layouts = libraries

    # Read the routed design
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: FAIL the layout's top cells are {tops}, not {args.top} alone")
    top = layout.cell(args.top)

    # Find cells that came out without a layout
    # A macro whose kit ships no GDS is left as an empty cell, which the sign-off takes as a black box by its LEF.
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    allowed = [name for name in empty if args.allow_empty and fnmatch.fnmatch(name, args.allow_empty)]
    for name in allowed:
        print(f"gds: {name} has no layout of its own and stays an empty cell")
    missing = sorted(set(empty) - set(allowed))
    if missing:
        sys.exit(f"gds: FAIL no layout for {', '.join(missing)}")

    # Write the stream
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"gds: wrote {args.output} with {top.child_instances()} instances of {len(placed)} cells "
          f"in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
