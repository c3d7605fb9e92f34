#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sram_enables.py  SRAM enable cycles of the power workloads
# ----------------------------------------------------------------------
"""Counts the clock cycles in which each SRAM macro's enables are asserted.

An enable counts in a cycle when it is high just before a rising edge of
the engine clock, whether or not the macro's own gated clock runs.
"""

import argparse
import sys

ENABLES = {
    "fakeram7_256x256": ["ce_in"],
    "fakeregfile_128x64": ["ren_in", "wen_in"],
    "fakeregfile_64x64": ["ren_in", "wen_in"],
}

IDLE_LIMIT = 0
QUARTER_SHARE = 0.30


class CheckError(Exception):
    pass


def macro_kind(names, widths):
    # Macros are told apart by their pins, since a dump has no module names.
    if {"ce_in", "we_in", "addr_in", "wd_in", "rd_out"} <= names:
        return "fakeram7_256x256"
    if {"ren_in", "wen_in", "raddr_in", "waddr_in", "wmask_in"} <= names:
        depth = 1 << widths["raddr_in"]
        return {128: "fakeregfile_128x64", 64: "fakeregfile_64x64"}.get(depth)
    return None


def read_header(stream, scope_name, clock_name):
    scopes = []
    found = {}
    clock_id = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append({"path": (scopes[-1]["path"] + "." if scopes else "") + words[2],
                           "vars": {}, "widths": {}})
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            scopes[-1]["vars"][name] = code
            scopes[-1]["widths"][name] = width
        elif words[0] == "$upscope":
            scope = scopes.pop()
            leaf = scope["path"].rsplit(".", 1)[-1]
            if leaf == scope_name and clock_name in scope["vars"]:
                clock_id = scope["vars"][clock_name]
            kind = macro_kind(set(scope["vars"]), scope["widths"])
            if kind:
                found[scope["path"]] = (kind, {pin: scope["vars"][pin] for pin in ENABLES[kind]})
        elif words[0] == "$enddefinitions":
            break
    if clock_id is None:
        raise CheckError(f"no clock {scope_name}.{clock_name} in the dump")
    return clock_id, found


def count_enables(path, scope_name, clock_name):
    with open(path) as stream:
        clock_id, macros = read_header(stream, scope_name, clock_name)

        # Each dump code may stand for several pins that carry one net.
        watched = {clock_id}
        for kind, pins in macros.values():
            watched.update(pins.values())
        value = {code: None for code in watched}
        pending = {}
        active = {code: 0 for code in watched}
        unknown = {code: 0 for code in watched}
        edges = 0
        start = end = None

        def settle():
            nonlocal edges
            if pending.get(clock_id) == "1" and value[clock_id] == "0":
                edges += 1
                for code in watched:
                    if value[code] == "1":
                        active[code] += 1
                    elif value[code] not in ("0",):
                        unknown[code] += 1
            value.update(pending)
            pending.clear()

        for line in stream:
            head = line[:1]
            if head == "#":
                settle()
                time = int(line[1:])
                start = time if start is None else start
                end = time
            elif head in "01xzXZ" and head:
                code = line[1:].strip()
                if code in watched:
                    pending[code] = head.lower()
            elif head == "b":
                bits, code = line[1:].split()
                if code in watched:
                    pending[code] = bits[-1].lower()
        settle()

    rows = []
    for instance, (kind, pins) in sorted(macros.items()):
        for pin, code in pins.items():
            if unknown[code]:
                raise CheckError(f"{path}: {instance}.{pin} unknown at {unknown[code]} edges")
            rows.append((instance, kind, pin, active[code]))
    return {"rows": rows, "edges": edges, "macros": len(macros),
            "span_ps": (end or 0) - (start or 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--full", required=True, help="dump of the full-load window")
    parser.add_argument("--quarter", required=True, help="dump of the quarter-load window")
    parser.add_argument("--idle", required=True, help="dump of the idle window")
    parser.add_argument("--scope", default="dut", help="instance of the engine in the dump")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--macros", type=int, default=24, help="macro instances expected")
    parser.add_argument("--table", help="file for the count of every instance and pin")
    args = parser.parse_args()

    counts = {}
    failures = []
    try:
        for workload in ("full", "quarter", "idle"):
            counts[workload] = count_enables(getattr(args, workload), args.scope, args.clock)
    except (OSError, ValueError, CheckError) as error:
        print(f"SRAM ENABLES FAIL: {error}")
        return 1

    # Per workload
    print(f"{'workload':<10} {'cycles':>8} {'macros':>7} {'ce':>8} {'ren':>8} {'wen':>8} "
          f"{'total':>8} {'per cycle':>10}")
    rate = {}
    for workload, result in counts.items():
        by_pin = {"ce_in": 0, "ren_in": 0, "wen_in": 0}
        for _, _, pin, active in result["rows"]:
            by_pin[pin] += active
        total = sum(by_pin.values())
        rate[workload] = total / result["edges"] if result["edges"] else 0.0
        result["total"] = total
        print(f"{workload:<10} {result['edges']:>8} {result['macros']:>7} {by_pin['ce_in']:>8} "
              f"{by_pin['ren_in']:>8} {by_pin['wen_in']:>8} {total:>8} {rate[workload]:>10.3f}")
        if result["macros"] != args.macros:
            failures.append(f"{workload}: {result['macros']} macros found, {args.macros} expected")
        if result["edges"] == 0:
            failures.append(f"{workload}: no clock edge in the window")

    # Limits
    idle_active = [f"{instance}.{pin} {active}" for instance, _, pin, active
                   in counts["idle"]["rows"] if active > IDLE_LIMIT]
    if idle_active:
        failures.append("idle: enabled " + ", ".join(idle_active[:8])
                        + (" .." if len(idle_active) > 8 else ""))
    if counts["full"]["total"] == 0:
        failures.append("full: no enable at all")
    else:
        share = rate["quarter"] / rate["full"]
        print(f"quarter/full {100 * share:.1f}% (limit {100 * QUARTER_SHARE:.0f}%), "
              f"idle {counts['idle']['total']} (limit {IDLE_LIMIT})")
        if share > QUARTER_SHARE:
            failures.append(f"quarter: {100 * share:.1f}% of full load")

    if args.table:
        with open(args.table, "w") as table:
            table.write("workload\tinstance\tmacro\tpin\tcycles\n")
            for workload, result in counts.items():
                for instance, kind, pin, active in result["rows"]:
                    table.write(f"{workload}\t{instance}\t{kind}\t{pin}\t{active}\n")

    for failure in failures:
        print(f"SRAM ENABLES FAIL: {failure}")
    if failures:
        return 1
    print("SRAM ENABLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
