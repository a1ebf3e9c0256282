#!/usr/bin/env python3
# Bench runner

import argparse
import json
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

THREADS = 4
SRAM_MODELS = [
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CELL_MODELS = Path("tb/models")


def kit_root():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("bench: PDK_ROOT is not set")
    root = Path(pdk) / "ihp-sg13g2"
    if not root.is_dir():
        sys.exit(f"bench: kit not found at {root}")
    return root


def kit_cells(files):
    # Find the instances of standard cells such as the clock gate
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(#\s*\(.*\)\s*)?\w+\s*\(", re.MULTILINE)
    cells = set()
    for name in files:
        cells.update(match.group(1) for match in pattern.finditer(Path(name).read_text()))
    return sorted(cells)


def build(design, bench, out, root, repo):
    # Collect sources
    rtl = design["files"]
    sources = [str(root / model) for model in SRAM_MODELS]

    # Take each standard cell from the bench's own model of it
    # The kit's models carry timing checks, which doubled the top bench's time.
    cells = kit_cells(rtl)
    unmodelled = [cell for cell in cells if not (repo / CELL_MODELS / f"{cell}.v").is_file()]
    if unmodelled:
        print("bench: no model in " + str(CELL_MODELS) + " for " + " ".join(unmodelled))
        return False
    sources += [str(CELL_MODELS / f"{cell}.v") for cell in cells]
    sources += rtl + bench["files"]
    missing = [name for name in rtl + bench["files"] if not (repo / name).is_file()]
    if missing:
        print("bench: missing sources: " + " ".join(missing))
        return False

    # Assemble the command line
    command = [
        "verilator", "--binary", "--timing",
        "-j", str(THREADS),
        "--top-module", bench["top"],
        "--Mdir", str(out / "obj"),
        "-o", "bench",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "+define+FUNCTIONAL",
    ]

    # Compile the C++ at -O1 instead of Verilator's -Os
    # The top bench's test tasks are inlined into one very large function,
    # which builds faster at -O1, and the simulation runs faster too.
    command += ["-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for define in design.get("defines", []) + bench.get("defines", []):
        command.append("+define+" + define)
    for folder in design.get("inc", []) + bench.get("inc", []):
        command.append("+incdir+" + folder)
    command += sources

    # Build the bench
    out.mkdir(parents=True, exist_ok=True)
    log = out / "build.log"
    print(f"bench: building {bench['top']} in {out} (log {log})", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=repo, stdout=handle, stderr=subprocess.STDOUT)
    print(f"bench: build {'done' if result.returncode == 0 else 'FAILED'} in {time.monotonic() - start:.1f} s",
          flush=True)
    if result.returncode != 0:
        print(log.read_text()[-4000:])
    return result.returncode == 0


def run(plusargs, period, out, repo, timeout):
    # Name the run after its plusargs
    arguments = plusargs.split() + [f"+period_ns={period}"]
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    log = out / (re.sub(r"[^A-Za-z0-9_.=,-]", "_", name) + ".log")

    # Count the simulator's processor time, which a loaded machine stretches far less than wall time
    before = resource.getrusage(resource.RUSAGE_CHILDREN)
    try:
        result = subprocess.run([str(out / "obj" / "bench")] + arguments, cwd=repo,
                                capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + "\nbench: time-out\n"
        code = -1
    after = resource.getrusage(resource.RUSAGE_CHILDREN)
    seconds = (after.ru_utime - before.ru_utime) + (after.ru_stime - before.ru_stime)
    log.write_text(output)

    # Judge the run by its last line, leaving out the simulator's own notes
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not line.startswith("- ")]
    failed = (code != 0 or not lines or lines[-1] != "BENCH PASS"
              or any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line
                     for line in lines))
    figures = [line for line in lines if line.startswith("FIGURE ")]
    return name, not failed, seconds, log, figures, lines[-8:]


def listed_misses(design_name, repo):
    # Read the runs that signoff/pending lists as open misses of this bench,
    # and the time budget, which is this script's own item
    pending = repo / "signoff" / "pending"
    misses = {}
    if not pending.is_file():
        return misses
    prefix = f"{design_name}:bench:"
    for line in pending.read_text().splitlines():
        fields = line.split(None, 1)
        if not fields:
            continue
        reason = fields[1] if len(fields) > 1 else ""
        if fields[0].startswith(prefix):
            misses[fields[0][len(prefix):]] = reason
        elif fields[0] == f"{design_name}.bench_time":
            misses["time"] = reason
    return misses


def main():
    parser = argparse.ArgumentParser(description="Build and run a design's bench with Verilator.")
    parser.add_argument("design", help="design description, e.g. designs/rie_lane.json")
    parser.add_argument("--only", action="append", default=[],
                        help="run only the plusargs entries that contain this text")
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    arguments = parser.parse_args()

    # Read the design description
    repo = Path.cwd()
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    root = kit_root()
    out = repo / "build" / "bench" / design["top"]
    period = design["clocks"][0]["period_ns"]
    timeout = bench.get("seconds", 40)

    # Check the bench data
    for folder in bench.get("data", []):
        if not (repo / folder).exists():
            print(f"bench: data {folder} not found")
            print("0 passed, 1 failed")
            return 1

    if not arguments.no_build and not build(design, bench, out, root, repo):
        print("0 passed, 1 failed")
        return 1

    # Run every entry
    entries = [entry for entry in bench["plusargs"]
               if not arguments.only or any(text in entry for text in arguments.only)]
    if not entries:
        print("bench: no run selected")
        print("0 passed, 1 failed")
        return 1
    misses = listed_misses(Path(arguments.design).stem, repo)
    passed = 0
    failed = 0
    listed = 0
    total = 0.0
    for entry in entries:
        name, good, seconds, log, figures, tail = run(entry, period, out, repo, timeout)
        total += seconds
        key = f"run/{name}"
        if key in misses and not good:
            verdict = "OPEN"
            listed += 1
        elif key in misses:
            verdict = "FAIL"
            failed += 1
            tail = [f"{key} passes but signoff/pending lists it as a miss: remove the row"]
        elif good:
            verdict = "PASS"
            passed += 1
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:<5} {name:<24} {seconds:6.2f} s  {log.relative_to(repo)}", flush=True)
        for figure in figures:
            print(f"      {figure}")
        if verdict != "PASS":
            for line in tail:
                print(f"      | {line}")
        if verdict == "OPEN":
            print(f"      listed in signoff/pending: {misses[key]}")

    # Hold the runs to their time budget unless the overrun is listed
    over = total > timeout
    print(f"runs took {total:.1f} s of processor time in all, {'over' if over else 'within'} the budget of {timeout} s")
    if over and "time" in misses:
        print(f"      listed in signoff/pending: {misses['time']}")
        listed += 1
        over = False
    elif not over and "time" in misses:
        print("      signoff/pending lists the time budget as missed: remove the row")
        failed += 1
    if listed:
        print(f"{listed} misses listed in signoff/pending")
    print(f"{passed} passed, {failed + (1 if over else 0)} failed")
    return 1 if failed or over else 0


if __name__ == "__main__":
    sys.exit(main())
