#!/usr/bin/env python3
# Hold buffer area

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import fail, instance_area, is_fill, leave, open_block

# repair_timing -hold names each buffer hold<number>, behind the path of the
# module that it lands in (u_backend/u_coef_buffer/u_sram/hold30760). The
# top's global-route stage names the delay cells that it adds after repair
# hold_mend_<round>_<number>, and the buffer that it puts at an SRAM pin
# behind such a cell hold_mend_<round>_<number>_buffer.
HOLD_NAME = re.compile(r"(^|/)(hold\d+|hold_mend_\d+_\d+(_buffer)?)$")


def main():
    parser = argparse.ArgumentParser(description="Area of the buffers that hold repair inserted, over the level's cell area.")
    parser.add_argument("level", help="name of the level, for the report")
    parser.add_argument("layout", help="final database or DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF input")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share of the cell area, in percent")
    arguments = parser.parse_args()

    print(f"hold_buffers: reading {arguments.layout}")
    _, block = open_block(arguments.layout, arguments.lef)

    # Sum cell area and hold buffers
    cells = 0
    buffers = 0
    count = 0
    masters = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if is_fill(master) or master.isBlock():
            continue
        area = instance_area(instance)
        cells += area
        if HOLD_NAME.search(instance.getName()):
            buffers += area
            count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if cells == 0:
        fail(f"{block.getName()} holds no cell")

    # Report and judge the share
    units = block.getDbUnitsPerMicron() ** 2
    share = 100.0 * buffers / cells
    kinds = ", ".join(f"{number} {name}" for name, number in sorted(masters.items())) or "none"
    print(f"hold_buffers: {arguments.level}: {count} hold buffers ({kinds})")
    print(f"hold_buffers: {arguments.level}: {buffers / units:.0f} um2 of {cells / units:.0f} um2 cell area, {share:.2f}%")
    if share >= arguments.limit:
        fail(f"{arguments.level} hold buffers take {share:.2f}% of the cell area, not under {arguments.limit:g}%")
    print(f"hold_buffers: PASS {arguments.level} under {arguments.limit:g}%")
    leave(0)


if __name__ == "__main__":
    main()
