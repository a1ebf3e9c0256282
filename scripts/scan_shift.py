#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "scan_shift_bench"
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
MARKER = "1101"
PATTERN = MARKER + "0011" * 6

# Liberty gives the clock gates a state table, which yosys does not turn into a model.
CLOCK_GATES = """module sg13g2_slgcp_1 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;
  reg enable;
  always_latch if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable;
  always_latch if (!CLK) enable <= GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


def split_top_level(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        current += character
    if current.strip():
        parts.append(current)
    return parts


def expand(expression, module):
    # Give the bits of a connection, most significant first
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:expression.rindex("}")]):
            bits += expand(part, module)
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
    name = strip_name(expression)
    if name in module.widths:
        msb, lsb = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(strip_name(name))
            for statement in body.split(";"):
                statement = statement.strip()
                declaration = re.match(r"^(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(-?\d+):(-?\d+)\]\s*)?(.+)$", statement, re.S)
                if declaration:
                    kind, msb, lsb, names = declaration.groups()
                    for entry in names.split(","):
                        entry = strip_name(entry)
                        if msb is not None:
                            module.widths[entry] = (int(msb), int(lsb))
                        if kind != "wire":
                            module.ports[entry] = kind
                    continue
                assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if assign:
                    module.assigns.append(assign.groups())
                    continue
                instance = re.match(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    continue
                connections = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", instance.group(3)):
                    connections[pin] = expression
                module.instances.append((strip_name(instance.group(1)), strip_name(instance.group(2)), connections))
            modules[module.name] = module
    return modules


class Tracer:
    """Follows scan chains from scan_in through each scan flop's SCD and Q to scan_out."""

    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def connect(self, module):
        # Map each net to its loads and each instance pin to its bits
        loads = {}
        pins = {}
        for cell, name, connections in module.instances:
            inner = self.modules.get(cell)
            for pin, expression in connections.items():
                bits = expand(expression, module)
                if inner is not None:
                    if pin not in inner.ports:
                        fail(f"{module.name}/{name}: {cell} has no port {pin}")
                    names = expand(pin, inner)
                    if len(names) != len(bits):
                        fail(f"{module.name}/{name}: {len(bits)} bits on port {pin} of {len(names)}")
                    for inner_bit, bit in zip(names, bits):
                        pins[name, inner_bit] = bit
                        if inner.ports[pin] == "input":
                            loads.setdefault(bit, []).append((cell, name, inner_bit))
                elif len(bits) == 1:
                    pins[name, pin] = bits[0]
                    if pin not in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"):
                        loads.setdefault(bits[0], []).append((cell, name, pin))

        # Treat an assignment as a buffer
        for target, source in module.assigns:
            for target_bit, source_bit in zip(expand(target, module), expand(source, module)):
                loads.setdefault(source_bit, []).append(("assign", target_bit, ""))
        return loads, pins

    def chains(self, module_name):
        # Trace every chain of a module, once
        if module_name in self.cache:
            return self.cache[module_name]
        module = self.modules[module_name]
        loads, pins = self.connect(module)
        outputs = set(expand("scan_out", module)) if "scan_out" in module.ports else set()
        inputs = list(reversed(expand("scan_in", module))) if "scan_in" in module.ports else []
        if not inputs or not outputs:
            fail(f"{module_name} has no scan_in or scan_out port")

        def targets(net, seen):
            if net in outputs:
                yield ("out", net)
            for cell, name, pin in loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    yield ("flop", name)
                elif BUFFER.match(cell) and pin == "A" and name not in seen:
                    seen.add(name)
                    yield from targets(pins[name, "X"], seen)
                elif cell == "assign" and name not in seen:
                    seen.add(name)
                    yield from targets(name, seen)
                elif cell in self.modules and pin.startswith("scan_in["):
                    yield ("block", name, cell, pin)

        found = []
        chained = set()
        for start in inputs:
            net = start
            length = 0
            members = []
            while True:
                steps = list(dict.fromkeys(targets(net, set())))
                if len(steps) != 1:
                    where = f"{module_name}: chain from {start} after {length} flops"
                    if not steps:
                        fail(f"{where}: {net} reaches no scan flop and no scan_out")
                    fail(f"{where}: {net} forks to {', '.join(step[1] for step in steps[:4])}")
                step = steps[0]
                if step[0] == "out":
                    found.append((start, step[1], length, members))
                    break
                if step[0] == "flop":
                    if step[1] in chained:
                        fail(f"{module_name}: {step[1]} lies on two chains or a loop")
                    chained.add(step[1])
                    members.append(step[1])
                    length += 1
                    net = pins[step[1], "Q"]
                    continue
                _, name, cell, pin = step
                inner = {entry[0]: entry for entry in self.chains(cell)}
                if pin not in inner:
                    fail(f"{module_name}: {name}/{pin} starts no chain of {cell}")
                _, inner_out, inner_length, _ = inner[pin]
                members.append(f"{name} ({cell} {pin} to {inner_out})")
                length += inner_length
                net = pins[name, inner_out]

        # Every scan flop lies on a chain
        flops = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]
        loose = [name for name in flops if name not in chained]
        if loose:
            fail(f"{module_name}: {len(loose)} scan flops lie on no chain, such as {', '.join(loose[:3])}")
        self.cache[module_name] = found
        return found


def cell_models(work, libraries):
    # Build cell models from Liberty, with the clock gates and an SRAM shell written here
    cells, macros = libraries
    script = f"read_liberty -ignore_miss_func -ignore_miss_data_latch {cells}; read_liberty -lib {macros}"
    script += f"; write_verilog -noattr {work / 'liberty_models.v'}"
    # Write the cells without a function, such as the SRAM, as shells with their ports alone.
    script += f"; write_verilog -noattr -blackboxes {work / 'liberty_shells.v'}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty: {result.stderr[-2000:]}")
    text = (work / "liberty_models.v").read_text() + (work / "liberty_shells.v").read_text()
    for name in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        text = re.sub(r"(\(\*[^)]*\*\)\s*)*\bmodule\s+" + name + r"\b.*?\bendmodule\b", "", text, flags=re.S)
    path = work / "models.v"
    path.write_text(text + "\n" + CLOCK_GATES)
    return path


def write_bench(path, top, module, clocks, held, cycles):
    width = len(expand("scan_in", module))
    pattern = (PATTERN + "0" * cycles)[:cycles]
    lines = ["`timescale 1ns/1ps", f"module {BENCH};"]

    # Declare every port
    for name, kind in module.ports.items():
        vector = ""
        if name in module.widths:
            msb, lsb = module.widths[name]
            vector = f"[{msb}:{lsb}] "
        if kind == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in module.ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # Shift the pattern into every chain
    lines += [
        f"  localparam bit [{cycles - 1}:0] PATTERN = {cycles}'b{pattern[::-1]};",
        "  initial begin",
    ]
    lines += [f"    {name} = 1'b{value};" for name, value in held.items()]
    lines += [
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      scan_in = {{{width}{{PATTERN[cycle]}}}};",
        "      #10;",
        '      $display("scan_shift: out %0d %b", cycle, scan_out);',
        "      #10;",
    ]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append("      #20;")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += [
        "    end",
        '    $display("scan_shift: done");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a level's netlist and flush a pattern through each in simulation.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the lane's before the top's")
    parser.add_argument("--clock", action="append", required=True, help="clock input, pulsed on every shift")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input not held at 0")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for the models, bench and logs")
    parser.add_argument("--threads", type=int, default=2, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each step")
    arguments = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("$PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                 kit / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib"]
    for path in libraries + [Path(name) for name in arguments.netlist]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Trace the chains
    print(f"scan_shift: reading {len(arguments.netlist)} netlists")
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no netlist defines module {arguments.top}")
    module = modules[arguments.top]
    held = {"scan_en": 1, "test_mode": 1}
    for entry in arguments.hold:
        name, _, value = entry.partition("=")
        held[name] = int(value, 0)
    for name in list(held) + arguments.clock:
        if module.ports.get(name) != "input":
            fail(f"{arguments.top} has no input {name}")
    chains = Tracer(modules).chains(arguments.top)
    for start, end, length, members in chains:
        print(f"scan_shift: chain {start} to {end}: {length} flops")
    longest = max(length for _, _, length, _ in chains)
    if longest == 0:
        fail("every chain is empty")

    # Build the bench
    work = Path(arguments.work) / arguments.top
    work.mkdir(parents=True, exist_ok=True)
    models = cell_models(work, libraries)
    bench = work / f"{BENCH}.sv"
    cycles = longest + len(PATTERN) + 2
    write_bench(bench, arguments.top, module, arguments.clock, held, cycles)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", BENCH,
               "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(arguments.threads), "-CFLAGS", "-O1",
               str(bench), str(models), *arguments.netlist]
    print(f"scan_shift: building the bench over {len(chains)} chains with Verilator")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"Verilator took over {arguments.timeout} s")
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"Verilator failed, see {work / 'build.log'}")

    # Shift
    print(f"scan_shift: shifting {cycles} cycles")
    try:
        result = subprocess.run([str(work / "obj" / "bench")], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the shift took over {arguments.timeout} s")
    (work / "shift.log").write_text(result.stdout + result.stderr)
    samples = {}
    for line in result.stdout.splitlines():
        match = re.match(r"scan_shift: out (\d+) ([01xz]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)
    if result.returncode != 0 or "scan_shift: done" not in result.stdout or len(samples) != cycles:
        fail(f"the shift did not finish, see {work / 'shift.log'}")

    # Compare each scan_out with the pattern delayed by its chain's length
    outputs = expand("scan_out", module)
    errors = 0
    for start, end, length, _ in chains:
        position = outputs.index(end)
        seen = "".join(samples[cycle][position] for cycle in range(length, length + len(PATTERN)))
        if seen != PATTERN:
            errors += 1
            print(f"scan_shift: {end} shows {seen} after {length} shifts, not {PATTERN}")
        else:
            print(f"scan_shift: {end} shows the pattern after exactly {length} shifts")
    if errors:
        fail(f"{errors} of {len(chains)} chains did not shift the pattern through")
    print(f"scan_shift: PASS {arguments.top}, {len(chains)} chains, longest {longest} flops")


if __name__ == "__main__":
    main()
