"""Streams a level's final DEF to GDS with the cells' and blocks' own layouts."""
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("top")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--empty", nargs="*", default=[])
    parser.add_argument("--pins-drawn", action="store_true")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Cells whose layout is in one of the GDS files come from there; the
    # others keep what the LEF gives, which is allowed only for the memories
    # that ship without a layout.
    # One library: a cell that a later file holds again (a block's copy of
    # a standard cell) keeps its first layout.
    library = db.Layout()
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for number, path in enumerate(args.gds):
        if number == 0:
            library.read(path)
        else:
            library.read(path, skip)
    libraries = [library]
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    known = set()
    for library in libraries:
        known.update(cell.name for cell in library.each_cell())
    missing = []
    for index in top.called_cells():
        name = layout.cell(index).name
        if name.startswith("VIA_"):
            continue
        if layout.cell(index).is_ghost_cell() or name not in known:
            if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
                missing.append(name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(set(missing))))

    # Pin shapes are also drawn on the metal itself, so that the level above
    # meets real metal at the block's edge.
    if args.pins_drawn:
        for info in layout.layer_infos():
            if info.datatype == 251:
                pin_layer = layout.layer(info)
                drawn = layout.layer(info.layer, 0)
                top.shapes(drawn).insert(top.shapes(pin_layer))

    for index in list(layout.top_cells()):
        if index.cell_index() != top.cell_index():
            index.prune_cell()

    # Time stamps are written as zeros. The writer would otherwise put the
    # time of writing in the library and every structure, and the manifest's
    # checksums must repeat from the same DEF.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
