#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_share.py  Share of SLVT cells in a netlist
# ----------------------------------------------------------------------
"""Counts a netlist's standard cells by threshold and checks the SLVT share.

Instances of the netlist's own modules are expanded, macros are left out,
and so are fill, decap and tap cells, which carry no logic.
"""

import argparse
import re
import sys

LIMIT_PCT = 25.0

THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*)$")
MACRO = re.compile(r"^fake(ram|regfile)\w*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_modules(paths):
    modules = {}
    current = None
    for path in paths:
        with open(path) as netlist:
            text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("//", 1)[0]
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = re.match(r"module\s+(\\?\S+?)\s*[(;#]", line.strip() + " ").group(1)
                modules[current] = {}
                continue
            if words[0] == "endmodule":
                current = None
                continue
            if current is None or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if match:
                master = match.group(1)
                modules[current][master] = modules[current].get(master, 0) + 1
    return modules


def flatten(modules, top, counts, factor=1, depth=0):
    if depth > 64:
        raise ValueError(f"module nesting too deep at {top}")
    for master, number in modules[top].items():
        if master in modules:
            flatten(modules, master, counts, factor * number, depth + 1)
        else:
            counts[master] = counts.get(master, 0) + factor * number


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", help="top module; default: the one no other module instantiates")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        if not modules:
            raise ValueError("no module in the netlist")
        if args.top:
            top = args.top
            if top not in modules:
                raise ValueError(f"no module {top}")
        else:
            used = {master for cells in modules.values() for master in cells}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise ValueError(f"top module unclear: {', '.join(tops) or 'none'}")
            top = tops[0]
        counts = {}
        flatten(modules, top, counts)
    except (OSError, ValueError, AttributeError) as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1

    by_threshold = {name: 0 for name in THRESHOLDS.values()}
    macros = physical = 0
    unknown = []
    for master, number in counts.items():
        kit = KIT_CELL.match(master)
        if MACRO.match(master):
            macros += number
        elif kit and PHYSICAL.match(kit.group(1)):
            physical += number
        elif kit:
            by_threshold[THRESHOLDS[kit.group(2)]] += number
        else:
            unknown.append(master)

    cells = sum(by_threshold.values())
    print(f"{'threshold':<10} {'cells':>8} {'share':>7}")
    for name, number in by_threshold.items():
        share = 100.0 * number / cells if cells else 0.0
        print(f"{name:<10} {number:>8} {share:>6.1f}%")
    print(f"{'total':<10} {cells:>8}   (top {top}; {macros} macros and {physical} "
          f"fill, decap and tap cells left out)")

    if unknown:
        print(f"SLVT SHARE FAIL: cells of no known kind: {', '.join(sorted(unknown)[:8])}")
        return 1
    if cells == 0:
        print("SLVT SHARE FAIL: no standard cell")
        return 1
    share = 100.0 * by_threshold["SLVT"] / cells
    if share > args.limit:
        print(f"SLVT SHARE FAIL: {share:.1f}% against {args.limit:.0f}%")
        return 1
    print(f"SLVT SHARE PASS: {share:.1f}% against {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
