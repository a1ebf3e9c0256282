#!/usr/bin/env python3
# Supply current density

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import leave, open_block

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
ORIENTS = {"R0": (1, 1), "R180": (-1, -1), "MX": (1, -1), "MY": (-1, 1)}


def fail(message):
    print(f"current_density: FAIL: {message}")
    leave(1)


def read_limits(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing technology LEF {path}")
    text = re.sub(r"#[^\n]*", "", path.read_text(errors="replace"))

    # Keep the layer order, which puts each cut layer between its metals
    layers = []
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        entries = re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if not entries:
            continue
        values = entries[0].split()
        if len(entries) > 1 or len(values) != 1:
            fail(f"{path}: layer {name} gives its current density as a table, which this check cannot read")
        limits[name] = float(values[0])

    routing = [name for name, kind in layers if kind == "ROUTING"]
    if not routing or not limits:
        fail(f"{path} gives no routing layer or no DCCURRENTDENSITY")

    # Name the cut layer between each pair of metals
    cuts = {}
    for index, (name, kind) in enumerate(layers):
        if kind == "CUT" and 0 < index < len(layers) - 1:
            below, above = layers[index - 1], layers[index + 1]
            if below[1] == "ROUTING" and above[1] == "ROUTING":
                cuts[frozenset((below[0], above[0]))] = name
    return limits, cuts


class Shapes:
    """Wire boxes and vias of one supply net, bucketed by position."""

    def __init__(self, units):
        self.units = units
        self.size = int(BUCKET_UM * units)
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)

    def buckets(self, box):
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                yield column, row

    def add_wire(self, layer, box):
        for key in self.buckets(box):
            self.wires[layer, key].append(box)

    def add_via(self, cut_layer, box, cuts):
        for key in self.buckets(box):
            self.vias[cut_layer, key].append((box, cuts))

    def key(self, point):
        return point[0] // self.size, point[1] // self.size

    def wires_at(self, layer, point):
        return [box for box in self.wires[layer, self.key(point)] if inside(point, box)]

    def vias_at(self, cut_layer, point):
        return [entry for entry in self.vias[cut_layer, self.key(point)] if inside(point, entry[0])]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def via_cuts(shape, cut_layers):
    via = shape.getTechVia() or shape.getBlockVia()
    if via is None:
        fail(f"a via of {shape.getSWire().getNet().getName()} has no definition")
    counted = defaultdict(int)
    for part in via.getBoxes():
        layer = part.getTechLayer()
        if layer is not None and layer.getName() in cut_layers:
            counted[layer.getName()] += 1
    return counted


def placed(instance, box):
    orient = instance.getOrient()
    if orient not in ORIENTS:
        fail(f"{instance.getName()} has orientation {orient}, which this check cannot place")
    x_sign, y_sign = ORIENTS[orient]
    x_origin, y_origin = instance.getOrigin()
    xs = sorted(x_origin + x_sign * x for x in (box[0], box[2]))
    ys = sorted(y_origin + y_sign * y for y in (box[1], box[3]))
    return (xs[0], ys[0], xs[1], ys[1])


def collect_shapes(block, net_name, cut_layers):
    net = block.findNet(net_name)
    if net is None:
        fail(f"{block.getName()} has no net {net_name}")
    shapes = Shapes(block.getDbUnitsPerMicron())

    # Take the net's special wires and vias
    for wire in net.getSWires():
        for shape in wire.getWires():
            if not shape.isVia():
                shapes.add_wire(shape.getTechLayer().getName(), box_of(shape))
                continue
            for cut_layer, number in via_cuts(shape, cut_layers).items():
                shapes.add_via(cut_layer, box_of(shape), number)

    # Take the supply pins of the instances on the net
    for terminal in net.getITerms():
        instance = terminal.getInst()
        for pin in terminal.getMTerm().getMPins():
            for geometry in pin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or geometry.isVia():
                    continue
                box = (geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
                shapes.add_wire(layer.getName(), placed(instance, box))
    return shapes


def read_segments(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            try:
                first = (row[0].strip(), float(row[1]), float(row[2]))
                second = (row[3].strip(), float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{','.join(row)}'")
            yield number, first, second, current


def judge_net(path, block, limits, cuts, minimum_widths):
    net_name = Path(path).name.split(".current.csv")[0]
    cut_layers = set(cuts.values())
    shapes = collect_shapes(block, net_name, cut_layers)
    units = block.getDbUnitsPerMicron()

    def point(node):
        return round(node[1] * units), round(node[2] * units)

    # Judge each segment against its layer's limit
    worst = {}
    over = []
    estimated = defaultdict(int)
    connections = 0
    strongest = 0.0
    count = 0
    for number, first, second, current in read_segments(path):
        count += 1
        milliamps = current * 1e3
        if first[0] == second[0] and first[1] != second[1] and first[2] != second[2]:
            # The solver joins each instance's supply pin to the nearest grid node by a slanted resistor, which is no wire.
            connections += 1
            strongest = max(strongest, milliamps)
            continue
        if first[0] == second[0]:
            layer = first[0]
            if layer not in limits:
                fail(f"{path}:{number}: layer {layer} has no current limit in the technology LEF")
            horizontal = first[2] == second[2]
            candidates = [box for box in shapes.wires_at(layer, point(first)) if inside(point(second), box)]
            if candidates:
                width = max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in candidates) / units
            else:
                # Judge a segment on no known shape at the layer's minimum width, which can only overstate it.
                width = minimum_widths[layer]
                estimated[layer] += 1
            density = milliamps / width
            where = f"{layer} ({first[1]:g}, {first[2]:g}) to ({second[1]:g}, {second[2]:g}), {width:g} um wide"
        else:
            layer = cuts.get(frozenset((first[0], second[0])))
            if layer is None or layer not in limits:
                fail(f"{path}:{number}: no cut layer with a current limit joins {first[0]} and {second[0]}")
            found = shapes.vias_at(layer, point(second)) or shapes.vias_at(layer, point(first))
            if found:
                number_of_cuts = max(entry[1] for entry in found)
            else:
                # Judge a via that no layout shape matches as a single cut, which can only overstate it.
                number_of_cuts = 1
                estimated[layer] += 1
            density = milliamps / number_of_cuts
            where = f"{layer} at ({second[1]:g}, {second[2]:g}), {number_of_cuts} cuts"
        share = density / limits[layer]
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, density, where)
        if share > 1.0:
            over.append((share, density, where))
    if count == 0:
        fail(f"{path} holds no segment")

    # Report each layer's worst segment
    unmatched = ", ".join(f"{number} on {layer}" for layer, number in sorted(estimated.items())) or "none"
    print(f"current_density: {net_name}: {count} segments, judged without their layout shape: {unmatched}")
    print(f"current_density: {net_name}: {connections} joins to instance pins, not judged, strongest {strongest:.4g} mA")
    for layer, (share, density, where) in sorted(worst.items(), key=lambda item: -item[1][0]):
        unit = "mA per cut" if layer in cut_layers else "mA/um"
        print(f"current_density: {net_name} {layer}: worst {density:.4g} {unit} of {limits[layer]:g} ({100 * share:.1f}%) at {where}")
    for share, density, where in sorted(over, reverse=True)[:20]:
        print(f"current_density: {net_name}: over the limit by {100 * (share - 1):.1f}% at {where}")
    return len(over)


def main():
    parser = argparse.ArgumentParser(description="Hold each supply segment of signoff's ir analysis to the technology LEF's DC current limits.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files from signoff's ir folder")
    parser.add_argument("--layout", required=True, help="the database or DEF that the currents were found on")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF layout")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    arguments = parser.parse_args()

    limits, cuts = read_limits(arguments.tech_lef)
    print(f"current_density: limits {', '.join(f'{name} {value:g}' for name, value in limits.items())}")
    for path in arguments.currents:
        if not Path(path).is_file():
            fail(f"missing current file {path}")
    _, block = open_block(arguments.layout, arguments.lef)
    minimum_widths = {layer.getName(): layer.getWidth() / block.getDbUnitsPerMicron()
                      for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}

    over = 0
    for path in arguments.currents:
        print(f"current_density: reading {path}")
        over += judge_net(path, block, limits, cuts, minimum_widths)
    if over:
        fail(f"{over} segments over their current limit")
    print(f"current_density: PASS, {len(arguments.currents)} nets within the technology LEF's limits")
    leave(0)


if __name__ == "__main__":
    main()
