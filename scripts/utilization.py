#!/usr/bin/env python3
# Level utilization

import argparse
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    print("utilization: FAIL: run with openroad -python, which provides odb")
    sys.exit(1)

# Name failures after the script that runs, since other checks share these helpers
PROGRAM = Path(sys.argv[0]).stem


def leave(code):
    # Leave without the traceback that openroad's interpreter prints for sys.exit
    sys.stdout.flush()
    os._exit(code)


def fail(message):
    print(f"{PROGRAM}: FAIL: {message}")
    leave(1)


def open_block(path, lefs):
    path = Path(path)
    if not path.is_file():
        fail(f"missing layout {path}")
    db = odb.dbDatabase.create()

    # Read a database, or a DEF over its LEF files
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    elif path.suffix == ".def":
        if not lefs:
            fail(f"{path} needs the LEF files that it uses (--lef)")
        for lef in lefs:
            if not Path(lef).is_file():
                fail(f"missing LEF {lef}")
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        fail(f"{path} is neither a database (.odb) nor a DEF")

    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return db, chip.getBlock()


def is_fill(master):
    return master.getType() == "CORE_SPACER"


def instance_area(instance):
    master = instance.getMaster()
    return master.getWidth() * master.getHeight()


def measure(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        fail(f"{block.getName()} has no core area")

    # Sum cells and macros, fill left out
    cells = 0
    macros = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if is_fill(master):
            continue
        if master.isBlock():
            macros += instance_area(instance)
        else:
            cells += instance_area(instance)
    if cells == 0:
        fail(f"{block.getName()} holds no cell")

    units = block.getDbUnitsPerMicron() ** 2
    return {
        "cells_um2": cells / units,
        "macros_um2": macros / units,
        "core_um2": core_area / units,
        "utilization_pct": 100.0 * (cells + macros) / core_area,
    }


def main():
    parser = argparse.ArgumentParser(description="Utilization of one level at its floorplan and in its final layout.")
    parser.add_argument("level", help="name of the level, for the report")
    parser.add_argument("--floorplan", required=True, help="floorplan database or DEF")
    parser.add_argument("--final", required=True, help="final database or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF input")
    parser.add_argument("--target", type=float, help="floorplan utilization to hold, in percent")
    parser.add_argument("--band", type=float, default=1.0, help="allowed distance from the target, in points")
    arguments = parser.parse_args()

    # Measure both stages
    figures = {}
    for stage, path in (("floorplan", arguments.floorplan), ("final", arguments.final)):
        print(f"utilization: reading {stage} {path}")
        _, block = open_block(path, arguments.lef)
        figures[stage] = measure(block)
        found = figures[stage]
        print(f"utilization: {arguments.level} {stage}: {found['utilization_pct']:.2f}% "
              f"(cells {found['cells_um2']:.0f} um2, macros {found['macros_um2']:.0f} um2, core {found['core_um2']:.0f} um2)")

    # Hold the floorplan to its target
    if arguments.target is not None:
        value = figures["floorplan"]["utilization_pct"]
        if abs(value - arguments.target) > arguments.band:
            fail(f"{arguments.level} floorplan utilization {value:.2f}% is not within {arguments.band:g} point of {arguments.target:g}%")
        print(f"utilization: {arguments.level} floorplan {value:.2f}% is within {arguments.band:g} point of {arguments.target:g}%")
    print(f"utilization: PASS {arguments.level}")
    leave(0)


if __name__ == "__main__":
    main()
