#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ----------------------------------------------------------------------
"""Shift random data through every scan chain of the scan-inserted netlist."""

import argparse
import gzip
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 16
TOP = "courser_rtx"
SPARE_PREFIX = "spare_"
BENCH = "scan_shift_tb"


# ======================================================================
# Liberty reader
# ======================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|/\*[\s\S]*?\*/|[{}();:,]|[^\s{}();:,"\\]+|\\')


def liberty_cells(path, wanted):
    """Return {cell: group} for the wanted cells of one Liberty file.

    A group is a dict with 'args', 'attrs' (name to value) and 'groups'
    (a list of (kind, group)).
    """
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in wanted and name not in found:
            tokens = (token.group(0) for token in TOKEN.finditer(text, match.end()))
            found[name] = parse_group(tokens, [name])
    return found


def parse_group(tokens, args):
    group = {"args": args, "attrs": {}, "groups": []}
    pending = []
    for token in tokens:
        if token == "}":
            return group
        if token in (";", "\\") or token.startswith("/*"):
            if token == ";":
                pending = []
            continue
        if token == "{":
            kind, values = pending[0], [v.strip('"') for v in pending[2:-1] if v != ","]
            group["groups"].append((kind, parse_group(tokens, values)))
            pending = []
            continue
        pending.append(token)
        if len(pending) == 3 and pending[1] == ":":
            group["attrs"][pending[0]] = pending[2].strip('"')
    return group


# ======================================================================
# Cell models
# ======================================================================

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S)")
OPERATOR = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}


def to_verilog(function):
    """Translate a Liberty function into a Verilog expression."""
    out = []
    previous = ""
    for token in EXPR_TOKEN.findall(function):
        operand = token in ("(", "!") or token[0].isalnum() or token[0] == "_"
        # Adjacent operands are ANDed, as Liberty allows.
        if operand and (previous == ")" or previous[:1].isalnum() or previous[:1] == "_"):
            out.append("&")
        if token in ("0", "1"):
            out.append("1'b" + token)
        elif token in OPERATOR:
            out.append(OPERATOR[token])
        elif token[0].isalpha() or token[0] == "_":
            out.append(token)
        else:
            raise ValueError(f"unknown operator {token!r} in {function}")
        previous = token
    return " ".join(out)


def cell_model(name, cell):
    pins = [(kind, group) for kind, group in cell["groups"] if kind == "pin"]
    inputs = [g["args"][0] for k, g in pins if g["attrs"].get("direction") == "input"]
    outputs = [g["args"][0] for k, g in pins if g["attrs"].get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # Clock gate with its enable latched while the clock is low
    if cell["attrs"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        role = {}
        for kind, group in pins:
            for attr in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if group["attrs"].get(attr) == "true":
                    role[attr] = group["args"][0]
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        test = role.get("clock_gate_test_pin")
        opened = f"{enable} | {test}" if test else enable
        lines += [
            "  reg held;",
            f"  always @* if (!{clock}) held = {opened};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & held;",
            "endmodule",
        ]
        return "\n".join(lines)

    for kind, group in cell["groups"]:
        if kind == "ff":
            state, inverse = group["args"]
            attrs = group["attrs"]
            clock = to_verilog(attrs["clocked_on"])
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  wire clocked = {clock};"]
            events = ["posedge clocked"]
            body = f"{state} <= {to_verilog(attrs['next_state'])};"
            if "clear" in attrs or "preset" in attrs:
                clear = to_verilog(attrs["clear"]) if "clear" in attrs else "1'b0"
                preset = to_verilog(attrs["preset"]) if "preset" in attrs else "1'b0"
                both = {"L": "1'b0", "H": "1'b1"}.get(attrs.get("clear_preset_var1", "L"), "1'bx")
                lines += [f"  wire cleared = {clear};", f"  wire preset = {preset};"]
                events += ["posedge cleared", "posedge preset"]
                body = (f"if (cleared && preset) {state} <= {both}; "
                        f"else if (cleared) {state} <= 1'b0; "
                        f"else if (preset) {state} <= 1'b1; else {body}")
            lines.append(f"  always @({' or '.join(events)}) {body}")
        elif kind == "latch":
            state, inverse = group["args"]
            attrs = group["attrs"]
            lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                      f"  always @* if ({to_verilog(attrs['enable'])}) {state} = {to_verilog(attrs['data_in'])};"]
        elif kind == "statetable":
            raise ValueError(f"{name}: state tables other than a clock gate are not modelled")

    for kind, group in pins:
        function = group["attrs"].get("function")
        if group["attrs"].get("direction") == "output":
            if function is None:
                raise ValueError(f"{name}: output {group['args'][0]} has no function")
            lines.append(f"  assign {group['args'][0]} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ======================================================================
# Netlist
# ======================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def read_netlist(path, use_spare=None):
    text = Path(path).read_text()
    if use_spare:
        text = put_spare_to_use(text, use_spare)
    top = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule", text, re.S)
    if not top:
        sys.exit(f"scan_shift: no module {TOP} in {path}")
    body = top.group(1)
    ports = [(m.group(1), m.group(5)) for m in PORT.finditer(body)]
    masters = {}
    spares = 0
    for match in INSTANCE.finditer(body):
        if match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        # A spare flop stays out of the chains while its clock, scan enable
        # and scan input are on its island's tie; once a change uses it, it
        # counts as a scan flop and must be in a chain.
        if match.group(1).startswith("SDF") and unused_spare(match.group(2), body, match.end()):
            spares += 1
            continue
        masters.setdefault(match.group(1), 0)
        masters[match.group(1)] += 1
    return text, ports, masters, spares


def put_spare_to_use(text, flop):
    """Move one spare flop's scan enable to scan_en, as a change that uses
    it but leaves it out of the chains would."""
    found = re.search(rf"^\s*SDF\S+\s+{re.escape(flop)}\s*\(", text, re.M)
    if not found:
        sys.exit(f"scan_shift: spare flop {flop} not found in the netlist")
    end = text.index(";", found.start())
    block, count = re.subn(r"\.SE\([^)]*\)", ".SE(scan_en)", text[found.start():end])
    if count != 1:
        sys.exit(f"scan_shift: spare flop {flop} has no SE pin")
    return text[:found.start()] + block + text[end:]


def unused_spare(name, body, start):
    island = re.match(rf"\\?({SPARE_PREFIX}\d+)_", name)
    if not island:
        return False
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", body[start:body.index(";", start)]))
    tie = island.group(1) + "_low"
    return all(pins.get(pin, "").strip() == tie for pin in ("CLK", "SE", "SI"))


def open_scan_input(text, flop):
    """Leave the SI pin of one flop unconnected."""
    name = flop if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else "\\" + flop + " "
    found = re.search(rf"^\s*SDF\S+\s+{re.escape(name)}\s*\(", text, re.M)
    if not found:
        sys.exit(f"scan_shift: flop {flop} not found in the netlist")
    start = found.start()
    end = text.index(";", start)
    block, count = re.subn(r"\.SI\([^)]*\)", ".SI()", text[start:end])
    if count != 1:
        sys.exit(f"scan_shift: flop {flop} has no SI pin")
    return text[:start] + block + text[end:]


def read_chains(path):
    chains = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            index, clock, position, flop = line.rstrip("\n").split("\t")
            chain = chains.setdefault(int(index), {"clock": clock, "flops": []})
            if int(position) != len(chain["flops"]) or chain["clock"] != clock:
                sys.exit(f"scan_shift: chain list out of order at {flop}")
            chain["flops"].append(flop)
    return chains


# ======================================================================
# Testbench
# ======================================================================

def testbench(ports, chains, pattern, seed):
    lengths = [len(chains[i]["flops"]) for i in range(CHAINS)]
    cycles = max(lengths) - 1 + pattern
    held_high = {"rst_n", "hresetn", "scan_en", "scan_mode"}
    clocks = {chains[i]["clock"] for i in range(CHAINS)}
    connections = []
    for direction, name in ports:
        if name in clocks:
            connections.append(f".{name}({name})")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in held_high:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    clock_regs = "\n".join(f"  logic {clock} = 1'b0;" for clock in sorted(clocks))
    rise = " ".join(f"{clock} = 1'b1;" for clock in sorted(clocks))
    fall = " ".join(f"{clock} = 1'b0;" for clock in sorted(clocks))
    return f"""`timescale 1ns/1ps
module {BENCH};

  localparam int CHAINS  = {CHAINS};
  localparam int CYCLES  = {cycles};
  localparam int PATTERN = {pattern};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(n) for n in lengths)}}};

{clock_regs}
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  {TOP} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Shift at 100 MHz on both clocks, in phase
  bit          sent    [CHAINS][CYCLES];
  int unsigned checked [CHAINS];
  int unsigned failed  [CHAINS];
  int unsigned first   [CHAINS];
  logic [31:0] lfsr    [CHAINS];
  logic        expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]    = 32'h{seed:08x} ^ (32'h9e3779b9 * (chain + 1));
      checked[chain] = 0;
      failed[chain]  = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #5 {rise}
      #5 {fall}

      // A chain of L flops returns the bit given L edges earlier,
      // inverted when L is odd, since every flop has QN alone.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ LENGTH[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (failed[chain] == 0) begin
              first[chain] = cycle;
            end
            failed[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed[chain] == 0) begin
        $display("chain %2d  length %5d  %5d bits compared  pass", chain, LENGTH[chain], checked[chain]);
      end else begin
        $display("chain %2d  length %5d  %5d bits compared  FAIL: %0d wrong, first at edge %0d",
                 chain, LENGTH[chain], checked[chain], failed[chain], first[chain]);
      end
    end
    if (failed.sum() == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, CYCLES);
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
"""


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the scan stage")
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top module")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", type=int, default=256, help="bits compared on the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, help="open this chain at its middle flop")
    parser.add_argument("--use-spare", help="put this spare flop to use without a chain, which must fail")
    args = parser.parse_args()
    simulator = shlex.split(args.simulator)
    for placeholder in ("{files}", "{top}"):
        if not any(placeholder in word for word in simulator):
            sys.exit(f"scan_shift: the simulator command holds no {placeholder}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text, ports, masters, spares = read_netlist(args.netlist, args.use_spare)
    chains = read_chains(args.chains)

    # Every scan flop of the netlist is in exactly one chain.
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"scan_shift: chain list has chains {sorted(chains)}")
    flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(listed) != len(set(listed)) or len(listed) != flops:
        sys.exit(f"scan_shift: {len(set(listed))} flops in chains, {flops} scan flops in the netlist"
                 f" besides {spares} spare flops")
    print(f"scan_shift: {flops} scan flops in {len(chains)} chains, {spares} spare flops left out")

    if args.cut is not None:
        flop = chains[args.cut]["flops"][len(chains[args.cut]["flops"]) // 2]
        print(f"scan_shift: chain {args.cut} opened at SI of {flop}")
        text = open_scan_input(text, flop)
    netlist = out / "netlist.v"
    netlist.write_text(text)

    # Models of every cell that the netlist uses
    macros = {Path(path).stem for path in args.macro_models}
    wanted = set(masters) - macros
    cells = {}
    for path in args.liberty.split():
        if any(macro in Path(path).name for macro in macros):
            continue
        cells.update(liberty_cells(path, wanted - set(cells)))
    models = ["`timescale 1ns/1ps"]
    for name in sorted(wanted):
        if name in cells:
            models.append(cell_model(name, cells[name]))
        else:
            # Taps and fill have no pins and no function.
            models.append(f"module {name};\nendmodule")
    (out / "cells.v").write_text("\n\n".join(models) + "\n")

    (out / "bench.sv").write_text(testbench(ports, chains, args.pattern, args.seed))
    files = [out / "cells.v", *map(Path, args.macro_models), netlist, out / "bench.sv"]
    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))

    command = [word.replace("{files}", str(out / "files.f")).replace("{top}", BENCH) for word in simulator]
    print("scan_shift: " + " ".join(command))
    with open(out / "sim.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    report = (out / "sim.log").read_text()
    for line in report.splitlines():
        if line.startswith("chain ") or "SCAN SHIFT" in line:
            print(line)
    if result.returncode != 0 or "SCAN SHIFT PASS" not in report:
        print(f"scan_shift: FAIL (simulator exit {result.returncode}), see {out / 'sim.log'}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
