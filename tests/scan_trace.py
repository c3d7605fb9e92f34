#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_trace.py  Scan chains traced from a layout's netlist
# ----------------------------------------------------------------------
"""Trace every scan chain of a layout's netlist from scan_in to scan_out."""

import argparse
import re
import sys
from pathlib import Path

TOP = "courser_rtx"
SPARE = re.compile(r"^(spare_\d+)_")

# Cells that carry the scan data on between flops, and the clock gates
# that the clock is traced through. A lockup latch passes D to Q.
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


# ======================================================================
# Cell pins from the LEF files
# ======================================================================

def read_lef(paths):
    """Return {master: {pin: (direction, use)}} with bus indices dropped."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {}
            elif macro and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                masters[macro][pin] = ["INPUT", "SIGNAL"]
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro][pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                masters[macro][pin][1] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return masters


# ======================================================================
# Netlist
# ======================================================================

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s+|[^()\\])*)\)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)


def net_name(text):
    """Net of one connection, or None for an open pin or a constant."""
    text = text.strip()
    if not text or re.fullmatch(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+|\d+", text):
        return None
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, text, lef):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        self.lef = lef
        top = re.search(rf"\bmodule\s+{TOP}\b.*?;(.*?)\bendmodule", text, re.S)
        if not top:
            raise TraceError(f"no module {TOP} in the netlist")
        aliases = []
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", top.group(1), flags=re.S)
        for statement in body.split(";"):
            if not statement.strip():
                continue
            declared = DECLARATION.match(statement)
            if declared:
                self.declare(*declared.groups())
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                aliases.append((net_name(assigned.group(1)), net_name(assigned.group(2))))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise TraceError(f"netlist statement not understood: {statement.strip()[:80]}")
            self.add_instance(*instance.groups())
        self.join(aliases)

    def declare(self, kind, msb, lsb, names):
        if kind == "wire":
            return
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            bits = [name] if msb is None else [
                f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def add_instance(self, master, name, connections):
        name = name.lstrip("\\").strip()
        if master not in self.lef:
            raise TraceError(f"no LEF for {master} ({name})")
        self.masters[name] = master
        pins = {}
        for pin, value in CONNECTION.findall(connections):
            if pin not in self.lef[master]:
                raise TraceError(f"{name}: {master} has no pin {pin}")
            value = value.strip()
            if value.startswith("{"):
                parts = [net_name(part) for part in value.strip("{}").split(",")]
                bits = {f"{pin}[{len(parts) - 1 - index}]": net for index, net in enumerate(parts)}
            else:
                bits = {pin: net_name(value)}
            direction = self.lef[master][pin][0]
            for bit, net in bits.items():
                pins[bit] = net
                if net is None:
                    continue
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, bit))
                else:
                    self.loads.setdefault(net, []).append((name, bit))
        self.pins[name] = pins

    def join(self, aliases):
        """Fold each assign into one net, named by its left side."""
        for left, right in aliases:
            if left is None or right is None:
                raise TraceError(f"assign of a constant or an open net: {left} = {right}")
            for table in (self.loads, self.drivers):
                table.setdefault(left, []).extend(table.pop(right, []))
            for pins in self.pins.values():
                for pin, net in pins.items():
                    if net == right:
                        pins[pin] = left
            if right in self.inputs:
                self.inputs.add(left)

    def pin_of(self, name, use):
        """The one pin of an instance with this direction and use."""
        master = self.masters[name]
        found = [pin for pin, (direction, kind) in self.lef[master].items() if (direction, kind) == use]
        if len(found) != 1:
            raise TraceError(f"{name}: {master} has {len(found)} pins of {use[0].lower()} {use[1].lower()}")
        return found[0]

    def is_scan_flop(self, name):
        pins = self.lef[self.masters[name]]
        return "SI" in pins and "SE" in pins

    def passes(self, name):
        """Input and output pins of a buffer, inverter or lockup latch."""
        master = self.masters[name]
        if not (BUFFER.match(master) or LATCH.match(master)):
            return None
        return self.pin_of(name, ("INPUT", "SIGNAL")), self.pin_of(name, ("OUTPUT", "SIGNAL"))


# ======================================================================
# Chains
# ======================================================================

def scan_loads(netlist, start):
    """Scan inputs and scan_out ports that a net reaches through buffers,
    inverters and lockup latches, each with the cells passed and the
    inversions on the way."""
    found = {}
    seen = {start}
    pending = [(start, 0, 0)]
    while pending:
        net, passed, inverted = pending.pop()
        if net in netlist.outputs and net.startswith("scan_out["):
            found[net] = ("port", passed, inverted)
        for name, pin in netlist.loads.get(net, []):
            if pin == "SI" and netlist.is_scan_flop(name):
                found[name] = ("flop", passed, inverted)
                continue
            passing = netlist.passes(name)
            if passing and pin == passing[0]:
                onward = netlist.pins[name].get(passing[1])
                if onward is not None and onward not in seen:
                    seen.add(onward)
                    pending.append((onward, passed + 1, inverted + bool(INVERTER.match(netlist.masters[name]))))
    return list(found.items())


def trace_chain(netlist, index, ends):
    """The flops of one chain in order, the cells between them and the
    inversions from scan_in to scan_out."""
    port = f"scan_in[{index}]"
    if port not in netlist.inputs:
        raise TraceError(f"no port {port}")
    order = []
    on_chain = set()
    net = port
    cells = inversions = 0
    while True:
        found = scan_loads(netlist, net)
        after = f"after {order[-1]} (position {len(order) - 1})" if order else f"from {port}"
        if not found:
            raise TraceError(f"chain {index} does not reach scan_out[{index}]: nothing is fed {after}")
        if len(found) > 1:
            names = ", ".join(name for name, _ in found[:4])
            raise TraceError(f"chain {index}: the net {after} has {len(found)} scan loads ({names})")
        name, (kind, passed, inverted) = found[0]
        cells += passed
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise TraceError(f"chain {index} ends at {name}")
            if name in ends:
                raise TraceError(f"chains {ends[name]} and {index} both end at {name}")
            ends[name] = index
            return order, cells, inversions
        if name in on_chain:
            raise TraceError(f"chain {index} meets {name} twice, at positions {order.index(name)} and {len(order)}")
        order.append(name)
        on_chain.add(name)
        output = netlist.pin_of(name, ("OUTPUT", "SIGNAL"))
        inversions += output == "QN"
        net = netlist.pins[name].get(output)
        if net is None:
            raise TraceError(f"chain {index}: {name} has its {output} open")


def clock_port(netlist, flop, cache):
    """The input port that a flop's clock comes from, through buffers,
    inverters and clock gates."""
    clock_pin = netlist.pin_of(flop, ("INPUT", "CLOCK"))
    net = netlist.pins[flop].get(clock_pin)
    path = []
    while net not in cache:
        if net is None:
            raise TraceError(f"{flop} has its clock open")
        if net in netlist.inputs:
            cache[net] = net
            break
        path.append(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"clock of {flop}: net {net} has {len(drivers)} drivers")
        name = drivers[0][0]
        master = netlist.masters[name]
        if CLOCK_GATE.match(master):
            net = netlist.pins[name].get(netlist.pin_of(name, ("INPUT", "CLOCK")))
        elif BUFFER.match(master):
            net = netlist.pins[name].get(netlist.pin_of(name, ("INPUT", "SIGNAL")))
        else:
            raise TraceError(f"clock of {flop} stops at {name} ({master})")
    for passed in path:
        cache[passed] = cache[net]
    return cache[net]


def unused_spare(netlist, name):
    """A spare flop with clock, scan enable and scan input on its island's tie."""
    island = SPARE.match(name)
    if not island:
        return False
    tie = island.group(1) + "_low"
    return all(netlist.pins[name].get(pin) == tie for pin in ("CLK", "SE", "SI"))


def trace(netlist):
    """Each chain's flops with their clocks, and the cells between flops
    and the inversions of each chain."""
    chains = []
    paths = []
    ends = {}
    inputs = [port for port in netlist.inputs if port.startswith("scan_in[")]
    if not inputs:
        raise TraceError("no scan_in port")
    for index in range(len(inputs)):
        order, cells, inversions = trace_chain(netlist, index, ends)
        chains.append(order)
        paths.append((cells, inversions))

    placed = {}
    for index, order in enumerate(chains):
        for flop in order:
            if flop in placed:
                raise TraceError(f"{flop} is in chain {placed[flop]} and in chain {index}")
            placed[flop] = index
    missing = [name for name in netlist.masters if netlist.is_scan_flop(name)
               and name not in placed and not unused_spare(netlist, name)]
    if missing:
        raise TraceError(f"{len(missing)} scan flops are on no chain, such as {', '.join(sorted(missing)[:3])}")

    cache = {}
    return [[(clock_port(netlist, flop, cache), flop) for flop in order] for order in chains], paths


def chain_lines(chains):
    lines = ["chain\tclock\tposition\tflop"]
    for index, order in enumerate(chains):
        lines += [f"{index}\t{clock}\t{position}\t{flop}" for position, (clock, flop) in enumerate(order)]
    return lines


# ======================================================================
# Bad inputs
# ======================================================================

def cut_scan_input(text, flop):
    """Tie one flop's scan input to a constant."""
    name = flop if re.fullmatch(r"[A-Za-z_][\w$]*", flop) else "\\" + flop + " "
    found = re.search(rf"^\s*\S+\s+{re.escape(name)}\s*\(", text, re.M)
    if not found:
        raise TraceError(f"{flop} is not in the netlist")
    end = text.index(";", found.start())
    block, count = re.subn(r"\.SI\((?:\\\S+\s+|[^()\\])*\)", ".SI(1'b0)", text[found.start():end])
    if count != 1:
        raise TraceError(f"{flop} has no SI pin")
    return text[:found.start()] + block + text[end:]


def swap_flops(lines, chain):
    """Swap the middle flop of a chain with the next one in a chain list."""
    rows = [index for index, line in enumerate(lines) if line.split("\t")[0] == str(chain)]
    if len(rows) < 2:
        raise TraceError(f"chain {chain} has fewer than two flops in the list")
    first, second = rows[len(rows) // 2], rows[len(rows) // 2 + 1]
    one, two = lines[first].split("\t"), lines[second].split("\t")
    one[3], two[3] = two[3], one[3]
    lines[first], lines[second] = "\t".join(one), "\t".join(two)
    return lines


# ======================================================================
# Main
# ======================================================================

def compare(lines, expected, source):
    differ = [number for number in range(max(len(lines), len(expected)))
              if lines[number:number + 1] != expected[number:number + 1]]
    for number in differ[:4]:
        traced = lines[number] if number < len(lines) else "nothing"
        listed = expected[number] if number < len(expected) else "nothing"
        print(f"line {number + 1}: traced {traced!r}, listed {listed!r}")
    if differ:
        raise TraceError(f"{len(differ)} lines differ from {source}")
    print(f"scan_trace: PASS, equal to {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="chain list to write")
    parser.add_argument("--expect", help="chain list that the traced one must equal")
    parser.add_argument("--cut", type=int, help="tie the scan input of this chain's middle flop to 0")
    parser.add_argument("--swap", type=int, help="swap the middle two flops of this chain in the expected list")
    args = parser.parse_args()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)

    try:
        lef = read_lef(args.lef)
        text = Path(args.netlist).read_text()
        netlist = Netlist(text, lef)
        chains, paths = trace(netlist)

        if args.cut is not None:
            if not 0 <= args.cut < len(chains):
                raise TraceError(f"no chain {args.cut} to cut")
            flop = chains[args.cut][len(chains[args.cut]) // 2][1]
            print(f"scan_trace: chain {args.cut} cut at the SI of {flop}, which is tied to 0")
            cut = out.parent / "netlist_cut.v"
            cut.write_text(cut_scan_input(text, flop))
            netlist = Netlist(cut.read_text(), lef)
            chains, paths = trace(netlist)

        lines = chain_lines(chains)
        out.write_text("\n".join(lines) + "\n")
        spares = sum(1 for name in netlist.masters if netlist.is_scan_flop(name) and unused_spare(netlist, name))
        for index, order in enumerate(chains):
            clocks = "/".join(sorted({clock for clock, _ in order}))
            cells, inversions = paths[index]
            polarity = "complement" if inversions % 2 else "true value"
            print(f"chain {index:2d}  {clocks:<5s} {len(order):5d} flops  {cells:4d} cells passed  {polarity}")
        print(f"scan_trace: {len(chains)} chains, {len(lines) - 1} flops, {spares} unused spare flops,"
              f" written to {out}")

        if args.expect:
            expected = Path(args.expect).read_text().splitlines()
            if args.swap is not None:
                expected = swap_flops(expected, args.swap)
                print(f"scan_trace: chain {args.swap} swapped at its middle in the expected list")
            compare(lines, expected, args.expect)
    except (TraceError, OSError) as error:
        print(f"scan_trace: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
