#!/usr/bin/env python3
"""Holds each supply segment of a static IR run to the technology LEF's DC current density limits."""

import argparse
import csv
import json
import math
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# supply shapes of the database, as layer, box in um, and for vias the cut count
DUMP = r"""
import json, os, odb
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CHECK_EM_ODB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
shapes = []

def box_of(box):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]

for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                counts = {}
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
                if via.hasParams() if hasattr(via, "hasParams") else False:
                    params = via.getViaParams()
                    counts = {params.getCutLayer().getName(): params.getNumCutRows() * params.getNumCutCols()}
                for name, cuts in counts.items():
                    shapes.append({"net": net.getName(), "layer": name, "box": box_of(box), "cuts": cuts})
            else:
                shapes.append({"net": net.getName(), "layer": box.getTechLayer().getName(), "box": box_of(box)})
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                shapes.append({"net": net.getName(), "layer": layer.getName(),
                               "box": [rect.xMin() / units, rect.yMin() / units, rect.xMax() / units, rect.yMax() / units]})
with open(os.environ["CHECK_EM_OUT"], "w") as stream:
    json.dump(shapes, stream)
"""

BUCKET = 20.0
SNAP = 0.002
# The IR solver puts a via's two nodes on the grid of each layer, not inside the via: at the top, a
# TopVia2 onto a partition's TopMetal1 pin had its nodes 2 to 5 um off the via's box. A via segment
# whose nodes lie on no via takes the nearest via of its cut layer within VIA_REACH of the box the
# two nodes span, and the check counts these matches.
VIA_REACH = 5.0


def lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer, and the layer order and types, from the technology LEF."""
    text = re.sub(r"#.*", "", Path(path).read_text())
    limits, kinds, order = {}, {}, []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        kinds[name] = kind.group(1)
        order.append(name)
        found = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        if found:
            limits[name] = float(found.group(1))
    return limits, kinds, order


def dump_shapes(odb_path, out_path):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise SystemExit("FAIL  openroad not found")
    script = Path(out_path).with_suffix(".py")
    script.write_text(DUMP)
    environment = dict(os.environ, CHECK_EM_ODB=str(odb_path), CHECK_EM_OUT=str(out_path))
    result = subprocess.run([openroad, "-no_splash", "-exit", "-python", str(script)], env=environment,
                            capture_output=True, text=True)
    if result.returncode or not Path(out_path).is_file():
        raise SystemExit(f"FAIL  shape dump crashed (exit {result.returncode}): {result.stderr[-1500:]}")
    return json.loads(Path(out_path).read_text())


class Index:
    """Shapes of one net by layer, in square buckets."""

    def __init__(self, shapes):
        self.buckets = defaultdict(list)
        for shape in shapes:
            left, bottom, right, top = shape["box"]
            for column in range(int(left // BUCKET), int(right // BUCKET) + 1):
                for row in range(int(bottom // BUCKET), int(top // BUCKET) + 1):
                    self.buckets[(shape["layer"], column, row)].append(shape)

    def near(self, layer, points, reach):
        """Vias of the layer within reach of the box spanned by the points, nearest to its centre first."""
        left = min(x for x, _ in points) - reach
        right = max(x for x, _ in points) + reach
        bottom = min(y for _, y in points) - reach
        top = max(y for _, y in points) + reach
        centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
        found = {}
        for column in range(int(left // BUCKET), int(right // BUCKET) + 1):
            for row in range(int(bottom // BUCKET), int(top // BUCKET) + 1):
                for shape in self.buckets.get((layer, column, row), []):
                    box = shape["box"]
                    if "cuts" in shape and box[0] <= right and box[2] >= left and box[1] <= top and box[3] >= bottom:
                        found[id(shape)] = shape

        def distance(shape):
            box = shape["box"]
            return abs((box[0] + box[2]) / 2 - centre_x) + abs((box[1] + box[3]) / 2 - centre_y)
        return sorted(found.values(), key=distance)

    def holding(self, layer, *points):
        x, y = points[0]
        found = []
        for shape in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), []):
            left, bottom, right, top = shape["box"]
            if all(left - SNAP <= px <= right + SNAP and bottom - SNAP <= py <= top + SNAP for px, py in points):
                found.append(shape)
        return found


def check_net(path, index, limits, kinds, order, report):
    """Each row is a resistor between two grid nodes, with its current in amperes."""
    rows = 0
    unknown = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) < 7 or "Current" not in header[6]:
            report["failures"].append(f"{path}: not a current file (header {header})")
            return
        for row in reader:
            rows += 1
            layer_a, x_a, y_a, layer_b, x_b, y_b, amperes = row[:7]
            points = [(float(x_a), float(y_a)), (float(x_b), float(y_b))]
            milliamps = abs(float(amperes)) * 1e3
            if layer_a == layer_b:
                layer = layer_a
                # The widest shape that holds both nodes carries the segment. Inside a cell's pin of several
                # rectangles the narrower end counts.
                shapes = index.holding(layer, *points)
                ends = [shapes] if shapes else [index.holding(layer, point) for point in points]
                if not all(ends):
                    unknown.append(f"{layer} {points}")
                    continue
                width = min(max(min(shape["box"][2] - shape["box"][0], shape["box"][3] - shape["box"][1]) for shape in end)
                            for end in ends)
                limit = limits.get(layer)
                capacity = None if limit is None else limit * width
                what = f"{layer} {width:g} um wide"
            else:
                low, high = sorted((layer_a, layer_b), key=order.index)
                cuts_between = [name for name in order[order.index(low) + 1:order.index(high)] if kinds[name] == "CUT"]
                if len(cuts_between) != 1:
                    unknown.append(f"{layer_a}-{layer_b} at {points[0]}")
                    continue
                layer = cuts_between[0]
                shapes = [shape for point in points for shape in index.holding(layer, point) if "cuts" in shape]
                if not shapes:
                    shapes = index.near(layer, points, VIA_REACH)[:1]
                    if shapes:
                        report["near"] += 1
                if not shapes:
                    unknown.append(f"{layer} at {points[0]}")
                    continue
                cuts = max(shape["cuts"] for shape in shapes)
                limit = limits.get(layer)
                capacity = None if limit is None else limit * cuts
                what = f"{layer} {cuts} cuts"
            if capacity is None:
                report["failures"].append(f"{path}: no DCCURRENTDENSITY for {layer}")
                return
            ratio = milliamps / capacity if capacity > 0 else math.inf
            worst = report["worst"].get(layer)
            if worst is None or ratio > worst[0]:
                report["worst"][layer] = (ratio, milliamps, capacity, what, points[0])
            if ratio > 1.0:
                report["over"].append(f"{layer} at ({points[0][0]:.2f}, {points[0][1]:.2f}): {milliamps:.3f} mA "
                                      f"against {capacity:.3f} mA ({what})")
    if rows == 0:
        report["failures"].append(f"{path}: no segments")
    if unknown:
        report["failures"].append(f"{path}: {len(unknown)} segments on no shape of the database, e.g. {unknown[0]}")
    report["rows"] += rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="the routed database that the IR run read")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--scratch", default="/tmp", help="folder for the shape dump")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files of the IR run")
    arguments = parser.parse_args()

    for path in [arguments.odb, arguments.lef, *arguments.currents]:
        if not Path(path).is_file():
            print(f"FAIL  missing {path}")
            sys.exit(1)
    limits, kinds, order = lef_limits(arguments.lef)
    if not limits:
        print(f"FAIL  no DCCURRENTDENSITY in {arguments.lef}")
        sys.exit(1)
    shapes = dump_shapes(arguments.odb, Path(arguments.scratch) / f"check_em_{os.getpid()}.json")
    report = {"failures": [], "over": [], "worst": {}, "rows": 0, "near": 0}
    for path in arguments.currents:
        net = Path(path).name.split(".")[0]
        index = Index([shape for shape in shapes if shape["net"] == net])
        check_net(path, index, limits, kinds, order, report)

    for layer in order:
        if layer in report["worst"]:
            ratio, milliamps, capacity, what, point = report["worst"][layer]
            print(f"      {layer}: worst {milliamps:.3f} mA of {capacity:.3f} mA ({100 * ratio:.1f}%, {what}) "
                  f"at ({point[0]:.2f}, {point[1]:.2f})")
    if report["near"]:
        print(f"      {report['near']} via segments matched to the nearest via within {VIA_REACH:g} um of their nodes")
    for line in report["over"][:20]:
        print(f"FAIL  {line}")
    for line in report["failures"]:
        print(f"FAIL  {line}")
    if report["over"] or report["failures"]:
        print(f"EM CHECK FAIL: {len(report['over'])} segments over their limit of {report['rows']}")
        sys.exit(1)
    print(f"EM CHECK PASS: {report['rows']} segments within their limits")


if __name__ == "__main__":
    main()
