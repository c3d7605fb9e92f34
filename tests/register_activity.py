#!/usr/bin/env python3
# ----------------------------------------------------------------------
# register_activity.py  RTL register activity carried onto netlist flops
# ----------------------------------------------------------------------
"""Maps the activity of an RTL dump onto a netlist's flops and inputs.

Each register bit that synthesis kept is looked up in the dump by its RTL
name, and its toggle rate and duty go to the flop's output pin, inverted
where the flop holds the complement. Input ports take the activity of the
engine's ports, and the enable of each clock gate of the RTL takes that of
its enable net. Everything else is left to the power tool to propagate.

The gate enables are carried over because they are wide ORs of valid flags
that move together: propagated as if independent, a bank gate open in 55% of
the quarter-load cycles read as open in most of them.
"""

import argparse
import re
import sys

BIT = re.compile(r"^(.*)\[(\d+)\]$")

MAPPED_SHARE = 0.95


def read_registers(path):
    registers = []
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or fields[1] != "kept":
                continue
            source, _, instance, pin, polarity = fields[:5]
            registers.append((source, f"{instance}/{pin}", polarity == "inverted"))
    if not registers:
        raise ValueError(f"{path}: no kept register")
    return registers


def read_inputs(path, clocks):
    # Port declarations come before the first cell of the top module.
    ports = []
    declaration = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = declaration.match(line)
            if match:
                msb, lsb, name = match.groups()
                if name in clocks:
                    continue
                if msb is None:
                    ports.append((name, None))
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports.extend((name, bit) for bit in range(low, high + 1))
            elif line.lstrip().startswith(("assign", "endmodule")) or re.match(r"^\s*\w+\s+\\?\S+\s*\($", line):
                break
    return ports


def read_gates(path):
    # Clock gates of the RTL keep the wrapper's cell name, u_icg.
    gates = []
    cell = re.compile(r"^\s*ICG\w*\s+\\?(\S+)\.u_icg\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
                gates.append(match.group(1))
    if not gates:
        raise ValueError(f"{path}: no clock gate of the RTL")
    return gates


def read_dump_header(stream, scope_name):
    # Variables under the engine's scope, by their path below it
    variables = {}
    stack = []
    timescale_ps = None
    pending_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if pending_timescale:
            timescale_ps = scale_to_ps(words[0])
            pending_timescale = False
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$timescale":
            if len(words) > 1 and words[1] != "$end":
                timescale_ps = scale_to_ps(words[1] + (words[2] if words[2] != "$end" else ""))
            else:
                pending_timescale = True
        elif words[0] == "$var":
            if scope_name not in stack:
                continue
            below = stack[stack.index(scope_name) + 1:]
            width, code, name = int(words[2]), words[3], words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                low = min(int(b) for b in bounds)
            variables[".".join(below + [name])] = (code, width, low)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        raise ValueError("no timescale in the dump")
    if not variables:
        raise ValueError(f"no scope {scope_name} in the dump")
    return variables, timescale_ps


def scale_to_ps(text):
    match = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", text)
    if not match:
        raise ValueError(f"unread timescale {text}")
    factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
    return int(match.group(1)) * factor


def locate(variables, name, bit):
    # A name with a final index is a bit of a vector, else a whole
    # one-bit variable, which may itself be an array element.
    if bit is not None and name in variables:
        code, width, low = variables[name]
        if low <= bit < low + width:
            return code, bit - low
    whole = name if bit is None else f"{name}[{bit}]"
    if whole in variables and variables[whole][1] == 1:
        return variables[whole][0], 0
    return None


def split_bit(source):
    match = BIT.match(source)
    if match:
        return match.group(1), int(match.group(2))
    return source, None


def measure(stream, watch, targets):
    toggles = [0] * targets
    high = [0] * targets
    rise = [0] * targets
    value = {}
    time = None
    start = None

    for line in stream:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
            if start is None:
                start = time
            continue
        if head == "b":
            bits, code = line[1:].split()
        elif head in ("0", "1", "x", "z", "X", "Z"):
            bits, code = head, line[1:].strip()
        else:
            continue
        bits_of_code = watch.get(code)
        if bits_of_code is None:
            continue
        new = int(bits.translate(UNKNOWN_AS_ZERO), 2)
        old = value.get(code)
        value[code] = new
        if old is None:
            for bit, bit_targets in bits_of_code.items():
                if new >> bit & 1:
                    for target in bit_targets:
                        rise[target] = time
            continue
        changed = old ^ new
        while changed:
            lowest = changed & -changed
            bit = lowest.bit_length() - 1
            changed ^= lowest
            # Nets that the dump merged share one code.
            for target in bits_of_code.get(bit, ()):
                toggles[target] += 1
                if new >> bit & 1:
                    rise[target] = time
                else:
                    high[target] += time - rise[target]

    if start is None:
        raise ValueError("the dump has no time step")
    end = time
    for code, bits_of_code in watch.items():
        current = value.get(code, 0)
        for bit, bit_targets in bits_of_code.items():
            if current >> bit & 1:
                for target in bit_targets:
                    high[target] += end - rise[target]
    return toggles, high, end - start


UNKNOWN_AS_ZERO = str.maketrans("xXzZ", "0000")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True, help="RTL dump of the window")
    parser.add_argument("--registers", required=True, help="register table of the netlist")
    parser.add_argument("--netlist", required=True, help="netlist, for its input ports")
    parser.add_argument("--scope", default="dut", help="instance of the engine in the dump")
    parser.add_argument("--clocks", default="clk,hclk", help="clock ports, set by the constraints")
    parser.add_argument("--out", required=True, help="activity table for the power script")
    args = parser.parse_args()

    try:
        registers = read_registers(args.registers)
        inputs = read_inputs(args.netlist, set(args.clocks.split(",")))
        gates = read_gates(args.netlist)
        with open(args.vcd) as stream:
            variables, timescale_ps = read_dump_header(stream, args.scope)

            # Targets: flop pins, then input ports
            names = []
            watch = {}
            missing = []
            for source, pin, inverted in registers:
                place = locate(variables, *split_bit(source))
                if place is None:
                    missing.append(source)
                    continue
                watch.setdefault(place[0], {}).setdefault(place[1], []).append(len(names))
                names.append(("pin", pin, inverted))
            for port, bit in inputs:
                place = locate(variables, port.lstrip("\\"), bit)
                if place is None:
                    missing.append(port if bit is None else f"{port}[{bit}]")
                    continue
                watch.setdefault(place[0], {}).setdefault(place[1], []).append(len(names))
                names.append(("port", port if bit is None else f"{port}[{bit}]", False))
            for gate in gates:
                place = locate(variables, f"{gate}.en", None)
                if place is None:
                    missing.append(f"{gate}.en")
                    continue
                watch.setdefault(place[0], {}).setdefault(place[1], []).append(len(names))
                names.append(("gate", f"{gate}.u_icg/ENA", False))

            toggles, high, span = measure(stream, watch, len(names))
    except (OSError, ValueError) as error:
        print(f"REGISTER ACTIVITY FAIL: {error}")
        return 1

    if span <= 0:
        print("REGISTER ACTIVITY FAIL: the dump spans no time")
        return 1
    span_ns = span * timescale_ps / 1000.0

    with open(args.out, "w") as table:
        table.write(f"# window_ns {span_ns:.3f}\n")
        for (kind, name, inverted), count, time_high in zip(names, toggles, high):
            duty = time_high / span
            if inverted:
                duty = 1.0 - duty
            table.write(f"{kind}\t{name}\t{count / span_ns:.6g}\t{duty:.4f}\n")

    flops = sum(1 for kind, _, _ in names if kind == "pin")
    ports = sum(1 for kind, _, _ in names if kind == "port")
    enables = sum(1 for kind, _, _ in names if kind == "gate")
    print(f"window {span_ns:.1f} ns, flops {flops} of {len(registers)} mapped, "
          f"inputs {ports} of {len(inputs)}, gate enables {enables} of {len(gates)}, "
          f"unmapped {len(missing)}")
    for source in missing[:10]:
        print(f"  unmapped {source}")
    if flops < MAPPED_SHARE * len(registers) or ports < len(inputs) or enables < len(gates):
        print(f"REGISTER ACTIVITY FAIL: fewer than {100 * MAPPED_SHARE:.0f}% of the flops, "
              f"or not every input and clock gate enable, found in the dump")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
