#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py  Cell power of a layout by unit and by kind
# ----------------------------------------------------------------------
#
# Reads the per-instance power reports that tests/power.tcl writes with
# POWER_INSTANCES=1, once with the workloads' activity ("all") and once
# with every register and input held still while the clock gates keep
# their enables ("clock"), and the layout's netlist for connectivity.
#
# Kinds:
#   clock buffer   buffers and inverters on the clock network, by the
#                  nearest clock gate above them (or the root)
#   clock gate     integrated clock gate cells: RTL wrappers and those
#                  that synthesis inserts for enabled registers
#   flop clock     register power with the data held still (clock pins)
#   flop data      the rest of the registers' power
#   data logic     every other standard cell
#   macro          the SRAMs (Liberty estimate, reported apart)
#
# Units come from the instance's hierarchy; a cell without one (repair
# buffers, clock buffers) takes the unit of the register or gate that it
# drives or feeds. The script fails on a report line it cannot read, on
# an instance that the netlist lacks, and when the kinds do not add up to
# the report's total within 0.1%.

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN"}
CLOCK_PINS = {"CLK"}
SKIP_CELLS = ("DECAP", "FILLER", "TAPCELL")


def fail(message):
    print(f"BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    cells = {}
    pins_of = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins_of[name] = dict(
            (pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    if not cells:
        fail(f"no instance in {path}")
    return cells, pins_of


def read_report(path):
    power = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    started = False
    for line in lines:
        if line.startswith("-----"):
            started = True
            continue
        if not started or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            fail(f"unread line in {path}: {line}")
        try:
            internal, switching, leakage, total = (float(w) for w in words[:4])
        except ValueError:
            fail(f"unread line in {path}: {line}")
        name = words[4].replace("\\", "")
        power[name] = total * 1e3
    if not power:
        fail(f"no instance rows in {path}")
    return power


def unit_of(name):
    """Unit of a hierarchical instance name, or None."""
    if "." not in name:
        return None
    parts = name.split(".")
    top = re.sub(r"\[\d+\]", "", parts[0])
    if top == "g_bank" and len(parts) > 2:
        sub = re.sub(r"\[\d+\]", "", parts[2])
        if sub in ("u_ring", "u_state", "u_timer"):
            return "bank sram ports"
        if sub.startswith("u_") and sub.endswith(("queue", "fifo", "park")):
            return "bank queues"
        if sub.startswith(("g_head", "g_pending", "g_armed")):
            return "bank flags"
        return "bank pipeline"
    names = {
        "g_bank_gate": "gates", "g_pair_gate": "gates",
        "u_xbar": "crossbar", "u_req_intake": "request intake",
        "u_ack_intake": "ack intake", "u_regen": "regenerator",
        "u_hdr_merge": "header merge", "u_cpl_merge": "completion merge",
        "u_sweep": "timer sweep", "u_csr": "configuration", "u_ahb": "configuration",
    }
    if top.startswith("u_gate_"):
        return "gates"
    if top.startswith("u_rst_"):
        return "resets"
    if top == "u_cmd_seen":
        return "configuration"
    return names.get(top, top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--all", required=True, nargs="+", help="WORKLOAD=instances report")
    parser.add_argument("--clock", required=True, nargs="+", help="WORKLOAD=instances report, data still")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, pins_of = read_netlist(args.netlist)

    # Connectivity: driver of each net, loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, pins in pins_of.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_flop(cell):
        return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))

    # Clock network: from every register clock pin upward through buffers,
    # inverters and gates. Each clock cell is tagged with the nearest gate
    # above it, and each gate with its unit.
    clock_cells = set()
    for name, cell in cells.items():
        if is_flop(cell) or cell.startswith("ICG"):
            net = pins_of[name].get("CLK")
            while net in driver:
                up = driver[net]
                if up in clock_cells:
                    break
                upcell = cells[up]
                if upcell.startswith("ICG") or is_flop(upcell):
                    break
                clock_cells.add(up)
                net = pins_of[up].get("A")

    def gate_above(name):
        net = pins_of[name].get("A") if not cells[name].startswith("ICG") else pins_of[name].get("CLK")
        seen = 0
        while net in driver and seen < 500:
            seen += 1
            up = driver[net]
            if cells[up].startswith("ICG"):
                return up
            net = pins_of[up].get("A")
        return None

    def unit_below(name):
        """Unit of the nearest named register, gate or macro that a cell feeds."""
        seen = {name}
        frontier = [name]
        while frontier and len(seen) < 5000:
            following = []
            for cell in frontier:
                for pin, net in pins_of[cell].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load, _ in loads.get(net, []):
                        unit = unit_of(load)
                        if unit and unit != "gates":
                            return unit
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following
        return None

    unit_cache = {}

    def unit(name):
        if name not in unit_cache:
            own = unit_of(name)
            if own is None or own == "gates":
                own = unit_below(name) or ("clock root" if name in clock_cells else "outputs and unplaced")
            unit_cache[name] = own
        return unit_cache[name]

    def kind(name):
        cell = cells[name]
        if cell.startswith("fake"):
            return "macro"
        if cell.startswith("ICG"):
            return "clock gate"
        if name in clock_cells:
            return "clock buffer"
        if is_flop(cell):
            return "flop"
        return "data logic"

    workloads = []
    table = collections.defaultdict(float)
    totals = collections.defaultdict(float)
    buffer_groups = collections.defaultdict(lambda: collections.defaultdict(float))
    buffer_counts = collections.Counter()
    clock_reports = dict(item.split("=", 1) for item in args.clock)
    for item in args.all:
        workload, path = item.split("=", 1)
        if workload not in clock_reports:
            fail(f"no clock-only report for {workload}")
        workloads.append(workload)
        power = read_report(path)
        still = read_report(clock_reports[workload])
        for name, value in power.items():
            if name not in cells:
                fail(f"{name} of {path} is not in {args.netlist}")
            k = kind(name)
            if k == "flop":
                clock_part = still.get(name, 0.0)
                table[(workload, unit(name), "flop clock")] += clock_part
                table[(workload, unit(name), "flop data")] += value - clock_part
            else:
                table[(workload, unit(name), k)] += value
            if k == "clock buffer":
                gate = gate_above(name)
                if gate is None:
                    group = "root"
                elif "." in gate:
                    group = re.sub(r"\.u_icg$", "", gate)
                else:
                    group = f"{gate} ({unit(gate)})"
                buffer_groups[workload][group] += value
                if workload == workloads[0]:
                    buffer_counts[group] += 1
            totals[workload] += value

    kinds = ["clock buffer", "clock gate", "flop clock", "flop data", "data logic", "macro"]
    units = sorted({u for (_, u, _) in table}, key=lambda u: -table[(workloads[0], u, "clock buffer")]
                   - sum(table[(workloads[0], u, k)] for k in kinds if k != "macro"))
    with open(args.out, "w") as out:
        out.write("# Generated by tests/power_breakdown.py from per-instance power reports\n")
        out.write("# of tests/power.tcl (POWER_INSTANCES=1); mW at the typical corner.\n")
        for workload in workloads:
            cell_total = totals[workload] - sum(table[(workload, u, "macro")] for u in units)
            out.write(f"\n## {workload}: cells {cell_total:.3f} mW\n")
            out.write(f"{'unit':24s}" + "".join(f"{k:>14s}" for k in kinds[:-1]) + f"{'cells':>10s}\n")
            column = collections.defaultdict(float)
            for u in units:
                row = [table[(workload, u, k)] for k in kinds[:-1]]
                if sum(row) < 0.0005:
                    continue
                for k, v in zip(kinds, row):
                    column[k] += v
                out.write(f"{u:24s}" + "".join(f"{v:14.3f}" for v in row) + f"{sum(row):10.3f}\n")
            out.write(f"{'all':24s}" + "".join(f"{column[k]:14.3f}" for k in kinds[:-1])
                      + f"{sum(column.values()):10.3f}\n")
            added = sum(table[(workload, u, k)] for u in units for k in kinds)
            if abs(added - totals[workload]) > 1e-3 * max(totals[workload], 1e-9):
                fail(f"{workload}: kinds add up to {added:.3f} of {totals[workload]:.3f} mW")
            out.write(f"\nclock buffers of {workload} by the gate above them (count, mW):\n")
            for group, value in sorted(buffer_groups[workload].items(), key=lambda kv: -kv[1])[:24]:
                out.write(f"  {group:70s} {buffer_counts[group]:6d} {value:8.3f}\n")
    print(open(args.out).read())
    print("BREAKDOWN DONE")


if __name__ == "__main__":
    main()
