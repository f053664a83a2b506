#!/usr/bin/env python3
"""Pins of an abstract LEF by edge, in order along it, grouped by bus."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("lef")
args = parser.parse_args()
text = open(args.lef).read()
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
if not size:
    sys.exit(f"pin_summary: no SIZE in {args.lef}")
width, height = map(float, size.groups())
print(f"{args.lef}: {width} x {height} um")

edges = {}
supplies = []
for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
    name, body = match.groups()
    use = re.search(r"USE (\w+)", body)
    shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", body)
    if not shapes:
        sys.exit(f"pin_summary: pin {name} has no shape")
    layers = sorted({shape[0] for shape in shapes})
    if use and use.group(1) in ("POWER", "GROUND"):
        supplies.append((name, layers, len(re.findall(r"RECT", body))))
        continue
    layer, x0, y0, x1, y1 = shapes[0]
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    edge = "south" if y < 5 else "north" if y > height - 5 else "west" if x < 5 else "east" if x > width - 5 else None
    if edge is None:
        sys.exit(f"pin_summary: pin {name} is on no edge")
    edges.setdefault(edge, []).append((name, layer, x if edge in ("south", "north") else y))

for name, layers, count in supplies:
    print(f"supply {name}: {count} shapes on {', '.join(layers)}")
for edge, pins in edges.items():
    pins.sort(key=lambda pin: pin[2])
    print(f"{edge} edge: {len(pins)} pins, by position (um)")
    groups = []
    for name, layer, position in pins:
        bus = re.sub(r"\[\d+\]$", "", name)
        if groups and groups[-1][0] == bus and groups[-1][1] == layer:
            groups[-1][2].append(position)
        else:
            groups.append([bus, layer, [position]])
    for bus, layer, positions in groups:
        print(f"  {bus:<16} {layer:<8} {len(positions):>3}  {min(positions):9.2f} to {max(positions):9.2f}")
