#!/usr/bin/env python3
# Floorplan record tables

import argparse
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    print("floorplan_record: FAIL: run with openroad -python, which provides odb")
    sys.exit(1)

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import fail, leave, open_block

# Port groups by interface, in the order of the record
INTERFACES = {
    "rie_lane": [
        ("Clock", ["clk"]),
        ("Reset", ["rst_n"]),
        ("Tile link", ["tile_"]),
        ("Pixel link", ["pix_"]),
        ("Configuration bus", ["cfg_"]),
        ("Status", ["status_"]),
        ("Scan chains", ["scan_in", "scan_out"]),
        ("Test control", ["scan_en", "test_mode"]),
    ],
    "rie_top": [
        ("Core clock", ["clk"]),
        ("Core reset", ["rst_n"]),
        ("DMA stream", ["s_axis_", "dma_credit"]),
        ("AXI4 write", ["m_axi_"]),
        ("APB", ["apb_", "irq", "pclk", "presetn"]),
        ("Scan chains", ["scan_in", "scan_out"]),
        ("Test control", ["scan_en", "test_mode"]),
    ],
}
SUPPLY_NETS = ("VDD", "VSS")


def micron(value, dbu):
    return f"{value / dbu:,.2f}"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        first = True
        for cell in row:
            text = str(cell) if str(cell) else " "
            lines.append(f"   {'* -' if first else '  -'} {text}")
            first = False
    lines.append("")
    return lines


def literal(name):
    return f"``{name}``"


def is_physical(master):
    name = master.getName()
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or "fill" in name or "decap" in name


def box_gap(first, second):
    dx = max(0, max(first.xMin(), second.xMin()) - min(first.xMax(), second.xMax()))
    dy = max(0, max(first.yMin(), second.yMin()) - min(first.yMax(), second.yMax()))
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


def outline_section(block, dbu):
    die = block.getDieArea()
    core = block.getCoreArea()
    rows = [
        ["Die", f"{micron(die.dx(), dbu)} x {micron(die.dy(), dbu)}", f"({micron(die.xMin(), dbu)}, {micron(die.yMin(), dbu)})",
         f"{die.dx() / die.dy():.3f}:1"],
        ["Core", f"{micron(core.dx(), dbu)} x {micron(core.dy(), dbu)}", f"({micron(core.xMin(), dbu)}, {micron(core.yMin(), dbu)})",
         f"margins {micron(core.xMin() - die.xMin(), dbu)} west and east, {micron(core.yMin() - die.yMin(), dbu)} south and north"],
    ]
    print(f"floorplan_record: die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
    return table("Outline", ["Box", "Size (um)", "Lower left (um)", "Note"], rows, [12, 25, 20, 43])


def area_section(block, dbu):
    core = block.getCoreArea()
    macros = 0
    cells = 0
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif is_physical(master):
            physical += area
        else:
            cells += area
    core_area = core.dx() * core.dy()
    square = dbu * dbu
    free = core_area - macros - cells - physical
    rows = [
        ["Core", f"{core_area / square:,.0f}", "100.00"],
        ["Macros", f"{macros / square:,.0f}", f"{100.0 * macros / core_area:.2f}"],
        ["Cells, physical-only cells left out", f"{cells / square:,.0f}", f"{100.0 * cells / core_area:.2f}"],
        ["Fill, decap, tap and antenna cells", f"{physical / square:,.0f}", f"{100.0 * physical / core_area:.2f}"],
        ["Free", f"{free / square:,.0f}", f"{100.0 * free / core_area:.2f}"],
    ]
    print(f"floorplan_record: macros and cells take {100.0 * (macros + cells) / core_area:.2f}% of the core")
    return table("Core area", ["Part", "Area (um2)", "Share of the core (%)"], rows, [50, 25, 25])


def rows_section(block, dbu):
    rows = block.getRows()
    if not rows:
        fail("the database has no rows")
    sites = Counter()
    orients = Counter()
    lines = set()
    site_count = 0
    for row in rows:
        site = row.getSite()
        sites[(site.getName(), site.getWidth(), site.getHeight())] += 1
        orients[row.getOrient()] += 1
        lines.add(row.getOrigin()[1])
        site_count += row.getSiteCount()
    body = []
    for (name, width, height), count in sorted(sites.items()):
        body.append([literal(name), f"{micron(width, dbu)} x {micron(height, dbu)}", f"{len(lines):,}", f"{count:,}",
                     ", ".join(f"{orient} {number:,}" for orient, number in sorted(orients.items())), f"{site_count:,}"])
    print(f"floorplan_record: {len(rows)} row segments on {len(lines)} lines")
    return table("Rows and sites", ["Site", "Site size (um)", "Rows", "Row segments", "Segments by orientation", "Sites"], body)


def macro_section(block, dbu):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    if not macros:
        return [], ["No macro is placed at this level.", ""]
    rows = list(block.getRows())
    body = []
    for inst in macros:
        box = inst.getBBox()
        clearance = min(box_gap(box, row.getBBox()) for row in rows) if rows else 0
        body.append([literal(inst.getName()), literal(inst.getMaster().getName()),
                     f"({micron(box.xMin(), dbu)}, {micron(box.yMin(), dbu)})", inst.getOrient(),
                     f"{micron(box.getDX(), dbu)} x {micron(box.getDY(), dbu)}", micron(clearance, dbu),
                     inst.getPlacementStatus()])
    print(f"floorplan_record: {len(macros)} macros")
    lines = table("Macros", ["Instance", "Master", "Lower left (um)", "Orientation", "Size (um)", "Row clearance (um)", "Status"],
                  body, [24, 24, 16, 8, 14, 8, 6])

    # Channels to the nearest macro east and south
    channels = []
    for inst in macros:
        box = inst.getBBox()
        east = [(other.getBBox().xMin() - box.xMax(), other) for other in macros
                if other.getBBox().xMin() >= box.xMax() and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
        south = [(box.yMin() - other.getBBox().yMax(), other) for other in macros
                 if other.getBBox().yMax() <= box.yMin() and other.getBBox().xMin() < box.xMax() and box.xMin() < other.getBBox().xMax()]
        for side, found in (("east", east), ("south", south)):
            if found:
                gap, other = min(found, key=lambda item: item[0])
                channels.append([literal(inst.getName()), side, literal(other.getName()), micron(gap, dbu)])
    if channels:
        lines += table("Channels between macros", ["Macro", "Side", "Neighbour", "Gap (um)"], channels, [40, 10, 40, 10])
    return macros, lines


def side_of(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides or ["inside"]


def pin_section(block, dbu, level):
    die = block.getDieArea()
    groups = defaultdict(list)
    signal_terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    for term in signal_terms:
        name = term.getName()
        for interface, prefixes in INTERFACES[level]:
            if any(name == prefix or name.startswith(prefix + "[") or prefix.endswith("_") and name.startswith(prefix)
                   for prefix in prefixes):
                groups[interface].append(term)
                break
        else:
            fail(f"port {name} belongs to no interface of {level}")
    body = []
    for interface, _ in INTERFACES[level]:
        terms = groups.get(interface, [])
        if not terms:
            fail(f"no port of the interface '{interface}' in {level}")
        sides = Counter()
        layers = Counter()
        xs = []
        ys = []
        for term in terms:
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            if not boxes:
                fail(f"port {term.getName()} has no pin shape")
            box = boxes[0]
            for side in side_of(box, die):
                sides[side] += 1
            layers[box.getTechLayer().getName()] += 1
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
        side_text = ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
        layer_text = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        if all(side in ("south", "north") for side in sides):
            place = f"x {micron(min(xs), dbu)} to {micron(max(xs), dbu)}"
        elif all(side in ("west", "east") for side in sides):
            place = f"y {micron(min(ys), dbu)} to {micron(max(ys), dbu)}"
        else:
            place = f"x {micron(min(xs), dbu)} to {micron(max(xs), dbu)}, y {micron(min(ys), dbu)} to {micron(max(ys), dbu)}"
        if len(terms) == 1:
            place = f"({micron(xs[0], dbu)}, {micron(ys[0], dbu)})"
        body.append([interface, f"{len(terms):,}", side_text, layer_text, place])
    print(f"floorplan_record: {len(signal_terms)} signal pins in {len(body)} interfaces")
    return table("Signal pins by interface (pin centres)", ["Interface", "Pins", "Sides", "Layers", "Place (um)"], body,
                 [20, 8, 16, 22, 34])


def supply_pin_section(block, dbu):
    body = []
    for net_name in SUPPLY_NETS:
        term = block.findBTerm(net_name)
        if term is None:
            fail(f"no supply pin {net_name}")
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"supply pin {net_name} has no shape")
        by_layer = defaultdict(list)
        for box in boxes:
            by_layer[box.getTechLayer().getName()].append(box)
        for layer, shapes in sorted(by_layer.items()):
            upright = sum(1 for box in shapes if box.getDY() >= box.getDX())
            widths = sorted({min(box.getDX(), box.getDY()) for box in shapes})
            centres = sorted({(box.xMin() + box.xMax()) // 2 if box.getDY() >= box.getDX() else (box.yMin() + box.yMax()) // 2
                              for box in shapes})
            steps = Counter(second - first for first, second in zip(centres, centres[1:]))
            pitch = micron(steps.most_common(1)[0][0], dbu) if steps else ""
            direction = "north-south" if upright * 2 >= len(shapes) else "east-west"
            body.append([net_name, layer, f"{len(shapes):,}", direction, ", ".join(micron(width, dbu) for width in widths),
                         pitch, f"{micron(centres[0], dbu)} to {micron(centres[-1], dbu)}"])
    print(f"floorplan_record: supply pins on {len(body)} net and layer pairs")
    return table("Supply pins", ["Net", "Layer", "Shapes", "Direction", "Width (um)", "Pitch (um)", "Centres (um)"], body)


def grid_section(block, dbu, macros):
    masters = {}
    for inst in macros:
        masters[inst.getName()] = inst.getMaster().getName()
    groups = defaultdict(lambda: {"centres": set(), "length": 0})
    for net_name in SUPPLY_NETS:
        net = block.findNet(net_name)
        if net is None or not net.getSWires():
            fail(f"supply net {net_name} has no grid")
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                upright = wire.getDY() > wire.getDX()
                width = wire.getDX() if upright else wire.getDY()
                length = wire.getDY() if upright else wire.getDX()

                # Leave out the pads of via stacks
                if length < 10 * width:
                    continue
                centre = (wire.xMin() + wire.xMax()) // 2 if upright else (wire.yMin() + wire.yMax()) // 2
                where = "core"
                for inst in macros:
                    box = inst.getBBox()
                    if box.xMin() <= wire.xMin() and wire.xMax() <= box.xMax() and box.yMin() <= wire.yMin() and wire.yMax() <= box.yMax():
                        where = f"over {literal(masters[inst.getName()])}"
                        break
                key = (wire.getTechLayer().getRoutingLevel(), wire.getTechLayer().getName(), upright, width, where)
                groups[key]["centres"].add((net_name, centre))
                groups[key]["length"] += length
    body = []
    for (level, layer, upright, width, where), found in sorted(groups.items()):
        counts = Counter(net for net, _ in found["centres"])
        steps = Counter()
        for net_name in SUPPLY_NETS:
            centres = sorted(centre for net, centre in found["centres"] if net == net_name)
            steps.update(second - first for first, second in zip(centres, centres[1:]))
        pitch = micron(steps.most_common(1)[0][0], dbu) if steps else ""
        body.append([layer, "north-south" if upright else "east-west", micron(width, dbu), where,
                     f"{counts['VDD']:,} and {counts['VSS']:,}", pitch, f"{found['length'] / dbu / 1000.0:,.1f}"])
    print(f"floorplan_record: grid of {len(body)} strap groups")
    return table("Power grid straps (VDD and VSS)",
                 ["Layer", "Direction", "Width (um)", "Place", "Straps, VDD and VSS", "Pitch, one net (um)", "Length (mm)"], body)


def region_section(block, dbu):
    body = []
    for region in block.getRegions():
        boxes = "; ".join(f"({micron(box.xMin(), dbu)}, {micron(box.yMin(), dbu)}) to ({micron(box.xMax(), dbu)}, {micron(box.yMax(), dbu)})"
                          for box in region.getBoundaries())
        members = sum(len(group.getInsts()) for group in region.getGroups())
        body.append([literal(region.getName()), region.getRegionType(), boxes, f"{members:,}"])
    print(f"floorplan_record: {len(body)} regions")
    if not body:
        return ["The final database holds no region or fence.", ""]
    return table("Regions and fences", ["Region", "Type", "Boxes (um)", "Cells"], body)


def clock_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def clock_sinks(net, seen=None):
    # Count the clock pins below a net, through buffers, delay cells and gates
    seen = set() if seen is None else seen
    sinks = Counter()
    for iterm in clock_loads(net):
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            sinks[master.getName()] += 1
            continue
        if master.isSequential() and master.findMTerm("GCLK") is None:
            sinks["registers"] += 1
            continue
        if master.findMTerm("GCLK") is not None:
            sinks["clock gates"] += 1
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                sinks += clock_sinks(output.getNet(), seen)
    return sinks


def sink_text(sinks):
    return ", ".join(f"{count:,} {name if ' ' in name or name == 'registers' else literal(name)}" for name, count in sorted(sinks.items()))


def clock_section(block, dbu):
    term = block.findBTerm("clk")
    if term is None or term.getNet() is None:
        fail("no clk pin on a net")
    box = [box for pin in term.getBPins() for box in pin.getBoxes()][0]
    net = term.getNet()
    first = [iterm.getInst() for iterm in clock_loads(net)]
    if len(first) > 8:
        driven = f"{len(first):,} cells directly, as no tree is built yet"
    else:
        driven = ", ".join(f"{literal(inst.getName())} ({literal(inst.getMaster().getName())})" for inst in first)
    lines = [f"The ``clk`` pin is at ({micron((box.xMin() + box.xMax()) // 2, dbu)}, {micron((box.yMin() + box.yMax()) // 2, dbu)}) um "
             f"on {box.getTechLayer().getName()} and drives {driven}. Below it are {sink_text(clock_sinks(net))}.", ""]

    # Trunk buffers and taps
    trunk = sorted((inst for inst in block.getInsts() if inst.getName().startswith(("clock_trunk_", "clock_tap_"))),
                   key=lambda inst: inst.getName())
    delays = Counter()
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("clock_delay_") and not name.startswith("clock_delay_sram_"):
            delays[name[len("clock_delay_"):].rsplit("_", 1)[0]] += 1
    if not trunk:
        print("floorplan_record: no clock trunk")
        return lines + ["The level has no clock trunk. The tree builder builds the whole tree from the pin.", ""]
    body = []
    for inst in trunk:
        location = inst.getLocation()
        output = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
        name = inst.getName()
        group = name[len("clock_tap_"):] if name.startswith("clock_tap_") else ""
        body.append([literal(name), literal(inst.getMaster().getName()), f"({micron(location[0], dbu)}, {micron(location[1], dbu)})",
                     f"{len(clock_loads(output)):,}", f"{delays[group]:,}" if group else "",
                     sink_text(clock_sinks(output)) if group else ""])
    print(f"floorplan_record: clock trunk of {len(trunk)} buffers")
    return lines + table("Clock trunk buffers and taps", ["Buffer", "Master", "Place (um)", "Fanout", "Delay cells ahead", "Clock pins below a tap"],
                         body, [24, 16, 18, 8, 10, 24])


def main():
    parser = argparse.ArgumentParser(description="Write a level's floorplan tables from its final database")
    parser.add_argument("level", choices=sorted(INTERFACES))
    parser.add_argument("database")
    parser.add_argument("output")
    arguments = parser.parse_args()

    print(f"floorplan_record: reading {arguments.database}")
    _, block = open_block(arguments.database, [])
    if block.getName() != arguments.level:
        fail(f"{arguments.database} holds {block.getName()}, not {arguments.level}")
    dbu = block.getDbUnitsPerMicron()

    source = os.path.relpath(arguments.database) if not os.path.relpath(arguments.database).startswith("..") else arguments.database
    lines = [f".. Generated by scripts/floorplan_record.py from {source} "
             f"(make floorplan-record). Edit the script, not this file.", ""]
    lines += outline_section(block, dbu)
    lines += area_section(block, dbu)
    lines += rows_section(block, dbu)
    macros, macro_lines = macro_section(block, dbu)
    lines += macro_lines
    lines += pin_section(block, dbu, arguments.level)
    lines += supply_pin_section(block, dbu)
    lines += grid_section(block, dbu, macros)
    lines += region_section(block, dbu)
    lines += clock_section(block, dbu)

    Path(arguments.output).write_text("\n".join(lines).rstrip() + "\n")
    print(f"floorplan_record: wrote {arguments.output}")
    leave(0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
