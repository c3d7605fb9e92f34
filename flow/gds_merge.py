# ----------------------------------------------------------------------
# gds_merge.py  Stream the routed DEF into GDS with the cells' layouts
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

# Datatypes of the kit's layer map
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF into GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", nargs="*", default=[], help="macros with no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = arguments()

    # Layer map and reader options come from the kit's technology. Its
    # LEF paths count from the DEF's folder, so they are replaced by the
    # full list, or the vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Cells come from the kit's layouts, never from their LEF abstracts.
    # A macro that has no layout is left as an empty cell of its name.
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Every cell that the DEF places must be drawn, except the macros
    # that are known to have no layout.
    expected_empty = set(args.empty)
    missing = []
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        name = cell.name
        if not cell.is_empty() or name.startswith("VIA") or "_VIA" in name:
            continue
        if name in expected_empty:
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

    # The top's pins are copied from the pin datatype to the drawn one, so
    # the design rule deck sees their metal. Labels stay on the pins.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawn).insert(shape)
            copied += 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_all_layers()
    options.select_all_cells()
    layout.write(args.out, options)

    instances = sum(1 for _ in top.each_inst())
    print(f"gds_merge: {args.out}: {instances} instances, {copied} pin shapes copied to drawn metal")
    if empty:
        print(f"gds_merge: empty cells for macros with no layout: {', '.join(sorted(set(empty)))}")


if __name__ == "__main__":
    main()
