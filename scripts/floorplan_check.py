#!/usr/bin/env python3
# Lane floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    print("floorplan_check: FAIL: run with openroad -python, which provides odb")
    sys.exit(1)

TARGET_UTILIZATION = 52.0
UTILIZATION_BAND = 1.0
PLACED_UTILIZATION_CEILING = 70.0
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.01
TOP_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CLOCK_OFFSET_UM = 10.0
CHAINS = 6
LONGEST_CHAIN = 1000

failures = []


def report(name, passed, detail):
    print(f"floorplan_check: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def leave(code):
    # Leave without the traceback that openroad's interpreter prints for sys.exit
    sys.stdout.flush()
    os._exit(code)


def fail(message):
    print(f"floorplan_check: FAIL: {message}")
    leave(1)


def open_block(path):
    if not Path(path).is_file():
        fail(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return db, chip.getBlock()


def setting(path, pattern):
    text = Path(path).read_text()
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no setting matching '{pattern}' in {path}")
    return match.group(1)


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def intersects(first, second):
    return first.xMin() < second.xMax() and second.xMin() < first.xMax() and first.yMin() < second.yMax() and second.yMin() < first.yMax()


def grown(box, margin):
    return odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def check_settings(flow):
    floorplan = flow / "floorplan.tcl"
    target = float(setting(floorplan, r"^set utilization ([\d.]+)")) * 100.0
    report("settings/utilization", abs(target - TARGET_UTILIZATION) < 1e-6, f"floorplan sizes the core for {target:.0f}%")
    layers = setting(floorplan, r"^set_routing_layers -signal (\S+)")
    report("settings/routing_layers", layers.endswith("-" + TOP_LAYER), f"signals on {layers}")
    halo = float(setting(floorplan, r"^set halo ([\d.]+)"))
    report("settings/halo", halo > 0, f"{halo:g} um around the macros")
    return halo


def check_floorplan(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    value = utilization(block)
    report("floorplan/utilization", abs(value - TARGET_UTILIZATION) <= UTILIZATION_BAND,
           f"{value:.2f}% of the core, target {TARGET_UTILIZATION:.0f}% within {UTILIZATION_BAND:g}")
    ratio = die.dx() / die.dy()
    report("floorplan/outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
           f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, ratio {ratio:.3f}")
    return die, block.getCoreArea()


def check_placed(block, floorplan_die, floorplan_core, halo, plain_patterns):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    die = block.getDieArea()
    core = block.getCoreArea()
    middle = (die.xMin() + die.xMax()) / 2

    # Outline
    same = corners(die) == corners(floorplan_die) and corners(core) == corners(floorplan_core)
    report("placed/outline", same, "die and core equal the floorplan's" if same else "die or core differs from the floorplan's")
    value = utilization(block)
    report("placed/utilization", value <= PLACED_UTILIZATION_CEILING, f"{value:.2f}% after placement, ceiling {PLACED_UTILIZATION_CEILING:.0f}%")

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macros/count", len(macros) == 2, f"{len(macros)} macros")
    for inst in macros:
        box = inst.getBBox()
        report(f"macros/{inst.getName()}/orientation", inst.getOrient() == "R0", inst.getOrient())
        report(f"macros/{inst.getName()}/north", box.yMax() == core.yMax(),
               f"top edge {box.yMax() / dbu:.2f} um, core top {core.yMax() / dbu:.2f} um")
        report(f"macros/{inst.getName()}/fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), inst.getPlacementStatus())
    low = [inst for inst in macros if inst.getName().endswith("u_low")]
    high = [inst for inst in macros if inst.getName().endswith("u_high")]
    if len(low) == 1 and len(high) == 1:
        report("macros/low_word_west", low[0].getBBox().xMax() <= high[0].getBBox().xMin(),
               f"{low[0].getName()} west of {high[0].getName()}")
    else:
        report("macros/low_word_west", False, "no single u_low and u_high pair")

    # Halos
    margin = int(round(halo * dbu))
    keep_outs = [grown(inst.getBBox(), margin) for inst in macros]
    rows = [row for row in block.getRows() if any(intersects(row.getBBox(), zone) for zone in keep_outs)]
    report("halos/rows", not rows, f"{len(rows)} rows within {halo:g} um of a macro")
    cells = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and any(intersects(inst.getBBox(), zone) for zone in keep_outs)]
    report("halos/cells", not cells, f"{len(cells)} cells within {halo:g} um of a macro" + (f", first {cells[0]}" if cells else ""))

    # Routing layers
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    report("layers/signal", top is not None and top.getName() == TOP_LAYER,
           f"signals up to {top.getName() if top else 'none'}")

    # Pins
    misplaced = []
    signal_pins = 0
    for term in block.getBTerms():
        name = term.getName()
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for box in boxes}
            report(f"pins/{name}", layers == {SUPPLY_PIN_LAYER}, f"supply pins on {', '.join(sorted(layers)) or 'nothing'}")
            continue
        signal_pins += 1
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = boxes[0]
        centre = (box.xMin() + box.xMax()) / 2
        if box.yMin() != die.yMin():
            misplaced.append(f"{name} off the south edge")
        elif box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
            misplaced.append(f"{name} on {box.getTechLayer().getName()}")
        elif name == "clk":
            report("pins/clk", abs(centre - middle) <= CLOCK_OFFSET_UM * dbu,
                   f"x {centre / dbu:.2f} um, middle of the south edge {middle / dbu:.2f} um")
        elif name.startswith("tile_") and centre >= middle:
            misplaced.append(f"{name} east of the middle")
        elif name.startswith("pix_") and centre <= middle:
            misplaced.append(f"{name} west of the middle")
    report("pins/sides", not misplaced,
           f"{signal_pins - len(misplaced)} of {signal_pins} signal pins on the south edge with tile_* west and pix_* east"
           + (f", {', '.join(misplaced[:3])}" if misplaced else ""))

    # Scan flops
    # Only the storage arrays in the flow's list may stay plain, and each
    # expression there must match at least one of them.
    plain = [inst.getName().replace("\\", "") for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None]
    stray = [name for name in plain if not any(pattern.search(name) for pattern in plain_patterns)]
    unused = [pattern.pattern for pattern in plain_patterns if not any(pattern.search(name) for name in plain)]
    report("scan/swapped", not stray and not unused and len(scan) > 0,
           f"{len(scan)} scan flops, {len(plain) - len(stray)} plain flops in the listed storage arrays"
           + (f", {len(stray)} plain flops outside them, first {stray[0]}" if stray else "")
           + (f", no plain flop matches {unused[0]}" if unused else ""))
    enable = block.findNet("scan_en")
    unenabled = [inst.getName() for inst in scan if not reaches_port(inst.findITerm("SCE").getNet(), "scan_en")]
    report("scan/enable", enable is not None and not unenabled,
           f"{len(scan) - len(unenabled)} of {len(scan)} scan enables reach scan_en")

    # Scan chains
    seen = set()
    for bit in range(CHAINS):
        length, end = trace_chain(block, bit, seen)
        report(f"scan/chain{bit}", end == f"scan_out[{bit}]" and 0 < length <= LONGEST_CHAIN,
               f"scan_in[{bit}] through {length} flops to {end}")
    report("scan/covered", len(seen) == len(scan), f"{len(seen)} of {len(scan)} scan flops on a chain")


def through_buffers(net):
    # Follow a net forward through buffers to its loads and ports
    loads = []
    ports = [term.getName() for term in net.getBTerms()]
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        master = term.getInst().getMaster()
        if master.getName().startswith("sg13g2_buf_") or master.getName().startswith("sg13g2_dlygate"):
            output = [other for other in term.getInst().getITerms() if other.isOutputSignal()]
            if output and output[0].getNet() is not None:
                more_loads, more_ports = through_buffers(output[0].getNet())
                loads += more_loads
                ports += more_ports
        else:
            loads.append(term)
    return loads, ports


def reaches_port(net, port):
    # Follow a net back through buffers to a port
    while net is not None:
        if any(term.getName() == port for term in net.getBTerms()):
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return False
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def trace_chain(block, bit, seen):
    port = block.findBTerm(f"scan_in[{bit}]")
    if port is None or port.getNet() is None:
        return 0, "nothing"
    net = port.getNet()
    length = 0
    while True:
        loads, ports = through_buffers(net)
        ends = [name for name in ports if name.startswith("scan_out")]
        if ends:
            return length, ends[0]
        following = [term for term in loads if term.getMTerm().getName() == "SCD"]
        if len(following) != 1:
            return length, f"{len(following)} next flops"
        inst = following[0].getInst()
        if inst.getName() in seen:
            return length, f"a loop at {inst.getName()}"
        seen.add(inst.getName())
        length += 1
        output = inst.findITerm("Q")
        net = output.getNet() if output is not None else None
        if net is None:
            return length, f"an open output at {inst.getName()}"


def read_plain_list(path):
    # One regular expression a line over instance names without their escapes
    if not path.is_file():
        report("scan/plain_list", False, f"missing {path}")
        return []
    patterns = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            patterns.append(re.compile(line))
    report("scan/plain_list", bool(patterns), f"{len(patterns)} storage arrays listed in {path}")
    return patterns


def main():
    parser = argparse.ArgumentParser(description="Hold the lane's floorplan, placed database and flow settings to the floorplan and scan targets.")
    parser.add_argument("--floorplan", default="build/rie_lane/2_floorplan.odb", help="database after the floorplan stage")
    parser.add_argument("--placed", default="build/rie_lane/4_place.odb", help="placed database")
    parser.add_argument("--flow", default="flow/rie_lane", help="folder of the lane's flow scripts")
    parser.add_argument("--open", action="append", default=[], metavar="ITEM",
                        help="item pattern listed as open in signoff/pending; it must fail, and is then not counted")
    arguments = parser.parse_args(sys.argv[1:])

    print(f"floorplan_check: settings from {arguments.flow}")
    halo = check_settings(Path(arguments.flow))
    print(f"floorplan_check: floorplan {arguments.floorplan}")
    _, block = open_block(arguments.floorplan)
    die, core = check_floorplan(block)
    print(f"floorplan_check: placed {arguments.placed}")
    _, block = open_block(arguments.placed)
    check_placed(block, die, core, halo, read_plain_list(Path(arguments.flow) / "plain_flops.txt"))

    # Set aside the items listed as open, each of which must still fail
    counted = list(failures)
    for pattern in arguments.open:
        matched = [name for name in failures if fnmatch.fnmatch(name, pattern)]
        if not matched:
            report(f"open/{pattern}", False, "listed as open but nothing fails under it: remove it from the list")
            counted.append(f"open/{pattern}")
        for name in matched:
            if name in counted:
                print(f"floorplan_check: OPEN {name}: listed in signoff/pending")
                counted.remove(name)

    if counted:
        print(f"floorplan_check: FAIL, {len(counted)} items")
        leave(1)
    if len(counted) != len(failures):
        print(f"floorplan_check: OPEN, {len(failures)} items listed as open")
        leave(0)
    print("floorplan_check: PASS")
    leave(0)


if __name__ == "__main__":
    main()
