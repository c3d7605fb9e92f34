# ----------------------------------------------------------------------
# gds_layers.py  Layer by layer difference of two GDS layouts
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

# A bad input moves one wire or one cell of the second layout this far.
MOVE_UM = 1.0

SIDES = ("first", "second")


def arguments():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts of one top cell, layer by layer")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tech", help="KLayout technology file (.lyt), for the layer map")
    parser.add_argument("--tech-lef", help="technology LEF, for the routing and cut layers")
    parser.add_argument("--top", help="top cell, if a file holds several")
    parser.add_argument("--base-layers", action="store_true",
                        help="fail on any change of an instance or of a layer other than routing metal and vias")
    parser.add_argument("--move", choices=("wire", "cell"),
                        help="move one wire or one cell of the second layout before the comparison")
    return parser.parse_args()


def fail(message):
    print(f"gds_layers: FAIL: {message}")
    sys.exit(1)


# ======================================================================
# Layer map and routing layers
# ======================================================================

def layer_names(path):
    """{(layer, datatype): name} from the LEF/DEF layer map of the
    technology that the GDS merge reads, or nothing if it has none."""
    if not path or not os.path.isfile(path):
        return {}
    technology = db.Technology()
    technology.load(path)
    options = technology.load_layout_options
    config = options.lefdef_config
    names = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*'?([\w.]+)'?\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


def routing_layers(path):
    """Names of the ROUTING and CUT layers of a technology LEF."""
    found = set()
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["TYPE"]:
                if words[1] in ("ROUTING", "CUT"):
                    found.add(layer)
                layer = None
    return found


# ======================================================================
# Layouts
# ======================================================================

def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def via_cells(layout, metal):
    """Leaf cells drawn on routing metal and cut layers alone."""
    vias = set()
    for cell in layout.each_cell():
        if cell.child_cells() > 0 or cell.is_empty():
            continue
        used = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                used.add((info.layer, info.datatype))
        if used <= metal:
            vias.add(cell.cell_index())
    return vias


def instance_counts(top):
    counts = Counter()
    for instance in top.each_inst():
        counts[instance.cell_index] += instance.size()
    return counts


def shapes_per_layer(layout, top, vias, counts):
    """Shapes of the top cell and of its vias on each layer."""
    total = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        total[key] += top.shapes(index).size()
        for via in vias:
            total[key] += counts[via] * layout.cell(via).shapes(index).size()
    return +total


def move_one(layout, top, what, metal, vias):
    """Bad input: one wire moved north or one cell moved east."""
    step = int(round(MOVE_UM / layout.dbu))
    if what == "wire":
        for key in sorted(metal):
            index = layout.find_layer(*key)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.polygon is not None:
                    shape.transform(db.Trans(0, step))
                    return f"one wire on {key[0]}/{key[1]} moved {MOVE_UM:g} um north"
    else:
        for instance in top.each_inst():
            if instance.cell_index not in vias and not instance.cell.is_empty():
                name = instance.cell.name
                instance.transform(db.Trans(step, 0))
                return f"one {name} moved {MOVE_UM:g} um east"
    fail(f"no {what} to move")


# ======================================================================
# Differences
# ======================================================================

class Differences:
    """Shapes and instances found in one layout only, from the layout
    comparison's events."""

    def __init__(self, layouts, tops):
        self.layouts = layouts
        self.top_names = {top.name for top in tops}
        self.shapes = {side: defaultdict(list) for side in SIDES}
        self.texts = {side: Counter() for side in SIDES}
        self.instances = {side: [] for side in SIDES}
        self.cells = defaultdict(set)
        self.cell = None
        self.layer = None
        self.dbu = None

        diff = db.LayoutDiff()
        diff.on_dbu_differs(lambda first, second: setattr(self, "dbu", (first, second)))
        diff.on_begin_cell(lambda first, second: setattr(self, "cell", (first or second).name))
        diff.on_begin_layer(lambda info, first, second: setattr(self, "layer", (info.layer, info.datatype)))
        diff.on_polygon_in_a_only(lambda polygon, prop: self.shape("first", polygon))
        diff.on_polygon_in_b_only(lambda polygon, prop: self.shape("second", polygon))
        diff.on_text_in_a_only(lambda text, prop: self.text("first"))
        diff.on_text_in_b_only(lambda text, prop: self.text("second"))
        diff.on_instance_in_a_only(lambda instance, prop: self.instance("first", instance))
        diff.on_instance_in_b_only(lambda instance, prop: self.instance("second", instance))

        # Boxes and paths are compared as polygons, so that a wire drawn
        # either way is one shape. Properties such as net names are left out.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers
                 | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)
        self.equal = diff.compare(layouts[0], layouts[1], flags)

    def shape(self, side, polygon):
        if self.cell in self.top_names:
            self.shapes[side][self.layer].append(polygon.dup())
        else:
            self.cells[self.cell].add(self.layer)

    def text(self, side):
        if self.cell in self.top_names:
            self.texts[side][self.layer] += 1
        else:
            self.cells[self.cell].add(self.layer)

    def instance(self, side, instance):
        if self.cell in self.top_names:
            self.instances[side].append(instance.dup())
        else:
            self.cells[self.cell].add("instances")


def flatten_vias(differences, vias):
    """Via instances found in one layout only count as their shapes, and
    the rest are placed cells: [(cell, transformation)] for each side."""
    placed = {}
    for number, side in enumerate(SIDES):
        layout = differences.layouts[number]
        placed[side] = []
        for instance in differences.instances[side]:
            cell = layout.cell(instance.cell_index)
            for trans in instance.each_cplx_trans():
                if instance.cell_index not in vias[number]:
                    placed[side].append((cell.name, trans))
                    continue
                for index in layout.layer_indexes():
                    info = layout.get_info(index)
                    for shape in cell.shapes(index).each():
                        if shape.polygon is not None:
                            differences.shapes[side][(info.layer, info.datatype)].append(
                                shape.polygon.transformed(trans))
    return placed


def xor_area(layouts, tops, skip, key, differences):
    """XOR area of the top's shapes and vias on one layer. It can only lie
    where a shape of one layout only stands, so both layouts are read
    there alone."""
    near = db.Region()
    for side in SIDES:
        for polygon in differences.shapes[side].get(key, []):
            near.insert(polygon)
    if near.is_empty():
        return 0.0
    near.merge()
    regions = []
    for layout, top, cells in zip(layouts, tops, skip):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index, near, False)
        iterator.unselect_cells(list(cells))
        regions.append(db.Region(iterator))
    dbu = layouts[0].dbu
    return ((regions[0] ^ regions[1]) & near).area() * dbu * dbu


def pair_moves(placed):
    """Removed and added instances of one cell, taken in order of place,
    are reported as moved."""
    moved = []
    left = {side: [] for side in SIDES}
    names = {name for side in SIDES for name, _ in placed[side]}
    for name in sorted(names):
        lists = [sorted((trans for cell, trans in placed[side] if cell == name),
                        key=lambda trans: (trans.disp.x, trans.disp.y)) for side in SIDES]
        count = min(len(lists[0]), len(lists[1]))
        moved += [(name, lists[0][index], lists[1][index]) for index in range(count)]
        for side, found in zip(SIDES, lists):
            left[side] += [(name, trans) for trans in found[count:]]
    return moved, left["first"], left["second"]


def place(trans, dbu):
    turn = f"{'m' if trans.is_mirror() else 'r'}{trans.angle:g}"
    return f"{turn} ({trans.disp.x * dbu:.3f}, {trans.disp.y * dbu:.3f})"


# ======================================================================
# Main
# ======================================================================

def main():
    args = arguments()
    start = time.time()

    names = layer_names(args.tech)
    metal = set()
    if args.tech_lef and os.path.isfile(args.tech_lef) and names:
        routing = routing_layers(args.tech_lef)
        metal = {key for key, name in names.items() if name.split(".")[0] in routing}
    if args.base_layers and not metal:
        fail("no routing layers: --base-layers needs a layer map (--tech) and a technology LEF with "
             "ROUTING and CUT layers (--tech-lef)")

    layouts, tops = zip(*(read(path, args.top) for path in (args.first, args.second)))
    if tops[0].name != tops[1].name:
        fail(f"top cells differ: {tops[0].name} and {tops[1].name}")
    if layouts[0].dbu != layouts[1].dbu:
        fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")
    vias = [via_cells(layout, metal) for layout in layouts]
    if args.move:
        print(f"gds_layers: bad input, {move_one(layouts[1], tops[1], args.move, metal, vias[1])}")

    # Cells that are not vias are compared as instances, not as shapes.
    counts = [instance_counts(top) for top in tops]
    totals = [shapes_per_layer(layout, top, cells, count)
              for layout, top, cells, count in zip(layouts, tops, vias, counts)]
    skip = [set(count) - cells for count, cells in zip(counts, vias)]

    differences = Differences(layouts, tops)
    placed = flatten_vias(differences, vias)
    moved, removed, added = pair_moves(placed)

    # Layer table
    dbu = layouts[0].dbu
    keys = sorted(set(totals[0]) | set(totals[1]) | {key for side in SIDES for key in differences.shapes[side]}
                  | {key for side in SIDES for key in differences.texts[side]})
    print(f"Layers of {tops[0].name}: {args.first} (first) against {args.second} (second)")
    print(f"{'Layer':<10} {'GDS':<8} {'Kind':<8} {'Shapes':>10} {'Only first':>11} {'Only second':>12} "
          f"{'XOR (um2)':>12}")
    changed = []
    for key in keys:
        only = [len(differences.shapes[side].get(key, [])) + differences.texts[side][key] for side in SIDES]
        area = xor_area(layouts, tops, skip, key, differences) if any(only) else 0.0
        name = names.get(key, "-")
        kind = "metal" if key in metal else "base"
        print(f"{name:<10} {f'{key[0]}/{key[1]}':<8} {kind:<8} {totals[0][key]:>10} {only[0]:>11} {only[1]:>12} "
              f"{area:>12.4f}")
        if any(only):
            changed.append((key, kind))

    # Placed cells
    total_placed = [sum(count for cell, count in counts[number].items() if cell not in vias[number])
                    for number in range(2)]
    print(f"\nPlaced cells: {total_placed[0]} in first, {total_placed[1]} in second, "
          f"{len(moved)} moved, {len(removed)} removed, {len(added)} added")
    for name, before, after in moved[:10]:
        print(f"moved    {name}  {place(before, dbu)} to {place(after, dbu)}")
    for name, trans in removed[:10]:
        print(f"removed  {name}  {place(trans, dbu)}")
    for name, trans in added[:10]:
        print(f"added    {name}  {place(trans, dbu)}")

    # Cell definitions
    base_cells = []
    for cell, layers in sorted(differences.cells.items()):
        listed = ", ".join(names.get(layer, f"{layer[0]}/{layer[1]}") if layer != "instances" else layer
                           for layer in sorted(layers, key=str))
        print(f"cell {cell} differs: {listed}")
        if any(layer == "instances" or layer not in metal for layer in layers):
            base_cells.append(cell)

    print(f"\ngds_layers: {len(changed)} layers and {len(moved) + len(removed) + len(added)} placed cells differ, "
          f"compared in {time.time() - start:.0f} s")
    if not args.base_layers:
        return 0
    faults = []
    if moved or removed or added:
        faults.append(f"{len(moved) + len(removed) + len(added)} placed cells differ")
    base = [names.get(key, f"{key[0]}/{key[1]}") for key, kind in changed if kind == "base"]
    if base:
        faults.append(f"base layers differ ({', '.join(base)})")
    if base_cells:
        faults.append(f"cell definitions differ ({', '.join(base_cells[:5])})")
    if faults:
        print(f"BASE LAYERS FAIL: {'; '.join(faults)}")
        return 1
    print("BASE LAYERS PASS: only routing metal and vias differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
