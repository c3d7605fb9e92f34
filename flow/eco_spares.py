#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_spares.py  Maps a netlist patch onto unused spare cells
# ----------------------------------------------------------------------
"""Rewrite a patch's new cells into the spare islands' mix and map each onto
the nearest unused spare of its kind.

The patch comes from flow/eco_patch.py. Each new cell is rewritten into the
island kinds (INV, BUF, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2 and the
tie cells), checked against its Liberty function on every input pattern. Each
rewritten gate takes the free spare of its kind nearest to the cells that it
connects to. Base cells that the patch drops stay where they are, with their
output open and their inputs moved to the nearest island's tie-low net. The
result is a spare patch for the layout stage and a report of the spares, the
islands and the length of each changed net.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import compile_function, read_liberty  # noqa: E402


def fail(message):
    print(f"ECO SPARES FAIL: {message}")
    sys.exit(1)


# ======================================================================
# Island kinds
# ======================================================================

# Kind, the master's name stem in the spare cell names, inputs, output
KINDS = {
    "INV":   ("INVx2",   ["A"], "Y"),
    "BUF":   ("BUFx2",   ["A"], "Y"),
    "NAND2": ("NAND2x1", ["A", "B"], "Y"),
    "NOR2":  ("NOR2x1",  ["A", "B"], "Y"),
    "AOI21": ("AOI21x1", ["A1", "A2", "B"], "Y"),
    "OAI21": ("OAI21x1", ["A1", "A2", "B"], "Y"),
    "AOI22": ("AOI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "OAI22": ("OAI22x1", ["A1", "A2", "B1", "B2"], "Y"),
    "XOR2":  ("XOR2x1",  ["A", "B"], "Y"),
}

SPARE = re.compile(r"^(spare_\d+)_([A-Za-z0-9]+)_(\d+)$")
TIE_LOW_NET = "{island}_low"
TIE_HIGH = "{island}_tiehi"


class Builder:
    """Gates of one rewritten cell, on nets named after the cell."""

    def __init__(self, origin, prefix):
        self.origin = origin
        self.prefix = prefix
        self.gates = []
        self.nets = []

    def gate(self, kind, *inputs):
        net = f"{self.prefix}_n{len(self.nets) + 1}"
        self.nets.append(net)
        self.gates.append([kind, list(inputs), net])
        return net

    def inv(self, a):
        return self.gate("INV", a)


# Templates by function class: each takes the cell's input nets by pin name
# and returns the net of the output.
def t_and(b, names):
    nets = list(names)
    while len(nets) > 1:
        pairs = []
        for index in range(0, len(nets) - 1, 2):
            pairs.append(b.inv(b.gate("NAND2", nets[index], nets[index + 1])))
        if len(nets) % 2:
            pairs.append(nets[-1])
        nets = pairs
    return nets[0]


def t_or(b, names):
    nets = list(names)
    while len(nets) > 1:
        pairs = []
        for index in range(0, len(nets) - 1, 2):
            pairs.append(b.inv(b.gate("NOR2", nets[index], nets[index + 1])))
        if len(nets) % 2:
            pairs.append(nets[-1])
        nets = pairs
    return nets[0]


def t_nand(b, names):
    if len(names) == 2:
        return b.gate("NAND2", *names)
    if len(names) == 3:
        return b.gate("NAND2", t_and(b, names[:2]), names[2])
    return b.inv(t_and(b, names))


def t_nor(b, names):
    if len(names) == 2:
        return b.gate("NOR2", *names)
    if len(names) == 3:
        return b.gate("NOR2", t_or(b, names[:2]), names[2])
    return b.inv(t_or(b, names))


def sum_of_products(b, groups, invert):
    """Inverted or plain OR of ANDs, for the AO and AOI families."""
    pairs = [group for group in groups if len(group) == 2]
    singles = [group[0] for group in groups if len(group) == 1]
    wide = [group for group in groups if len(group) > 2]
    if len(pairs) == 2 and not wide and not singles:
        out = b.gate("AOI22", *pairs[0], *pairs[1])
        return out if invert else b.inv(out)
    if len(pairs) == 1 and len(singles) == 1 and not wide:
        out = b.gate("AOI21", *pairs[0], singles[0])
        return out if invert else b.inv(out)
    # NAND of the products' NANDs, with a single input inverted
    nands = [t_nand(b, group) if len(group) > 1 else b.inv(group[0]) for group in groups]
    plain = t_nand(b, nands) if len(nands) > 1 else b.inv(nands[0])
    return b.inv(plain) if invert else plain


def product_of_sums(b, groups, invert):
    """Inverted or plain AND of ORs, for the OA and OAI families."""
    pairs = [group for group in groups if len(group) == 2]
    singles = [group[0] for group in groups if len(group) == 1]
    wide = [group for group in groups if len(group) > 2]
    if len(pairs) == 2 and not wide and not singles:
        out = b.gate("OAI22", *pairs[0], *pairs[1])
        return out if invert else b.inv(out)
    if len(pairs) == 1 and len(singles) == 1 and not wide:
        out = b.gate("OAI21", *pairs[0], singles[0])
        return out if invert else b.inv(out)
    # NOR of the sums' NORs, with a single input inverted
    nors = [t_nor(b, group) if len(group) > 1 else b.inv(group[0]) for group in groups]
    plain = t_nor(b, nors) if len(nors) > 1 else b.inv(nors[0])
    return b.inv(plain) if invert else plain


def groups_of(pins, digits):
    """Pins A1 A2 B C of an AOI211 as groups [A1 A2] [B] [C]."""
    groups = []
    letters = "ABCDE"
    for letter, count in zip(letters, digits):
        if count == 1:
            name = letter if letter in pins else f"{letter}1"
            groups.append([pins[name]])
        else:
            groups.append([pins[f"{letter}{index}"] for index in range(1, count + 1)])
    return groups


def rewrite(b, stem, pins):
    """The island gates of one cell, by its function class."""
    match = re.match(r"^(AOI|OAI|AO|OA)(\d+)$", stem)
    if match:
        family, digits = match.group(1), [int(digit) for digit in match.group(2)]
        groups = groups_of(pins, digits)
        if family in ("AOI", "AO"):
            return sum_of_products(b, groups, family == "AOI")
        return product_of_sums(b, groups, family == "OAI")
    match = re.match(r"^(AND|OR|NAND|NOR)(\d)$", stem)
    if match:
        names = [pins[letter] for letter in "ABCDE"[:int(match.group(2))]]
        return {"AND": t_and, "OR": t_or, "NAND": t_nand, "NOR": t_nor}[match.group(1)](b, names)
    if stem in ("INV", "CKINVDC"):
        return b.inv(pins["A"])
    if stem in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return b.gate("BUF", pins["A"])
    if stem == "XOR2":
        return b.gate("XOR2", pins["A"], pins["B"])
    if stem == "XNOR2":
        return b.inv(b.gate("XOR2", pins["A"], pins["B"]))
    if stem == "MAJ":
        ab = b.gate("NAND2", pins["A"], pins["B"])
        c_and = b.gate("OAI21", pins["A"], pins["B"], pins["C"])
        return b.gate("NAND2", ab, c_and)
    return None


STEM = re.compile(r"^([A-Z0-9]+?)(x\d+(p\d+)?f?|xp\d+)(DC)?_ASAP7_75t_(L|R|SL)$")


def stem_of(master):
    match = STEM.match(master)
    if not match:
        fail(f"cannot read the master name {master}")
    stem = match.group(1) + (match.group(4) or "")
    return "CKINVDC" if stem == "INVDC" else stem


# ======================================================================
# Truth tables
# ======================================================================

def truth_table(function_text, inputs):
    code = compile_function(function_text)
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        table |= (eval(code, {}, values) & 1) << row
    return table


def gate_table(gates, inputs, output, kind_functions):
    table = 0
    for row in range(1 << len(inputs)):
        values = {net: (row >> index) & 1 for index, net in enumerate(inputs)}
        for kind, nets, out in gates:
            pins = KINDS[kind][1]
            values[out] = eval(kind_functions[kind], {}, dict(zip(pins, [values[net] for net in nets]))) & 1
        table |= values[output] << row
    return table


# ======================================================================
# Layout
# ======================================================================

def read_def(path):
    """Places of every component, in microns, and the units."""
    places = {}
    masters = {}
    units = 1000
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    masters[name] = match.group(2)
                    places[name] = (int(match.group(4)) / units, int(match.group(5)) / units)
    if not places:
        fail(f"no placed component in {path}")
    return places, masters


def read_patch(path):
    patch = {"nets": [], "cells": [], "pins": defaultdict(dict), "rewires": [], "removes": []}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
            if words[0] == "net":
                patch["nets"].append(words[1])
            elif words[0] == "cell":
                patch["cells"].append((words[1], words[2], words[3] if len(words) > 3 else ""))
            elif words[0] == "pin":
                patch["pins"][words[1]][words[2]] = words[3]
            elif words[0] == "rewire":
                patch["rewires"].append((words[1], words[2], words[3]))
            elif words[0] == "remove":
                patch["removes"].append(words[1])
            else:
                fail(f"cannot read the patch line '{line}'")
    return patch


def read_netlist_pins(path, names):
    """Pin to net of the named instances of a flat Verilog netlist."""
    wanted = set(names)
    found = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S | re.M):
        name = match.group(2).strip()
        if name.startswith("\\"):
            name = name[1:]
        if name not in wanted:
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)", match.group(3)):
            net = pin.group(2).strip()
            pins[pin.group(1)] = net[1:] if net.startswith("\\") else net
        found[name] = pins
    missing = wanted - set(found)
    if missing:
        fail(f"{len(missing)} cells of the patch are not in the layout netlist, first {sorted(missing)[0]}")
    return found


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="netlist patch from eco_patch.py")
    parser.add_argument("--def", dest="def_path", required=True, help="base layout DEF")
    parser.add_argument("--layout", required=True, help="base layout netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance to a spare, um")
    parser.add_argument("--out", required=True, help="spare patch for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    patch = read_patch(args.patch)
    places, masters = read_def(args.def_path)
    report = []

    # Functions of the island kinds, from the spares' own masters
    kind_functions = {}
    for kind, (stem, inputs, output) in KINDS.items():
        master = f"{stem}_ASAP7_75t_L"
        if master not in cells or cells[master].outputs.get(output) is None:
            fail(f"no Liberty function for {master}/{output}")
        kind_functions[kind] = compile_function(cells[master].outputs[output])

    # ------------------------------------------------------------------
    # Rewrite into the island mix
    # ------------------------------------------------------------------
    gates = []
    for name, master, origin in patch["cells"]:
        if master not in cells:
            fail(f"no Liberty cell {master} for {name}")
        cell = cells[master]
        outputs = [pin for pin in cell.outputs if pin in patch["pins"][name]]
        if len(outputs) != 1:
            fail(f"{name} ({master}) has {len(outputs)} connected outputs; only single-output cells are mapped")
        output = outputs[0]
        if any(patch["pins"][name].get(pin) is None for pin in cell.inputs):
            fail(f"{name} ({master}) has an open input")

        # The rewrite is checked on the cell's own pins, then made on its nets.
        check = Builder(name, "check")
        result = rewrite(check, stem_of(master), {pin: f"pin:{pin}" for pin in cell.inputs})
        if result is None:
            fail(f"no island rewrite for {master} ({name})")
        inputs = [f"pin:{pin}" for pin in cell.inputs]
        if result in inputs:
            result = check.gate("BUF", result)
        expected = truth_table(cell.outputs[output], cell.inputs)
        if gate_table(check.gates, inputs, result, kind_functions) != expected:
            fail(f"the rewrite of {name} ({master}) differs from its function")

        builder = Builder(name, name)
        pins = {pin: patch["pins"][name][pin] for pin in cell.inputs}
        result = rewrite(builder, stem_of(master), pins)
        if result in pins.values():
            result = builder.gate("BUF", result)
        # The last gate drives the cell's own output net.
        for gate in builder.gates:
            if gate[2] == result:
                gate[2] = patch["pins"][name][output]
        for kind, nets, out in builder.gates:
            gates.append({"origin": name, "master": master, "kind": kind, "inputs": nets, "output": out})
        report.append(f"rewrite {name} {master}: {' '.join(gate[0] for gate in builder.gates)}")

    # Every gate drives something: a base pin, a new cell or a patch net that
    # a base pin reads.
    read_nets = {net for gate in gates for net in gate["inputs"]} | {target for _, _, target in patch["rewires"]}
    idle = [gate["origin"] for gate in gates if gate["output"] not in read_nets]
    if idle:
        fail(f"{len(idle)} gates drive no load, first from {idle[0]}")

    new_nets = set(patch["nets"])
    for gate in gates:
        if gate["output"] not in patch["pins"].get(gate["origin"], {}).values():
            new_nets.add(gate["output"])

    # ------------------------------------------------------------------
    # Connections of the base layout
    # ------------------------------------------------------------------
    # Every base cell on a net that the patch reads or drives anchors the
    # gates on that net.
    base_cells = sorted({instance for instance, _, _ in patch["rewires"]} | set(patch["removes"]))
    base_pins = read_netlist_pins(args.layout, base_cells) if base_cells else {}
    layout_text = open(args.layout).read()

    net_anchors = defaultdict(list)
    touched = set()
    for gate in gates:
        touched.update(gate["inputs"])
        touched.add(gate["output"])
    for instance, pin, target in patch["rewires"]:
        touched.add(target)
    wanted = {net for net in touched if net not in new_nets}
    # Pins of every base net that the patch touches, from the layout netlist
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", layout_text, re.S | re.M):
        name = match.group(2).strip().lstrip("\\")
        if name not in places:
            continue
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]*)\s*\)", match.group(3)):
            net = pin.group(2).strip().lstrip("\\")
            if net in wanted:
                net_anchors[net].append(name)
    for instance, pin, target in patch["rewires"]:
        net_anchors[target].append(instance)

    # ------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------
    free = defaultdict(list)
    islands = {}
    for name, master in masters.items():
        match = SPARE.match(name)
        if not match:
            continue
        island, stem = match.group(1), match.group(2)
        for kind, (kind_stem, _, _) in KINDS.items():
            if stem == kind_stem:
                free[kind].append(name)
        islands.setdefault(island, places[name])
    if not free:
        fail("the base layout holds no spare cells")
    for kind in free:
        free[kind].sort()

    # Each gate's estimated place is the mean of the cells that it
    # connects to, base cells first and then the gates already placed, so
    # that chains of new gates settle over a few passes.
    gate_place = {}
    driver_gate = {gate["output"]: index for index, gate in enumerate(gates)}
    loads_of = defaultdict(list)
    for index, gate in enumerate(gates):
        for net in gate["inputs"]:
            loads_of[net].append(index)

    def neighbours(index):
        gate = gates[index]
        points = []
        for net in gate["inputs"] + [gate["output"]]:
            for instance in net_anchors.get(net, []):
                if instance in places:
                    points.append(places[instance])
            if net in driver_gate and driver_gate[net] != index and driver_gate[net] in gate_place:
                points.append(gate_place[driver_gate[net]])
            for other in loads_of.get(net, []):
                if other != index and other in gate_place:
                    points.append(gate_place[other])
        return points

    for _ in range(8):
        for index in range(len(gates)):
            points = neighbours(index)
            if points:
                gate_place[index] = (sum(point[0] for point in points) / len(points),
                                     sum(point[1] for point in points) / len(points))
    unplaced = [gates[index]["origin"] for index in range(len(gates)) if index not in gate_place]
    if unplaced:
        fail(f"{len(unplaced)} gates reach no placed cell, first from {unplaced[0]}")

    # Gates that drive base pins choose first, then those one gate further
    # back, so that the last gate of each change, which sits on the base
    # logic's paths, gets the nearest spare.
    targets = {target for _, _, target in patch["rewires"]}
    depth = {}
    for index, gate in enumerate(gates):
        if gate["output"] in targets:
            depth[index] = 0
    for level in range(1, 8):
        for index, gate in enumerate(gates):
            if index in depth:
                continue
            if any(depth.get(other) == level - 1 for other in loads_of.get(gate["output"], [])):
                depth[index] = level
    order = sorted(range(len(gates)), key=lambda item: (depth.get(item, 9), gates[item]["origin"], item))

    # Two passes: each gate takes the nearest free spare of its kind, and
    # the second pass starts from the places of the first.
    assigned = {}
    for attempt in range(2):
        taken = set()
        assigned = {}
        for index in order:
            kind = gates[index]["kind"]
            options = [name for name in free.get(kind, []) if name not in taken]
            if not options:
                fail(f"no free {kind} spare left for {gates[index]['origin']}")
            best = min(options, key=lambda name: (manhattan(places[name], gate_place[index]), name))
            assigned[index] = best
            taken.add(best)
        for index, name in assigned.items():
            gate_place[index] = places[name]
        for index in range(len(gates)):
            points = neighbours(index)
            gate_place[index] = (sum(point[0] for point in points) / len(points),
                                 sum(point[1] for point in points) / len(points))
    for index, name in assigned.items():
        gate_place[index] = places[name]

    # ------------------------------------------------------------------
    # Dropped base cells: output open, inputs tied low at the nearest island
    # ------------------------------------------------------------------
    ties = []
    for instance in patch["removes"]:
        if instance not in places:
            fail(f"dropped cell {instance} is not placed in the base layout")
        master = masters[instance]
        island = min(islands, key=lambda item: (manhattan(islands[item], places[instance]), item))
        for pin in cells[master].inputs:
            if base_pins[instance].get(pin):
                ties.append((instance, pin, TIE_LOW_NET.format(island=island)))

    # ------------------------------------------------------------------
    # Spare patch
    # ------------------------------------------------------------------
    lines = [f"# generated by flow/eco_spares.py from {len(patch['cells'])} patch cells: "
             f"{len(gates)} spares used, {len(patch['removes'])} base cells dropped"]
    lines += [f"net {{{net}}}" for net in sorted(new_nets)]
    for index, gate in enumerate(gates):
        spare = assigned[index]
        _, pins, output = KINDS[gate["kind"]]
        lines.append(f"use {{{spare}}} {{{gate['origin']}}}")
        for pin, net in zip(pins, gate["inputs"]):
            lines.append(f"connect {{{spare}}} {pin} {{{net}}}")
        lines.append(f"connect {{{spare}}} {output} {{{gate['output']}}}")
    for instance, pin, target in patch["rewires"]:
        lines.append(f"rewire {{{instance}}} {pin} {{{target}}}")
    for instance in patch["removes"]:
        lines.append(f"drop {{{instance}}}")
    for instance, pin, net in ties:
        lines.append(f"tie {{{instance}}} {pin} {{{net}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------
    used_islands = defaultdict(list)
    worst = 0.0
    table = []
    for index, gate in enumerate(gates):
        spare = assigned[index]
        island = SPARE.match(spare).group(1)
        used_islands[island].append(spare)
        anchors = [places[instance] for net in gate["inputs"] + [gate["output"]]
                   for instance in net_anchors.get(net, []) if instance in places]
        distance = max((manhattan(places[spare], point) for point in anchors), default=0.0)
        worst = max(worst, distance)
        table.append(f"spare {spare} {gate['kind']} for {gate['origin']} at "
                     f"{places[spare][0]:.2f} {places[spare][1]:.2f}, farthest base pin {distance:.1f} um")
    kinds = defaultdict(int)
    for gate in gates:
        kinds[gate["kind"]] += 1

    # Net spans: base nets before (their base pins) and after (with the
    # spares that they reach), new nets after only
    spans = []
    gate_of_net = defaultdict(list)
    for index, gate in enumerate(gates):
        for net in gate["inputs"] + [gate["output"]]:
            gate_of_net[net].append(index)
    for net in sorted(set(gate_of_net) | {target for _, _, target in patch["rewires"]}):
        after = [places[assigned[index]] for index in gate_of_net.get(net, [])]
        before = [places[instance] for instance in net_anchors.get(net, []) if instance in places]
        if net in new_nets:
            spans.append((half_perimeter(after + before), net, None))
        else:
            spans.append((half_perimeter(after + before), net, half_perimeter(before)))
    spans.sort(reverse=True)

    summary = [
        f"patch cells {len(patch['cells'])}, rewritten into {len(gates)} island gates",
        "gates by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
        f"islands used {len(used_islands)}: " + " ".join(sorted(used_islands)),
        f"largest distance from a spare to a base pin that it connects to {worst:.1f} um",
        f"base cells dropped {len(patch['removes'])}, inputs tied {len(ties)}, inputs moved {len(patch['rewires'])}",
    ]
    if worst > 2 * args.reach:
        summary.append(f"note: a spare stands {worst:.1f} um from a pin, over twice the reach of {args.reach:.0f} um")
    span_lines = [f"net {net} span {after:.1f} um" + ("" if before is None else f" (base {before:.1f} um)")
                  for after, net, before in spans]
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary + [""] + table + [""] + span_lines + [""] + report) + "\n")
    print("\n".join(summary))
    print("ECO SPARES PASS")


if __name__ == "__main__":
    main()
