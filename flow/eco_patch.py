#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py  Functional patch from two synthesized netlists
# ----------------------------------------------------------------------
"""Find the logic that a functional change altered and write it as a patch.

The old and new netlists come from the same synthesis script on the old and
new RTL, and the layout netlist was built from the old one. Registers,
macros and ports keep their names, gates and nets do not. An endpoint (a
register, clock gate or macro input, or an output port) is changed where the
register-paired equivalence check of the new netlist against the layout
netlist lists it. For each changed endpoint a point of change is sought: a
net of the layout that, given the function of a new net, makes the
endpoints behind it equal to the new netlist on every simulated pattern.
Its loads then move to a copy of the new net's cone, down to layout nets
of the same function. Endpoints left over take a copy of their own cone.
The patched netlist goes back to the check, and each difference that it
finds comes back as patterns, until the check finds none.
"""

import argparse
import gzip
import random
import re
import shutil
import subprocess
import sys
import zlib
from collections import defaultdict


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# ======================================================================
# Liberty
# ======================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}         # output pin -> function text or None
        self.clocks = set()
        self.kind = "logic"       # logic, register, gate, macro, tie, physical


def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in cell_start.finditer(text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end())
            cell = Cell(name)
            if re.search(r"\b(ff|ff_bank)\s*\(", body):
                cell.kind = "register"
            if re.search(r"\blatch\s*\(|\bstatetable\s*\(|clock_gating_integrated_cell", body):
                cell.kind = "gate" if "clock_gating_integrated_cell" in body else "register"
            if re.search(r"\bmemory\s*\(", body) or "fake" in name:
                cell.kind = "macro"
            for pin in pin_start.finditer(body):
                pin_body = group_body(body, pin.end())
                pin_name = pin.group(2)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if pin.group(1) == "bus":
                    width = bus_width(text, pin_body)
                    names = [f"{pin_name}[{bit}]" for bit in range(width)]
                else:
                    names = [pin_name]
                for bit_name in names:
                    if direction.group(1) == "input":
                        cell.inputs.append(bit_name)
                        if re.search(r"\bclock\s*:\s*true", pin_body):
                            cell.clocks.add(bit_name)
                    elif direction.group(1) == "output":
                        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                        cell.outputs[bit_name] = function.group(1) if function else None
            if not cell.inputs and not cell.outputs:
                cell.kind = "physical"
            elif not cell.inputs and cell.kind == "logic":
                cell.kind = "tie"
            cells[name] = cell
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            fail("unbalanced Liberty group")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def bus_width(text, pin_body):
    bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", pin_body)
    if not bus_type:
        fail("bus without a bus_type")
    definition = re.search(r"\btype\s*\(\s*\"?" + bus_type.group(1) + r"\"?\s*\)\s*\{([^}]*)\}", text)
    if not definition:
        fail(f"bus type {bus_type.group(1)} is not defined")
    width = re.search(r"\bbit_width\s*:\s*(\d+)", definition.group(1))
    return int(width.group(1))


# Cell function class: the master without drive strength and threshold
MASTER = re.compile(r"^([A-Z0-9]+?[A-Z0-9]*?)(x\d+(p\d+)?f?|xp\d+)(DC)?_ASAP7_75t_(L|R|SL)$")


def function_class(master):
    match = MASTER.match(master)
    return match.group(1) + (match.group(4) or "") if match else master


# ======================================================================
# Netlists
# ======================================================================

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports_in = []
        self.ports_out = []
        self.instances = {}       # name -> (master, {pin: net})
        self.driver = {}          # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.header = text[text.index("module"):text.index(");", text.index("module")) + 2]
        self.port_decls = []
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self.read_port(head, statement)
            elif head in ("wire", "inout"):
                continue
            elif head == "assign":
                fail(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self.read_instance(statement, cells)

    def read_port(self, head, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        self.port_decls.append(" ".join(statement.split()))
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            for bit in bits:
                if head == "input":
                    self.ports_in.append(bit)
                    self.driver[bit] = ("", bit)
                else:
                    self.ports_out.append(bit)
                    self.loads[bit].append(("", bit))

    def read_instance(self, statement, cells):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{self.path}: cannot read {statement[:80]}")
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in cells:
            # Fill, decap and tap cells have no signal pins and no timing view.
            if connections.strip():
                fail(f"{self.path}: no Liberty cell {master}")
            return
        cell = cells[master]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = self.expression_nets(expression)
            if len(nets) == 1 and pin in cell.inputs + list(cell.outputs):
                pins[pin] = nets[0]
            elif len(nets) == 1 and f"{pin}[0]" in cell.inputs + list(cell.outputs):
                pins[f"{pin}[0]"] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in cell.outputs:
                if net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            elif pin in cell.inputs:
                self.loads[net].append((name, pin))
            else:
                fail(f"{self.path}: {master} has no pin {pin}")
        self.instances[name] = (master, pins)

    def drop_unused_spares(self, cells):
        """Spare cells that drive no net, and the ties that serve only them,
        take no part in the function, so they are left out."""
        spare = re.compile(re.escape(SPARE_PREFIX) + r"\d+_")
        dropped = set()
        for name, (master, pins) in self.instances.items():
            if spare.match(name) and not master.startswith("TIE") and \
                    not any(net for pin, net in pins.items() if pin in cells[master].outputs):
                dropped.add(name)
        for name, (master, pins) in self.instances.items():
            if spare.match(name) and master.startswith("TIE"):
                nets = [net for pin, net in pins.items() if pin in cells[master].outputs and net]
                if all(load[0] in dropped for net in nets for load in self.loads[net]):
                    dropped.add(name)
        for name in sorted(dropped):
            master, pins = self.instances.pop(name)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in cells[master].outputs:
                    self.driver.pop(net, None)
                else:
                    self.loads[net] = [load for load in self.loads[net] if load[0] != name]
        return len(dropped)

    @staticmethod
    def expression_nets(expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            parts = [part.strip() for part in expression.strip("{} \n").split(",")]
        else:
            parts = [expression]
        nets = []
        for part in parts:
            if re.fullmatch(r"1'b[01]", part):
                nets.append("1'b" + part[-1])
            else:
                nets.append(part.lstrip("\\").strip())
        return nets


# ======================================================================
# Endpoints and sources
# ======================================================================

def register_name(instance):
    """A register's name without the suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def source_key(netlist, cells, net):
    """Name of a net that starts a cone, or None for a logic output."""
    if net in ("1'b0", "1'b1"):
        return ("const", net[-1])
    if net not in netlist.driver:
        return ("undriven", net)
    instance, pin = netlist.driver[net]
    if instance == "":
        return ("port", pin)
    master, _ = netlist.instances[instance]
    cell = cells[master]
    if cell.kind == "register":
        return ("register", register_name(instance), pin)
    if cell.kind in ("gate", "macro"):
        return (cell.kind, instance, pin)
    if cell.kind == "tie":
        return ("const", "1" if "HI" in master else "0")
    return None


IGNORED = []


def endpoints(netlist, cells):
    """Every input that ends a cone: {key: (instance, pin, net)}."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell.kind not in ("register", "gate", "macro"):
            continue
        for pin in cell.inputs:
            if pin in cell.clocks or pin in ("SI", "SE"):
                continue
            owner = register_name(name) if cell.kind == "register" else name
            found[(cell.kind, owner, pin)] = (name, pin, pins.get(pin))
    for port in netlist.ports_out:
        if not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in IGNORED):
            found[("port", port)] = ("", port, port)
    return found


# ======================================================================
# Structural match
# ======================================================================

class Structure:
    """Hash-consed cone keys: equal keys mean equal cones."""

    def __init__(self, cells):
        self.cells = cells
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def keys(self, netlist):
        result = {}
        for net in list(netlist.driver) + ["1'b0", "1'b1"]:
            if net in result:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                source = source_key(netlist, self.cells, current)
                if source is not None:
                    result[current] = self.intern(source)
                    stack.pop()
                    continue
                instance, pin = netlist.driver[current]
                master, pins = netlist.instances[instance]
                cell = self.cells[master]
                inputs = [pins.get(name) for name in cell.inputs]
                missing = [item for item in inputs if item is not None and item not in result]
                if missing:
                    if len(stack) > 200000:
                        fail(f"{netlist.path}: combinational loop near {current}")
                    stack.extend(missing)
                    continue
                stack.pop()
                values = tuple(result.get(item, -1) for item in inputs)
                kind = function_class(master)
                if kind.startswith(("BUF", "HB")) and len(values) == 1:
                    result[current] = values[0]
                else:
                    result[current] = self.intern((kind, pin, values))
        return result


# ======================================================================
# Simulation
# ======================================================================

def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
    return compile(expression.strip(), text, "eval")


BLOCK = 1024


def biased(generator, bits):
    words = [generator.getrandbits(bits) for _ in range(4)]
    bias = generator.randrange(5)
    if bias == 0:
        return words[0]
    if bias == 1:
        return words[0] & words[1]
    if bias == 2:
        return words[0] | words[1]
    if bias == 3:
        return words[0] & words[1] & words[2] & words[3]
    return words[0] | words[1] | words[2] | words[3]


def pattern(width, source):
    """Random bits in blocks of a random bias each, so that wide
    conjunctions and their complements also come true. The upper half is
    drawn alike for the same register in every bank, so that an event
    that one bank's values make happen happens in all four."""
    value = 0
    half = width // 2
    for start in range(0, half, BLOCK):
        value |= biased(GENERATOR, BLOCK) << start
    name = re.sub(r"g_bank\[\d+\]", "g_bank", " ".join(str(part) for part in source))
    alike = random.Random(zlib.crc32(name.encode()) + SEED[0])
    for start in range(half, width, BLOCK):
        value |= biased(alike, BLOCK) << start
    return value & ((1 << width) - 1)


# The one shared generator, seeded in main. The upper half of each
# pattern seeds a generator of its own from its source's name.
GENERATOR = random.Random(1)
SEED = [1]
SPARE_PREFIX = "spare_"


def simulate(netlist, cells, sources, width, functions):
    """Values of every net, given the values of the sources by key."""
    mask = (1 << width) - 1
    value = {}
    for net in list(netlist.driver) + ["1'b0", "1'b1"]:
        if net in value:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            source = source_key(netlist, cells, current)
            if source is not None:
                if source[0] == "const":
                    value[current] = mask if source[1] == "1" else 0
                else:
                    if source not in sources:
                        sources[source] = pattern(width, source)
                    value[current] = sources[source]
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            cell = cells[master]
            missing = [pins[name] for name in cell.inputs if name in pins and pins[name] not in value]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            function = cell.outputs[pin]
            if function is None:
                fail(f"{master}/{pin} has no function")
            if function not in functions:
                functions[function] = compile_function(function)
            names = {name: value[pins[name]] if name in pins else 0 for name in cell.inputs}
            value[current] = eval(functions[function], {}, names) & mask
    return value


# ======================================================================
# Patch
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the old RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="layout netlist built from --old")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--weak", type=int, default=64,
                        help="fewest ones or zeros of a value that simulation may match")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that are not compared")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--trials", type=int, default=200, help="pairs tried for each point of change")
    parser.add_argument("--max-points", type=int, default=64)
    parser.add_argument("--depth", type=int, default=16, help="gates from an endpoint to its point of change")
    parser.add_argument("--resubstitute", type=int, default=0,
                        help="most literals of a point's gate on its old net; 0 copies every new cone")
    parser.add_argument("--netlist", required=True, help="patched layout netlist")
    parser.add_argument("--check", default="", help="equivalence command: {golden} {candidate} {run}; "
                        "exit 0 equal, 1 a difference in {run}/difference.vcd")
    parser.add_argument("--check-dir", default="")
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--variants", type=int, default=255, help="patterns near each difference")
    parser.add_argument("--preload", type=int, default=0, help="rounds of differences kept in --check-dir")
    parser.add_argument("--out", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    GENERATOR.seed(args.seed)
    SEED[0] = args.seed

    IGNORED.extend(args.ignore)
    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    layout = Netlist(args.layout, cells)
    report = [f"unused spare cells left out of the layout netlist: {layout.drop_unused_spares(cells)}"]

    # Registers, macros and ports must be the same three times.
    old_ends, new_ends, layout_ends = (endpoints(item, cells) for item in (old, new, layout))
    for name, ends in (("new", new_ends), ("layout", layout_ends)):
        extra = set(ends) - set(old_ends)
        lost = set(old_ends) - set(ends)
        if extra or lost:
            sample = sorted(map(str, sorted(extra)[:3] + sorted(lost)[:3]))
            fail(f"endpoints of the {name} netlist differ from the old one "
                 f"({len(extra)} added, {len(lost)} lost): {sample}")

    # Layout repairs may move an inversion across a net (an odd chain of
    # inverters on both sides of it), so a net of the old netlist stands
    # for its layout namesake only where the two simulate alike.
    width = args.patterns
    sources = {("port", port): 0 for port in args.hold}
    functions = {}
    old_values = simulate(old, cells, sources, width, functions)
    new_values = simulate(new, cells, sources, width, functions)
    layout_values = simulate(layout, cells, sources, width, functions)

    structure = Structure(cells)
    old_keys = structure.keys(old)
    new_keys = structure.keys(new)
    first_report = list(report)
    forced = defaultdict(int)
    known = set()
    handled = set()
    kept = []
    banned = set()
    resubstitute = [args.resubstitute]
    resubstitute_failures = [0]
    resub_armed = [False]
    unchecked = False

    def add_round(points_path, difference_path, round_number):
        nonlocal width
        for key in read_points(points_path, new, cells):
            known.add(key)
            if key in handled:
                forced[key] += 1
        difference = read_difference(difference_path, layout, cells)
        extra_sources, count = rotated_patterns(difference, args.hold, args.variants)
        for key in list(sources):
            value = extra_sources.get(key)
            if value is None:
                value = 0 if key in extra_sources or key[0] == "port" and key[1] in args.hold else GENERATOR.getrandbits(count)
                extra_sources[key] = value
            sources[key] |= value << width
        for values, netlist in ((old_values, old), (new_values, new), (layout_values, layout)):
            added = simulate(netlist, cells, dict(extra_sources), count, functions)
            for net, value in added.items():
                values[net] = values.get(net, 0) | (value << width)
        width += count
        print(f"round {round_number}: {count} patterns added from the difference at "
              f"{difference['point']}", flush=True)

    for number in range(args.preload):
        add_round(f"{args.check_dir}/points_{number}.txt", f"{args.check_dir}/difference_{number}.vcd", number)

    # The layout netlist itself is checked first, for the full list of
    # endpoints that the change reaches.
    if args.check and not args.preload:
        status = subprocess.run(args.check.format(golden=args.new, candidate=args.layout,
                                                  run=args.check_dir), shell=True).returncode
        if status == 0:
            fail("the layout netlist already equals the new one: there is nothing to patch")
        if status != 1:
            fail(f"the equivalence check of the layout netlist gave no answer (exit {status})")
        shutil.copy(f"{args.check_dir}/points.txt", f"{args.check_dir}/points_0.txt")
        shutil.copy(f"{args.check_dir}/difference.vcd", f"{args.check_dir}/difference_0.vcd")
        add_round(f"{args.check_dir}/points.txt", f"{args.check_dir}/difference.vcd", 0)

    # Rounds: each difference that the equivalence check finds comes back
    # as patterns, in the bank where it was found and turned to the others.
    for round_number in range(1, args.rounds + 1):
        report = list(first_report)
        by_key = defaultdict(list)
        moved = 0
        for net, key in old_keys.items():
            if net in layout_values:
                if old_values[net] == layout_values[net]:
                    by_key[key].append(net)
                else:
                    moved += 1
        report.append(f"old nets whose layout namesake differs: {moved}")

        # A net of the layout also stands for a new net that simulates alike,
        # unless the value is nearly constant over the patterns, where random
        # values tell little.
        def weak(value):
            ones = bin(value).count("1")
            return ones < args.weak or ones > width - args.weak

        by_value = {}
        for net, value in layout_values.items():
            if not weak(value) and net not in ("1'b0", "1'b1"):
                by_value.setdefault(value, net)

        def match(net, exact=False):
            candidates = by_key.get(new_keys.get(net), [])
            if candidates:
                return candidates[0]
            if exact:
                return None
            value = new_values.get(net)
            return None if value is None or weak(value) else by_value.get(value)

        # Changed endpoints: the new driver differs in simulation.
        changed = []
        for key, (instance, pin, net) in sorted(new_ends.items(), key=lambda item: str(item[0])):
            layout_net = layout_ends[key][2]
            if net is None and layout_net is None:
                continue
            if net is None or layout_net is None:
                fail(f"endpoint {key} is connected in one netlist only")
            if new_values[net] != layout_values[layout_net] or key in known:
                changed.append(key)
        report.append(f"endpoints {len(new_ends)}, changed in {width} random patterns: {len(changed)}")
        listing = ["changed endpoint " + " ".join(key[1:]) for key in changed]

        # ------------------------------------------------------------------
        # Points of change
        # ------------------------------------------------------------------
        # Most changed endpoints only read a net whose function changed a few
        # gates upstream. Such a net of the layout (X) takes the function of a
        # new net (Y) when X's loads move to a copy of Y's cone, and every
        # endpoint behind X then matches without a copy of its own. A pair is
        # tried where X and Y agree on every pattern in which no changed
        # endpoint differs, and kept where it mends endpoints and breaks none.
        order = evaluation_order(layout, cells)
        position = {net: index for index, net in enumerate(order)}
        current = dict(layout_values)
        end_nets = defaultdict(list)
        for key in new_ends:
            if layout_ends[key][2] is not None:
                end_nets[layout_ends[key][2]].append(key)

        def fanout(net, limit):
            found = set()
            queue = [net]
            while queue:
                item = queue.pop()
                for instance, _ in layout.loads.get(item, []):
                    if instance == "":
                        continue
                    master, pins = layout.instances[instance]
                    if cells[master].kind != "logic":
                        continue
                    for output in cells[master].outputs:
                        target = pins.get(output)
                        if target is not None and target not in found:
                            found.add(target)
                            queue.append(target)
                            if len(found) > limit:
                                return None
            return sorted(found, key=lambda item: position.get(item, 0))

        def trial(x_net, value, cone):
            trial_values = {x_net: value}

            def read(net):
                return trial_values[net] if net in trial_values else current[net]

            # The loads of a net that is already a point of change read
            # its copy, so the net keeps the value that its point gave it.
            # A point that takes a gate on its old net passes the old
            # net's new value through that gate.
            points = {item[0] for item in substitutions}
            for net in cone:
                if net in points and net not in resub_forms:
                    continue
                instance, pin = layout.driver[net]
                master, pins = layout.instances[instance]
                cell = cells[master]
                function = cell.outputs[pin]
                if function not in functions:
                    functions[function] = compile_function(function)
                names = {name: read(pins[name]) if name in pins else 0 for name in cell.inputs}
                trial_values[net] = eval(functions[function], {}, names) & mask
                if net in resub_forms:
                    kill_value, set_value = resub_forms[net]
                    trial_values[net] = ((trial_values[net] & ~kill_value) | set_value) & mask
            mended, broken = [], []
            for net in [x_net] + cone:
                for key in end_nets.get(net, []):
                    if forced.get(key, 0) >= 2:
                        continue
                    before = current[net] == new_values[new_ends[key][2]]
                    after = trial_values[net] == new_values[new_ends[key][2]]
                    if after and not before:
                        mended.append(key)
                    elif before and not after:
                        broken.append(key)
            return trial_values, mended, broken

        def fan_in(netlist, nets):
            found = set()
            queue = list(nets)
            while queue:
                item = queue.pop()
                if item in found or item is None:
                    continue
                found.add(item)
                if source_key(netlist, cells, item) is not None:
                    continue
                instance, _ = netlist.driver[item]
                master, pins = netlist.instances[instance]
                queue.extend(pins.get(name) for name in cells[master].inputs)
            return found

        costs = {}

        def copy_cost(net):
            if net not in costs:
                seen = set()
                stack = [net]
                while stack:
                    item = stack.pop()
                    if item in seen or item is None or item not in new.driver:
                        continue
                    if source_key(new, cells, item) is not None or match(item) is not None:
                        continue
                    seen.add(item)
                    instance, _ = new.driver[item]
                    master, pins = new.instances[instance]
                    stack.extend(pins.get(name) for name in cells[master].inputs)
                costs[net] = len(seen)
            return costs[net]

        mask = (1 << width) - 1
        # Endpoints that the check lists but no pattern shows yet wait for
        # the patterns of a later round.
        remaining = {key for key in changed
                     if forced.get(key, 0) >= 2 or current[layout_ends[key][2]] != new_values[new_ends[key][2]]}
        waiting = set(changed) - remaining
        substitutions = []
        affected = set()
        resub_forms = {}
        new_matched = {net for net in new_values if match(net) is not None}

        # Points kept from earlier rounds come first, unless the patterns
        # added since show them wrong.
        for x_net, y_net in kept:
            if x_net in affected:
                continue
            cone = fanout(x_net, 20000)
            trial_values, mended, broken = trial(x_net, new_values[y_net], cone)
            if len(mended) < len(broken):
                banned.add((x_net, y_net))
                continue
            current.update(trial_values)
            affected.update(trial_values)
            remaining -= set(mended)
            remaining |= set(broken)
            known.update(broken)
            substitutions.append((x_net, y_net, len(mended)))
            report.append(f"point of change {x_net} takes new {y_net}: {len(mended)} endpoints mended")

        def near(netlist, net, depth, keep):
            found = []
            level = [net]
            seen = {net}
            for _ in range(depth):
                following = []
                for item in level:
                    if item is None or item not in netlist.driver or source_key(netlist, cells, item) is not None:
                        continue
                    if keep(item):
                        found.append(item)
                    instance, _ = netlist.driver[item]
                    master, pins = netlist.instances[instance]
                    for name in cells[master].inputs:
                        other = pins.get(name)
                        if other is not None and other not in seen:
                            seen.add(other)
                            following.append(other)
                level = following
            return found

        # The endpoint that differs on most patterns leads, and the pair is
        # sought within a few gates of it on both sides. A lead that no pair
        # mends is passed over.
        passed = set()
        while remaining and len(substitutions) < args.max_points:
            differing = [key for key in remaining if key not in passed and
                         current[layout_ends[key][2]] != new_values[new_ends[key][2]]]
            if not differing or len(passed) > args.max_points:
                break
            union = 0
            for key in differing:
                union |= current[layout_ends[key][2]] ^ new_values[new_ends[key][2]]
            outside = mask & ~union
            lead = max(differing, key=lambda key: (
                bin(current[layout_ends[key][2]] ^ new_values[new_ends[key][2]]).count("1"), str(key)))
            lead_difference = current[layout_ends[lead][2]] ^ new_values[new_ends[lead][2]]
            x_nets = near(layout, layout_ends[lead][2], args.depth, lambda net: net not in affected)
            y_nets = near(new, new_ends[lead][2], args.depth, lambda net: net not in new_matched)
            ranked = []
            for y_net in y_nets:
                value = new_values[y_net]
                for x_net in x_nets:
                    difference = current[x_net] ^ value
                    hit = bin(difference & lead_difference).count("1")
                    if hit:
                        ranked.append((bin(difference & outside).count("1"), -hit, position.get(x_net, 0),
                                       x_net, y_net))
            ranked.sort()
            ranked = [(item[0], item[1], item[3], item[4]) for item in ranked]
            best = None
            for _, _, x_net, y_net in [item for item in ranked if item[2:] not in banned][:args.trials]:
                cone = fanout(x_net, 20000)
                if cone is None:
                    continue
                trial_values, mended, broken = trial(x_net, new_values[y_net], cone)
                # Synthesis resolves the RTL's unknown values in its own way,
                # so the two netlists also differ in states that no run
                # reaches. A point may break such endpoints on those
                # patterns, which are then copied from the new netlist, as
                # long as it mends more than it breaks.
                if len(mended) <= len(broken):
                    continue
                # Of points that mend as much, the one with the smallest new
                # cone wins, since it keeps more of the timed layout logic.
                cost = copy_cost(y_net)
                gain = len(mended) - len(broken)
                if best is None or (gain, -cost) > (best[5], -best[4]):
                    best = (x_net, y_net, trial_values, mended, cost, gain, broken)
            if best is None:
                passed.add(lead)
                continue
            x_net, y_net, trial_values, mended, _, _, broken = best
            current.update(trial_values)
            affected.update(trial_values)
            remaining -= set(mended)
            remaining |= set(broken)
            known.update(broken)
            substitutions.append((x_net, y_net, len(mended)))
            report.append(f"point of change {x_net} takes new {y_net}: {len(mended)} endpoints mended")
        remaining |= {key for key, count in forced.items() if count >= 2}
        kept = [(x_net, y_net) for x_net, y_net, _ in substitutions]
        handled = (set(changed) - waiting) | set(forced)
        report.append(f"endpoints that no pattern shows yet: {len(waiting)}")
        report.append(f"points of change {len(substitutions)}, endpoints left to copy {len(remaining)}")

        # ------------------------------------------------------------------
        # Patch cells
        # ------------------------------------------------------------------
        # Nets behind a point of change no longer keep their function, so no
        # copy may read them.
        by_value = {}
        for net, value in layout_values.items():
            if not weak(value) and net not in ("1'b0", "1'b1") and net not in affected:
                by_value.setdefault(value, net)
        for key in list(by_key):
            by_key[key] = [net for net in by_key[key] if net not in affected]

        # An endpoint that the equivalence check found different twice
        # after it was handled is copied down to nets of the same
        # structure only.
        current_before_patch = dict(current)
        report_length = len(report)
        no_resubstitution = set()
        to_endpoints = set()
        copy_ends = set()
        retries = 0
        while True:
            current.clear()
            current.update(current_before_patch)
            resubstituted = set()
            mapped_by_mode = {False: {}, True: {}}
            new_cells = {}
            new_nets = []
            cell_order = []

            def resolve(net, exact=False):
                mapped = mapped_by_mode[exact]
                stack = [net]
                while stack:
                    item = stack[-1]
                    if item in mapped:
                        stack.pop()
                        continue
                    found = match(item, exact)
                    if found is not None:
                        mapped[item] = found
                        stack.pop()
                        continue
                    source = source_key(new, cells, item)
                    if source is not None:
                        fail(f"new source {source} has no net in the layout")
                    instance, pin = new.driver[item]
                    master, pins = new.instances[instance]
                    missing = [other for other in pins.values() if other is not None and other not in mapped
                               and other in new.driver and new.driver[other][0] != instance]
                    if missing:
                        stack.extend(missing)
                        continue
                    stack.pop()
                    if (exact, instance) not in new_cells:
                        new_cells[(exact, instance)] = f"{args.prefix}{len(new_cells) + 1}"
                        cell_order.append((exact, instance))
                        for output in cells[master].outputs:
                            if pins.get(output) is not None:
                                net_name = f"{args.prefix}net{len(new_nets) + 1}"
                                new_nets.append(net_name)
                                mapped[pins[output]] = net_name
                return mapped[net]

            # A point whose new function is its old net with one gate on it,
            # y = x AND NOT m or y = x OR m, where m is an AND of a few nets of
            # the layout near x, takes that gate instead of a copy of the new
            # cone. It is chosen on the patterns, and the equivalence check
            # decides; after a round that fails, every point is copied.
            extra_cells = []

            def add_gate(master, pins, output_pin="Y"):
                name = f"{args.prefix}r{len(extra_cells) + 1}"
                net_name = f"{args.prefix}rnet{len(extra_cells) + 1}"
                extra_cells.append((name, master, dict(pins, **{output_pin: net_name})))
                return net_name

            def nand_of(nets):
                if len(nets) == 1:
                    return add_gate("INVx2_ASAP7_75t_L", {"A": nets[0]})
                if len(nets) == 2:
                    return add_gate("NAND2x1_ASAP7_75t_L", {"A": nets[0], "B": nets[1]})
                both = add_gate("INVx2_ASAP7_75t_L", {"A": nand_of(nets[:2])})
                return nand_of([both] + nets[2:])

            def or_of(nets):
                if len(nets) == 1:
                    return nets[0]
                return add_gate("INVx2_ASAP7_75t_L", {"A": nor_of(nets)})

            def nor_of(nets):
                if len(nets) == 2:
                    return add_gate("NOR2x1_ASAP7_75t_L", {"A": nets[0], "B": nets[1]})
                return add_gate("NOR2x1_ASAP7_75t_L", {"A": or_of(nets[:-1]), "B": nets[-1]})

            def fan_in_nets(net, depth, netlist=layout, limit=4000):
                found = {}
                level = [net]
                for step in range(depth):
                    following = []
                    for item in level:
                        if item is None or item not in netlist.driver or source_key(netlist, cells, item) is not None:
                            continue
                        instance, _ = netlist.driver[item]
                        master, pins = netlist.instances[instance]
                        for name in cells[master].inputs:
                            other = pins.get(name)
                            if other is not None and other not in found and other not in ("1'b0", "1'b1"):
                                found[other] = step
                                following.append(other)
                    if len(found) > limit:
                        break
                    level = following
                return found

            reasons = []

            def truth_table_of(function, inputs):
                if function is None:
                    return -1
                code = compile_function(function)
                table = 0
                for row in range(1 << len(inputs)):
                    values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                    table |= (eval(code, {}, values) & 1) << row
                return table

            depths = {}

            def logic_depth(net):
                stack = [net]
                while stack:
                    item = stack[-1]
                    if item in depths:
                        stack.pop()
                        continue
                    if item not in layout.driver or source_key(layout, cells, item) is not None:
                        depths[item] = 0
                        stack.pop()
                        continue
                    instance, _ = layout.driver[item]
                    master, pins = layout.instances[instance]
                    inputs = [pins[name] for name in cells[master].inputs if pins.get(name)]
                    missing = [other for other in inputs if other not in depths]
                    if missing:
                        stack.extend(missing)
                        continue
                    depths[item] = 1 + max((depths[other] for other in inputs), default=0)
                    stack.pop()
                return depths[net]

            def resubstitution(x_net, y_net):
                if x_net not in layout.driver or layout.driver[x_net][0] == "":
                    return None
                # Literals come from the old net's fan-in and from the layout
                # nets that stand for the new net's fan-in.
                nearby = fan_in_nets(x_net, args.depth)
                for net, step in fan_in_nets(y_net, args.depth, new).items():
                    found = match(net)
                    if found is not None and found not in nearby:
                        nearby[found] = step
                nearby = {net: step for net, step in nearby.items() if net not in affected}
                # The old net keeps its driver, whose inputs may lie behind
                # other points.
                instance, pin = layout.driver[x_net]
                master, pins = layout.instances[instance]
                function = cells[master].outputs[pin]
                if function is None:
                    return None
                if function not in functions:
                    functions[function] = compile_function(function)
                x_value = eval(functions[function], {},
                               {name: current[pins[name]] if name in pins else 0 for name in cells[master].inputs}) & mask
                y_value = new_values[y_net]

                # Only patterns in which some endpoint behind the point follows
                # its value need to match the new net.
                cone = fanout(x_net, 20000)
                if cone is None:
                    return None
                low, _, _ = trial(x_net, 0, cone)
                high, _, _ = trial(x_net, mask, cone)
                care = 0
                for net in [x_net] + cone:
                    if end_nets.get(net):
                        care |= low[net] ^ high[net]
                # z = (x AND NOT k) OR s, where k clears the patterns in
                # which the new net falls and s sets those in which it rises.
                kill_hit = x_value & ~y_value & care
                set_hit = ~x_value & y_value & care
                # With the gates behind it in place, the old net may already
                # serve: it then stays, and the check decides.
                if not kill_hit | set_hit:
                    return x_net, "kept as it is", [], x_value, 0, 0
                literals = []
                for net in sorted(nearby, key=lambda item: (nearby[item], item)):
                    value = layout_values.get(net)
                    if value is None:
                        continue
                    for inverted in (False, True):
                        literal = ~value & mask if inverted else value
                        if literal & (kill_hit | set_hit):
                            literals.append((net, inverted, literal))

                # Each is a sum of a few products, found greedily: a product
                # takes literals that clear the kept patterns while keeping
                # most of the patterns still to cover.
                def cover(hit, keep):
                    terms = []
                    values = []
                    left = hit
                    while left and len(terms) < 3:
                        term = []
                        value = mask
                        while value & keep:
                            useful = [item for item in literals if value & keep & ~item[2] and value & item[2] & left]
                            if not useful:
                                break
                            best = max(useful, key=lambda item: (bin(value & item[2] & left).count("1"),
                                                                 bin(value & keep & ~item[2]).count("1"),
                                                                 item[0], item[1]))
                            term.append(best)
                            value &= best[2]
                        if value & keep or not value & left:
                            break
                        terms.append(term)
                        values.append(value)
                        left &= ~value
                    return terms, values, left

                kill_terms, kill_values, kill_left = cover(kill_hit, x_value & y_value & care)
                set_terms, set_values, set_left = cover(set_hit, ~y_value & care & mask)
                count = sum(len(term) for term in kill_terms + set_terms)
                if kill_left or set_left or count > resubstitute[0]:
                    reasons.append(f"{len(kill_terms)} + {len(set_terms)} products of {count} literals, "
                                   f"{bin(kill_left | set_left).count('1')} of {bin(kill_hit | set_hit).count('1')} "
                                   f"patterns left, {len(literals)} literals of {len(nearby)} nets")
                    return None

                # Each product's inverse is (NAND of the positives) OR (OR of
                # the negatives), and z = NAND(NAND(x, not k), not s).
                def inverses(terms):
                    found = []
                    for term in terms:
                        positives = [net for net, inverted, _ in term if not inverted]
                        negatives = [net for net, inverted, _ in term if inverted]
                        parts = ([nand_of(positives)] if positives else []) + negatives
                        found.append(or_of(parts))
                    return found

                kill_value = 0
                for value in kill_values:
                    kill_value |= value
                set_value = 0
                for value in set_values:
                    set_value |= value

                # One product, the common case, takes two gates from x to z.
                def and_of(nets):
                    return nets[0] if len(nets) == 1 else add_gate("INVx2_ASAP7_75t_L", {"A": nand_of(nets)})

                # Where x is a plain AND (kill) or OR (set) of its inputs,
                # the gate goes on the input with the fewest gates behind
                # it, which moves one pin of x's driver and leaves x's own
                # path as it is.
                instance, pin = layout.driver[x_net]
                master, pins = layout.instances[instance]
                inputs = list(cells[master].inputs)
                table = truth_table_of(cells[master].outputs[pin], inputs) \
                    if all(pins.get(name) for name in inputs) else -1
                full = (1 << (1 << len(inputs))) - 1
                plain_and = table == 1 << ((1 << len(inputs)) - 1)
                plain_or = table == full & ~1
                site, pin_move = x_net, None
                if len(inputs) > 1 and ((plain_and and kill_terms and not set_terms) or
                                        (plain_or and set_terms and not kill_terms)):
                    name = min(inputs, key=lambda item: (logic_depth(pins[item]), item))
                    site, pin_move = pins[name], (instance, name)

                target = None
                if len(kill_terms) == 1 and not set_terms:
                    # z = x AND (OR of the parts of not k)
                    term = kill_terms[0]
                    positives = [net for net, inverted, _ in term if not inverted]
                    parts = ([nand_of(positives)] if positives else []) + \
                        [net for net, inverted, _ in term if inverted]
                    while len(parts) > 4:
                        parts = [or_of(parts[:2])] + parts[2:]
                    if len(parts) == 1:
                        low = add_gate("NAND2x1_ASAP7_75t_L", {"A": parts[0], "B": site})
                        target = add_gate("INVx2_ASAP7_75t_L", {"A": low})
                    elif len(parts) == 2:
                        low = add_gate("OAI21x1_ASAP7_75t_L", {"A1": parts[0], "A2": parts[1], "B": site})
                        target = add_gate("INVx2_ASAP7_75t_L", {"A": low})
                    else:
                        first = add_gate("OAI21x1_ASAP7_75t_L", {"A1": parts[0], "A2": parts[1], "B": site})
                        if len(parts) == 3:
                            second = add_gate("NAND2x1_ASAP7_75t_L", {"A": parts[2], "B": site})
                        else:
                            second = add_gate("OAI21x1_ASAP7_75t_L", {"A1": parts[2], "A2": parts[3], "B": site})
                        target = add_gate("NAND2x1_ASAP7_75t_L", {"A": first, "B": second})
                elif len(set_terms) == 1 and not kill_terms:
                    # z = x OR (AND of the parts of s)
                    term = set_terms[0]
                    negatives = [net for net, inverted, _ in term if inverted]
                    parts = [net for net, inverted, _ in term if not inverted]
                    if len(negatives) == 1:
                        parts.append(add_gate("INVx2_ASAP7_75t_L", {"A": negatives[0]}))
                    elif negatives:
                        parts.append(nor_of(negatives))
                    if len(parts) == 1:
                        low = add_gate("NOR2x1_ASAP7_75t_L", {"A": parts[0], "B": site})
                    else:
                        low = add_gate("AOI21x1_ASAP7_75t_L", {"A1": parts[0], "A2": and_of(parts[1:]), "B": site})
                    target = add_gate("INVx2_ASAP7_75t_L", {"A": low})
                if target is None:
                    pin_move = None
                    x_low = nand_of([x_net] + inverses(kill_terms)) if kill_terms else \
                        add_gate("INVx2_ASAP7_75t_L", {"A": x_net})
                    if set_terms:
                        target = nand_of([x_low] + inverses(set_terms))
                    else:
                        target = add_gate("INVx2_ASAP7_75t_L", {"A": x_low})
                if pin_move is not None:
                    pin_moves[x_net] = (pin_move, target)
                form = "kill" if not set_terms else "set" if not kill_terms else "kill and set"
                chosen = [literal for term in kill_terms + set_terms for literal in term]
                return target, form, chosen, ((x_value & ~kill_value) | set_value) & mask, kill_value, set_value

            moves = {}
            pin_moves = {}
            resub_on = resubstitute[0] and resub_armed[0]
            resub_forms.clear()
            changed_keys = set(changed)

            # A small point whose gate left an endpoint wrong stays as it
            # is, and its endpoints take a gate on their own net instead,
            # or a copy of the new cone.
            small = set()
            end_sites = set(remaining) | copy_ends
            if resub_on:
                for x_net, _, count in substitutions:
                    if x_net in to_endpoints:
                        small.add(x_net)
                        resub_forms[x_net] = (0, 0)
                        for net in [x_net] + (fanout(x_net, 20000) or []):
                            end_sites.update(key for key in end_nets.get(net, []) if key in changed_keys)

            # Endpoints first, then points from downstream up, so that the
            # care patterns of each count the gates behind it.
            for key in sorted(end_sites, key=str):
                instance, pin, net = layout_ends[key]
                if instance == "":
                    fail(f"output port {pin} changed: not supported")
                found = None
                alone = len(layout.loads.get(net, [])) == 1
                # An endpoint that the check listed again takes a gate chosen
                # with its difference's patterns, twice, before its copy.
                if resub_on and alone and forced.get(key, 0) < 4 and net not in no_resubstitution \
                        and key not in copy_ends:
                    found = resubstitution(net, new_ends[key][2])
                if found is not None and found[0] == net:
                    report.append(f"endpoint {' '.join(key[1:])}: kept as it is")
                    reasons.clear()
                    continue
                if found is not None:
                    target, form, chosen, z_value, kill_value, set_value = found
                    resubstituted.add(net)
                    resub_forms[net] = (kill_value, set_value)
                    current[net] = z_value
                    report.append(f"endpoint {' '.join(key[1:])}: {form} by an AND of "
                                  + " ".join(("!" if inverted else "") + item for item, inverted, _ in chosen))
                    if net in pin_moves:
                        (driver, driver_pin), gate = pin_moves[net]
                        moves[(driver, driver_pin)] = gate
                        report.append(f"endpoint {' '.join(key[1:])}: gate on {driver}/{driver_pin}")
                        reasons.clear()
                        continue
                else:
                    if resub_on:
                        report.append(f"endpoint {' '.join(key[1:])}: copied ({'; '.join(reasons) or 'no gate tried'})")
                    target = resolve(new_ends[key][2], forced.get(key, 0) >= 2)
                reasons.clear()
                moves[(instance, pin)] = target

            restart = None
            for x_net, y_net, count in sorted(substitutions, key=lambda item: -position.get(item[0], 0)):
                if x_net in small:
                    report.append(f"point {x_net}: left for its endpoints")
                    continue
                found = None
                if resub_on and x_net not in no_resubstitution:
                    found = resubstitution(x_net, y_net)
                if found is not None and found[0] == x_net:
                    report.append(f"point {x_net}: kept as it is")
                    resub_forms[x_net] = (0, 0)
                    trial_values, _, _ = trial(x_net, found[3], fanout(x_net, 20000))
                    current.update(trial_values)
                    reasons.clear()
                    continue
                if found is not None:
                    target, form, chosen, z_value, kill_value, set_value = found
                    resubstituted.add(x_net)
                    resub_forms[x_net] = (kill_value, set_value)
                    trial_values, _, _ = trial(x_net, z_value, fanout(x_net, 20000))
                    current.update(trial_values)
                    report.append(f"point {x_net}: {form} by an AND of "
                                  + " ".join(("!" if inverted else "") + net for net, inverted, _ in chosen))
                    if x_net in pin_moves:
                        (driver, driver_pin), gate = pin_moves[x_net]
                        moves[(driver, driver_pin)] = gate
                        report.append(f"point {x_net}: gate on {driver}/{driver_pin}")
                        reasons.clear()
                        continue
                elif resub_on and count <= 3 and x_net not in no_resubstitution:
                    # A small point that takes no gate leaves its endpoints
                    # to gates of their own, and the patch is made again.
                    restart = x_net
                    break
                else:
                    if resub_on:
                        report.append(f"point {x_net}: copied ({'; '.join(reasons) or 'no form fits'})")
                    target = resolve(y_net)
                reasons.clear()
                for instance, pin in layout.loads.get(x_net, []):
                    if instance == "":
                        fail(f"point of change {x_net} drives output port {pin}")
                    if (instance, pin) not in moves:
                        moves[(instance, pin)] = target
            if restart is not None:
                to_endpoints.add(restart)
                del report[report_length:]
                continue
            rewires = [(instance, pin, target) for (instance, pin), target in moves.items()]

            # Cells of the layout that only the moved inputs read
            load_count = defaultdict(int)
            for net, loads in layout.loads.items():
                load_count[net] = len(loads)
            for exact, instance in cell_order:
                master, pins = new.instances[instance]
                for name in cells[master].inputs:
                    if pins.get(name) is not None:
                        load_count[mapped_by_mode[exact][pins[name]]] += 1
            for _, master, pins in extra_cells:
                for name in cells[master].inputs:
                    load_count[pins[name]] += 1
            for instance, pin, target in rewires:
                load_count[layout.instances[instance][1][pin]] -= 1
                load_count[target] += 1
            dead = []
            seen_dead = set()
            queue = [net for net, count in load_count.items() if count == 0]
            while queue:
                net = queue.pop()
                if net not in layout.driver or layout.driver[net][0] == "":
                    continue
                instance, _ = layout.driver[net]
                master, pins = layout.instances[instance]
                if cells[master].kind not in ("logic", "tie") or instance in seen_dead:
                    continue
                outputs = [pins[output] for output in cells[master].outputs if pins.get(output)]
                if any(load_count.get(item, 0) > 0 for item in outputs):
                    continue
                seen_dead.add(instance)
                dead.append(instance)
                for name in cells[master].inputs:
                    if pins.get(name) is not None:
                        load_count[pins[name]] -= 1
                        if load_count[pins[name]] == 0:
                            queue.append(pins[name])

            report.append(f"cells added {len(new_cells) + len(extra_cells)}, removed {len(dead)}, "
                          f"inputs moved {len(rewires)}")
            kinds = defaultdict(int)
            for _, instance in cell_order:
                kinds[new.instances[instance][0]] += 1
            for _, master, _ in extra_cells:
                kinds[master] += 1
            for master in sorted(kinds):
                report.append(f"added {master} {kinds[master]}")

            # ------------------------------------------------------------------
            # Patched netlist, simulated afresh against the new one
            # ------------------------------------------------------------------
            instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
            for instance, pin, target in rewires:
                instances[instance][1][pin] = target
            for instance in dead:
                del instances[instance]
            for exact, instance in cell_order:
                master, pins = new.instances[instance]
                connections = {}
                for pin, net in pins.items():
                    if net is None:
                        continue
                    if net in ("1'b0", "1'b1"):
                        fail(f"constant on {instance}/{pin}: the patch has no tie cells")
                    connections[pin] = mapped_by_mode[exact][net]
                instances[new_cells[(exact, instance)]] = (master, connections)
            for name, master, pins in extra_cells:
                instances[name] = (master, dict(pins))
            write_netlist(args.netlist, layout, instances, cells)

            patched = Netlist(args.netlist, cells)
            patched_values = simulate(patched, cells, sources, width, functions)
            patched_ends = endpoints(patched, cells)
            wrong = [key for key in new_ends if new_ends[key][2] is not None
                     and patched_values[patched_ends[key][2]] != new_values[new_ends[key][2]]]
            if wrong and extra_cells and retries == 0:
                # An endpoint that the gates on old nets leave wrong goes back
                # to its small point, which then takes a copy of its new
                # cone; one that has no such point takes a copy of its own.
                retries += 1
                wrong_nets = {layout_ends[key][2] for key in wrong}
                owners = {x_net for x_net in small
                          if x_net in wrong_nets or wrong_nets & set(fanout(x_net, 20000) or [])}
                to_endpoints.difference_update(owners)
                no_resubstitution.update(owners)
                owned = set()
                for x_net in owners:
                    cone = set([x_net] + (fanout(x_net, 20000) or []))
                    owned.update(key for key in wrong if layout_ends[key][2] in cone)
                copy_ends.update(set(wrong) - owned)
                print(f"round {round_number}: {len(wrong)} endpoints wrong with gates on old nets, "
                      f"{len(owners)} small points copied, {len(set(wrong) - owned)} endpoints copied", flush=True)
                del report[report_length:]
                continue
            if wrong and extra_cells and retries < 3:
                # Then a gate on an old net that some endpoint still shows
                # wrong gives way to a copy of the new cone. After that the
                # round copies every point.
                retries += 1
                print(f"round {round_number}: {len(wrong)} endpoints wrong with gates on old nets, "
                      f"try {retries + 1}", flush=True)
                wrong_nets = {layout_ends[key][2] for key in wrong}
                suspects = {x_net for x_net in resubstituted | small
                            if x_net in wrong_nets or wrong_nets & set(fanout(x_net, 20000) or [])}
                mends = {x_net: count for x_net, _, count in substitutions}
                smaller = {x_net for x_net in suspects if mends.get(x_net, 0) <= 3 and x_net not in to_endpoints}
                if smaller:
                    to_endpoints.update(smaller)
                    suspects = smaller
                else:
                    no_resubstitution.update(suspects or resubstituted)
                del report[report_length:]
                report.append("points copied after a wrong gate: " + " ".join(sorted(suspects or resubstituted))
                              + f" ({len(wrong)} endpoints wrong, first {' '.join(wrong[0][1:])})")
                report_length += 1
                continue
            if wrong and extra_cells:
                no_resubstitution.update(x_net for x_net, _, _ in substitutions)
                no_resubstitution.update(layout_ends[key][2] for key in end_sites)
                to_endpoints.clear()
                del report[report_length:]
                report.append(f"round {round_number}: gates on old nets left endpoints wrong three times; "
                              f"every point is copied")
                report_length += 1
                retries += 1
                continue
            if wrong:
                key = wrong[0]
                fail(f"{len(wrong)} endpoints of the patched netlist differ from the new one, first {key}: "
                     f"forced {key in forced}, copied {key in remaining}, layout net {layout_ends[key][2]} "
                     f"moved by a point {layout_ends[key][2] in affected}, now {patched_ends[key][2]}")
            break
        report.append(f"patched netlist: every one of {len(new_ends)} endpoints equals the new netlist "
                      f"in {width} random patterns")


        if not args.check:
            report.append("not checked for equivalence: simulation only")
            unchecked = True
            break
        status = subprocess.run(args.check.format(golden=args.new, candidate=args.netlist,
                                                  run=args.check_dir), shell=True).returncode
        if status == 0:
            # The copied patch is equivalent: the gates on old nets are then
            # chosen once more with every pattern that the rounds gathered,
            # and the check decides again. Should they fail three times,
            # the rounds go on with copies only.
            if resubstitute[0] and not resub_armed[0]:
                resub_armed[0] = True
                report.append(f"round {round_number}: the copied patch is equivalent; gates on old nets are tried")
                print(f"round {round_number}: the copied patch is equivalent; gates on old nets are tried",
                      flush=True)
                first_report.append(f"round {round_number}: the copied patch, {len(new_cells)} cells, "
                                    f"is equivalent to the new one")
                continue
            report.append(f"round {round_number}: the patched netlist is equivalent to the new one")
            break
        if status != 1:
            fail(f"round {round_number}: the equivalence check gave no answer (exit {status})")
        # Gates on old nets are chosen on the patterns, so a failed check
        # adds its difference and they are chosen again, up to four times.
        if extra_cells:
            resubstitute_failures[0] += 1
            if resubstitute_failures[0] >= 4:
                resubstitute[0] = 0
                report.append(f"round {round_number}: the check failed four times with gates on old nets; "
                              f"every point is copied")
        if round_number == args.rounds:
            fail(f"the patched netlist still differs from the new one after {round_number} rounds")
        shutil.copy(f"{args.check_dir}/points.txt", f"{args.check_dir}/points_{round_number}.txt")
        shutil.copy(f"{args.check_dir}/difference.vcd", f"{args.check_dir}/difference_{round_number}.vcd")
        add_round(f"{args.check_dir}/points.txt", f"{args.check_dir}/difference.vcd", round_number)

    # Patch for the layout stage, one edit a line
    lines = [f"# generated by flow/eco_patch.py; {len(new_cells) + len(extra_cells)} cells added, "
             f"{len(dead)} removed"]
    lines += [f"net {net}" for net in new_nets]
    lines += [f"net {pins['Y']}" for _, _, pins in extra_cells]
    for name, master, pins in extra_cells:
        lines.append(f"cell {name} {master} {{}}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {name} {pin} {{{net}}}")
    for exact, instance in cell_order:
        master, _ = new.instances[instance]
        name = new_cells[(exact, instance)]
        lines.append(f"cell {name} {master} {{{instance}}}")
        for pin, net in sorted(instances[name][1].items()):
            lines.append(f"pin {name} {pin} {{{net}}}")
    for instance, pin, target in rewires:
        lines.append(f"rewire {{{instance}}} {pin} {{{target}}}")
    for instance in dead:
        lines.append(f"remove {{{instance}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report + listing) + "\n")
    print("\n".join(report))
    # A patch that no equivalence check has seen is written, but it is not
    # a pass.
    if unchecked:
        print("ECO PATCH UNCHECKED: no equivalence check was run")
        sys.exit(2)
    print("ECO PATCH PASS")


def read_points(path, new, cells):
    """Endpoints named by the equivalence check's list of differences."""
    keys = []
    with open(path) as handle:
        for line in handle:
            point = line.strip()
            if not point:
                continue
            instance, _, kind = point.rpartition(":")
            if instance not in new.instances:
                if point in new.ports_out:
                    keys.append(("port", point))
                    continue
                fail(f"{path}: cannot place the point {point}")
            master, _ = new.instances[instance]
            cell = cells[master]
            if cell.kind == "register" and kind == "data":
                keys.append(("register", register_name(instance), "D"))
            elif cell.kind == "gate" and kind in ("data", "input"):
                keys.append(("gate", instance, "ENA"))
            elif kind in cell.inputs:
                keys.append((cell.kind, instance, kind))
            else:
                fail(f"{path}: cannot place the point {point}")
    if not keys:
        fail(f"{path}: no points read")
    return sorted(set(keys))


def read_difference(path, layout, cells):
    """Values of the layout's sources in the checker's difference."""
    identifiers = {}
    scope = None
    values = {}
    point = ""
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("$comment"):
                point = line.split("difference at", 1)[-1].replace("$end", "").strip()
            elif line.startswith("$scope"):
                scope = line.split()[2]
            elif line.startswith("$var") and scope == "candidate":
                parts = line.split()
                identifiers[parts[3]] = parts[4]
            elif line.startswith("$enddefinitions"):
                break
        started = False
        for line in lines:
            line = line.strip()
            if line.startswith("#"):
                if started:
                    break
                started = True
                continue
            if line and line[0] in "01" and line[1:] in identifiers:
                values[identifiers[line[1:]]] = int(line[0])
    found = {}
    for net, value in values.items():
        if net in layout.driver:
            key = source_key(layout, cells, net)
            if key is not None and key[0] != "const":
                found[key] = value
    if not found:
        fail(f"{path}: no source values read")
    # Sorted, so that the patterns drawn from them do not depend on the
    # order in which the checker lists its variables.
    return {"point": point, "values": dict(sorted(found.items()))}


def rotated_patterns(difference, held, variants):
    """The difference as patterns: the state itself and variants of it with
    a few bits flipped, each turned to every bank."""
    values = difference["values"]
    banks = sorted({int(match.group(1)) for key in values for part in key[1:]
                    for match in [re.search(r"g_bank\[(\d+)\]", str(part))] if match}) or [0]
    count = max(banks) + 1
    block = 1 + variants
    groups = []
    for shift in range(2, 7):
        mask = 0
        for variant in range(1, block):
            if variant % 5 == shift - 2:
                mask |= 1 << variant
        groups.append((shift, mask))
    patterns = {}
    for key in values:
        bits = 0
        for rotation in range(count):
            turned = tuple(re.sub(r"g_bank\[(\d+)\]",
                                  lambda match: f"g_bank[{(int(match.group(1)) - rotation) % count}]", str(part))
                           for part in key)
            value = ((1 << block) - 1) if values.get(turned, values[key]) else 0
            flips = 0
            for shift, mask in groups:
                word = mask
                for _ in range(shift):
                    word &= GENERATOR.getrandbits(block)
                flips |= word
            bits |= (value ^ flips) << (rotation * block)
        patterns[key] = bits
    for port in held:
        patterns[("port", port)] = 0
    return patterns, count * block


def evaluation_order(netlist, cells):
    """Nets driven by logic, each after the nets that it reads."""
    order = []
    done = set()
    for net in netlist.driver:
        stack = [(net, False)]
        while stack:
            item, expanded = stack.pop()
            if item in done:
                continue
            if source_key(netlist, cells, item) is not None:
                done.add(item)
                continue
            instance, _ = netlist.driver[item]
            master, pins = netlist.instances[instance]
            if expanded:
                done.add(item)
                order.append(item)
                continue
            stack.append((item, True))
            for name in cells[master].inputs:
                if pins.get(name) is not None and pins[name] not in done and pins[name] in netlist.driver:
                    stack.append((pins[name], False))
    return order


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_netlist(path, original, instances, cells):
    port_bits = set(original.ports_in) | set(original.ports_out)
    nets = set()
    for master, pins in instances.values():
        nets.update(net for net in pins.values() if net is not None)
    lines = ["// generated by flow/eco_patch.py: the layout netlist with the functional patch",
             original.header]
    lines += [f"  {decl};" for decl in original.port_decls]
    lines += [f"  wire {escaped(net)};" for net in sorted(nets - port_bits) if not net.startswith("1'b")]
    for name, (master, pins) in instances.items():
        buses = defaultdict(dict)
        scalars = []
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match and match.group(1) not in cells[master].inputs + list(cells[master].outputs):
                buses[match.group(1)][int(match.group(2))] = net
            else:
                scalars.append(f".{pin}({net if net is not None else ''})")
        for bus, bits in buses.items():
            nets_msb = [bits.get(bit, "") for bit in range(max(bits), -1, -1)]
            scalars.append(f".{bus}({{{', '.join(nets_msb)}}})")
        lines.append(f"  {master} {escaped(name)} ({', '.join(scalars)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
