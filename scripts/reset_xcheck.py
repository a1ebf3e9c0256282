#!/usr/bin/env python3
# Reset X check

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "reset_xcheck_bench"


def fail(message):
    print(f"reset_xcheck: FAIL: {message}")
    sys.exit(1)


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("$PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    return [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    ]


def read_ports(netlists, top):
    for path in netlists:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text(errors="replace"))
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if not match:
            continue
        ports = {}
        for direction, msb, lsb, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2)):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            for name in names.split(","):
                ports[name.strip()] = (direction, width)
        if not ports:
            fail(f"module {top} in {path} declares no port")
        return ports
    fail(f"no netlist defines module {top}")


def write_bench(path, top, ports, clocks, resets, held, outputs, reset_ns, run_ns, settle_ns):
    lines = ["`timescale 1ns/1ps", f"module {BENCH};"]

    # Declare every port
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = held.get(name, 0)
            lines.append(f"  reg {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # Toggle each clock
    for name, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    lines.append("")

    # Assert, release and check
    first_clock = next(iter(clocks))
    lines += [
        "  integer unknown = 0;",
        "  integer samples = 0;",
        "  reg checking = 0;",
        "  initial begin",
    ]
    lines += [f"    {name} = 1'b0;" for name in resets]
    lines += [
        f'    $display("reset_xcheck: resets asserted at %0d ns", $time);',
        f"    #{settle_ns} checking = 1;",
        f"    #{reset_ns - settle_ns};",
    ]
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += [
        f'    $display("reset_xcheck: resets released at %0d ns", $time);',
        f"    #{run_ns};",
        f'    $display("reset_xcheck: done at %0d ns, %0d samples, %0d unknown", $time, samples, unknown);',
        "    $finish;",
        "  end",
        "",
        f"  always @(negedge {first_clock}) begin",
        "    if (checking) begin",
        "      samples = samples + 1;",
    ]
    for name in outputs:
        lines += [
            f"      if ((^{name}) === 1'bx) begin",
            "        unknown = unknown + 1;",
            f'        if (unknown <= 50) $display("reset_xcheck: unknown %0d ns {name} = %b", $time, {name});',
            "      end",
        ]
    lines += ["    end", "  end", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a level through reset: no control output may be X or Z afterwards.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the level's own last")
    parser.add_argument("--clock", action="append", required=True, help="NAME=PERIOD_NS, the first sampling the outputs")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset input")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input not held at 0")
    parser.add_argument("--outputs", required=True, help="control outputs, separated by spaces")
    parser.add_argument("--reset-ns", type=float, default=400.0, help="time with the resets asserted")
    parser.add_argument("--settle-ns", type=float, default=100.0, help="time after assertion before the first sample")
    parser.add_argument("--run-ns", type=float, default=1500.0, help="time after release")
    parser.add_argument("--work", default="build/checks/reset_xcheck", help="folder for the bench and its log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for compile and run")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    models = kit_models()
    for path in models + [Path(name) for name in arguments.netlist]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Read the level's ports and the bench settings
    ports = read_ports(arguments.netlist, arguments.top)
    clocks = {}
    for entry in arguments.clock:
        name, _, period = entry.partition("=")
        clocks[name] = float(period)
    held = {}
    for entry in arguments.hold:
        name, _, value = entry.partition("=")
        held[name] = int(value, 0)
    outputs = arguments.outputs.split()
    for name in list(clocks) + arguments.reset + list(held):
        if ports.get(name, ("",))[0] != "input":
            fail(f"{arguments.top} has no input {name}")
    for name in outputs:
        if ports.get(name, ("",))[0] != "output":
            fail(f"{arguments.top} has no output {name}")
    print(f"reset_xcheck: {arguments.top}, {len(ports)} ports, {len(outputs)} control outputs: {' '.join(outputs)}")

    # Write and compile the bench
    work = Path(arguments.work) / arguments.top
    work.mkdir(parents=True, exist_ok=True)
    bench = work / f"{BENCH}.v"
    write_bench(bench, arguments.top, ports, clocks, arguments.reset, held, outputs,
                arguments.reset_ns, arguments.run_ns, arguments.settle_ns)
    program = work / "bench.vvp"
    # The kit's SRAM model is complete only with FUNCTIONAL, since its timing branch leaves the delayed pins undriven.
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", BENCH, "-o", str(program), str(bench),
               *map(str, models), *arguments.netlist]
    print(f"reset_xcheck: compiling {len(arguments.netlist)} netlists with the kit's models")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"compile took over {arguments.timeout} s")
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"compile failed, see {work / 'compile.log'}")

    # Run it
    print("reset_xcheck: simulating")
    try:
        result = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation took over {arguments.timeout} s")
    (work / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("reset_xcheck:")]
    print("\n".join(lines[:60]))
    done = [line for line in lines if " done at " in line]
    if result.returncode != 0 or not done:
        fail(f"simulation did not finish, see {work / 'run.log'}")
    match = re.search(r"(\d+) samples, (\d+) unknown", done[0])
    samples, unknown = int(match.group(1)), int(match.group(2))
    if samples == 0:
        fail("no output was sampled")
    if unknown:
        fail(f"{unknown} samples of a control output were X or Z")
    print(f"reset_xcheck: PASS {arguments.top}, {samples} samples of {len(outputs)} control outputs, none X or Z")


if __name__ == "__main__":
    main()
