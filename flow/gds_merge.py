"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawn-datatype", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with every LEF macro left empty for its GDS
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds_merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds_merge: top cell {top.name}, {top.child_instances()} instances")

    # Fill the empty cells from the GDS files
    # Cells read earlier win, so a block's copy of a kit cell adds nothing.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        print(f"gds_merge: reading {path}")
        layout.read(path, merge)

    # Stop on a used cell that stayed empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.is_ghost_cell() or (child.is_empty() and child.child_instances() == 0):
            if allowed and allowed.fullmatch(child.name):
                print(f"gds_merge: {child.name} has no layout and stays empty")
                continue
            missing.append(child.name)
    if missing:
        print(f"gds_merge: no layout for {', '.join(sorted(missing))}")
        return 1

    # Draw the top cell's pin shapes as metal too, so that a wire from a
    # higher level that ends on a pin is joined to it
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        drawn = layout.layer(info.layer, args.drawn_datatype)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawn).insert(shape)
                copied += 1
    print(f"gds_merge: drew {copied} pin shapes as metal")

    # Keep only the design's own tree
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # Leave the time out, so that the same DEF gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
