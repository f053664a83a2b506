#!/usr/bin/env python3
"""Holds a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# targets, per block
TARGETS = {
    "trk_band": {
        "utilization_pct": (45.0, 54.5),
        # The ECO adds its cells inside the frozen outline, so its bound is the only one that moves.
        "eco_utilization_pct": (45.0, 56.0),
        "signal_layers": "Metal1-Metal5",
        "top_signal_layer": "Metal5",
        "supply_pin_layer": "TopMetal1",
        "strap_layers": {"Metal5", "TopMetal1"},
        "scan_chain_clocks": ["clk", "clk", "clk", "clk"],
        "macros": {
            "RM_IHPSG13_1P_512x64_c2_bm_bist": {"count": 2, "orient": "R0", "edge": "north", "pins": "south"},
            "RM_IHPSG13_1P_64x64_c2_bm_bist": {"count": 1, "orient": "MX", "edge": "south", "pins": "north"},
        },
    },
    "trk_top": {
        "utilization_pct": None,
        "signal_layers": "Metal1-TopMetal1",
        "top_signal_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal2",
        "strap_layers": {"TopMetal1", "TopMetal2"},
        "scan_chain_clocks": ["clk", "clk", "clk", "clk", "reg_clk"],
        "macros": {
            "RM_IHPSG13_1P_256x64_c2_bm_bist": {"count": 1, "orient": "R0", "edge": None, "pins": "south"},
            "RM_IHPSG13_1P_256x48_c2_bm_bist": {"count": 1, "orient": "R0", "edge": None, "pins": "south"},
        },
        "partitions": {"u_band1": ("R0", "south", "west"), "u_band3": ("R0", "north", "west"),
                       "u_band2": ("MY", "north", "east"), "u_band4": ("MY", "south", "east")},
        "south_groups": [["ho_"], ["smp1_"], ["smp3_"], ["smp2_"], ["smp4_"], ["meas_"]],
        "west_groups": [["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"],
                        ["clk", "reg_clk"], ["rst_n", "reg_rst_n"],
                        ["scan_en", "test_mode", "scan_in", "scan_out"]],
    },
}

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, label, detail):
        print(f"{'pass' if ok else 'FAIL'}  {label}: {detail}")
        if not ok:
            self.failures.append(label)

    def note(self, label, detail):
        print(f"      {label}: {detail}")


def flow_settings(block):
    """The block's setup.tcl as tclsh sees it."""
    script = (
        f"set ::env(FLOW_DIR) {{{ROOT / 'flow'}}}\n"
        f"source {{{ROOT / 'flow' / block / 'setup.tcl'}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    if shutil.which("tclsh") is None:
        raise SystemExit("FAIL  tclsh not found")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"FAIL  flow/{block}/setup.tcl does not source: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split()
    return settings


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


# ---------------------------------------------------------------- inside openroad

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def pin_center(block, bterm):
    boxes = list(pin_boxes(bterm))
    if not boxes:
        return None
    box = boxes[0]
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def edge_of(point, die, tolerance=2.0):
    x, y = point
    left, bottom, right, top = die
    for name, distance in (("south", y - bottom), ("north", top - y), ("west", x - left), ("east", right - x)):
        if distance <= tolerance:
            return name
    return "inside"


def is_flop(master):
    name = master.getName()
    # flip-flops and latches; the delay cells (dlygate) are neither
    return re.match(r"sg13g2_(s?df|s?dl[lh])", name) is not None and not master.isBlock()


def macro_pin_side(block, inst):
    """Side of the placed instance on which its signal pins lie."""
    bbox = inst.getBBox()
    sides = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distance = {"south": y - bbox.yMin(), "north": bbox.yMax() - y,
                    "west": x - bbox.xMin(), "east": bbox.xMax() - x}
        sides[min(distance, key=distance.get)] += 1
    if not any(sides.values()):
        return None
    return max(sides, key=sides.get)


def check_utilization(report, block, target):
    core = box_of(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    free = core_area - macros
    if target["utilization_pct"]:
        low, high = target["utilization_pct"]
        report.check(low <= utilization <= high, "utilization",
                     f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cells:.0f}, macros {macros:.0f}), "
                     f"bounds {low} to {high}%")
    else:
        report.note("utilization", f"{utilization:.1f}% with partitions and SRAMs; "
                    f"cells fill {100.0 * cells / free:.1f}% of the rest")
    return cells / free if free > 0 else 0.0


def cells_in(block, region, keep=lambda inst: True):
    """Area of the placed cells that keep() takes, counted where they overlap the region."""
    left, bottom, right, top = region
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced() or not keep(inst):
            continue
        x, y = (microns(block, value) for value in inst.getLocation())
        width, height = microns(block, master.getWidth()), microns(block, master.getHeight())
        overlap_x = max(0.0, min(right, x + width) - max(left, x))
        overlap_y = max(0.0, min(top, y + height) - max(bottom, y))
        area += overlap_x * overlap_y
    return area


def check_macros(report, block, target, settings):
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())
    halo = float(settings["macro_halo"][0])
    for master_name, want in target["macros"].items():
        insts = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
        report.check(len(insts) == want["count"], f"macros/{master_name}/count", f"{len(insts)}, expected {want['count']}")
        for inst in insts:
            name = inst.getName()
            orient = inst.getOrient()
            report.check(orient == want["orient"], f"macros/{name}/orientation", f"{orient}, expected {want['orient']}")
            report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macros/{name}/fixed",
                         inst.getPlacementStatus())
            box = box_of(block, inst.getBBox())
            if want["edge"]:
                distance = {"north": core[3] - box[3], "south": box[1] - core[1]}[want["edge"]]
                report.check(distance < 4.0, f"macros/{name}/edge", f"{distance:.2f} um from the core's {want['edge']} edge")
            side = macro_pin_side(block, inst)
            report.check(side == want["pins"], f"macros/{name}/pins", f"signal pins face {side}, expected {want['pins']}")
            check_keepout(report, block, name, box, halo, core)


def legalized(block):
    rows = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    return bool(cells) and all(inst.getLocation()[1] in rows for inst in cells[:2000])


def check_keepout(report, block, name, box, halo, core):
    ring = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
            min(core[2], box[2] + halo), min(core[3], box[3] + halo))

    def overlaps(left, bottom, right, top):
        return left < ring[2] - 0.01 and right > ring[0] + 0.01 and bottom < ring[3] - 0.01 and top > ring[1] + 0.01

    rows = [row.getName() for row in block.getRows() if overlaps(*box_of(block, row.getBBox()))]
    hard = any(not blockage.getMaxDensity() or blockage.getMaxDensity() >= 100 for blockage in block.getBlockages()
               if overlaps(*box_of(block, blockage.getBBox())))
    report.check(not rows or hard, f"keepout/{name}/rows", f"{len(rows)} rows within {halo:g} um"
                 + (", under a hard blockage" if rows and hard else ""))
    if not legalized(block):
        report.note(f"keepout/{name}/cells", "not legalized yet")
        return
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or not inst.isPlaced():
            continue
        x, y = (microns(block, value) for value in inst.getLocation())
        if overlaps(x, y, x + microns(block, master.getWidth()), y + microns(block, master.getHeight())):
            intruders.append(inst.getName())
    report.check(not intruders, f"keepout/{name}/cells",
                 f"{len(intruders)} cells within {halo:g} um" + (f", e.g. {intruders[0]}" if intruders else ""))


def check_lane_band(report, block, settings, average):
    """The lanes sit in the band right below the sample buffers' pins, less dense than the partition."""
    import fnmatch

    samples = [inst for inst in block.getInsts() if inst.getMaster().getName() == "RM_IHPSG13_1P_512x64_c2_bm_bist"]
    if not samples:
        report.check(False, "lane_band", "no sample buffers")
        return
    core = box_of(block, block.getCoreArea())
    rows = float(settings["row_height"][0])
    below = min(box_of(block, inst.getBBox())[1] for inst in samples) - float(settings["macro_halo"][0])
    top = core[1] + math.floor((below - core[1]) / rows + 1e-6) * rows
    band = (core[0], top - float(settings["lane_band_height"][0]), core[2], top)
    band_area = (band[2] - band[0]) * (band[3] - band[1])
    pattern = settings["lane_cells"][0]

    def is_lane(inst):
        return fnmatch.fnmatchcase(inst.getName(), pattern)

    lanes = [inst for inst in block.getInsts() if is_lane(inst) and inst.isPlaced()]
    if not lanes:
        report.check(False, "lane_band/cells", f"no placed cell matches {pattern}")
        return

    # Every lane cell lies inside the band, by its centre.
    outside = []
    for inst in lanes:
        box = box_of(block, inst.getBBox())
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if not (band[0] <= x <= band[2] and band[1] <= y <= band[3]):
            outside.append(inst.getName())
    report.check(not outside, "lane_band/cells", f"{len(lanes) - len(outside)} of {len(lanes)} lane cells in y "
                 f"{band[1]:.2f} to {band[3]:.2f}" + (f", e.g. {outside[0]} outside" if outside else ""))

    lane_density = cells_in(block, band, is_lane) / band_area
    report.check(0 < lane_density < average and lane_density <= float(settings["lane_band_density"][0]) / 100 + 0.03,
                 "lane_band/density", f"lane cells fill {100 * lane_density:.1f}% of the band against "
                 f"{100 * average:.1f}% over the partition, setting {settings['lane_band_density'][0]}%")
    all_density = cells_in(block, band) / band_area
    report.check(all_density < average, "lane_band/all_cells",
                 f"all cells fill {100 * all_density:.1f}% of the band against {100 * average:.1f}%")

    # The fence that holds them: exclusive, and the band itself.
    fences = [region for region in block.getRegions() if region.getName() == "lanes"]
    if not fences:
        report.check(False, "lane_band/fence", "no region lanes")
        return
    boxes = [box_of(block, box) for box in fences[0].getBoundaries()]
    matches = len(boxes) == 1 and all(abs(a - b) < 0.01 for a, b in zip(boxes[0], band))
    report.check(str(fences[0].getRegionType()) in ("EXCLUSIVE", "dbRegionType.EXCLUSIVE") and matches,
                 "lane_band/fence", f"{fences[0].getRegionType()} region at {boxes}")


def check_partitions(report, block, target, settings):
    core = box_of(block, block.getCoreArea())
    middle = (core[0] + core[2]) / 2
    channel = float(settings["partition_channel"][0])
    boxes = {}
    for name, (orient, row, column) in target["partitions"].items():
        inst = block.findInst(name)
        if inst is None:
            report.check(False, f"partitions/{name}", "missing")
            continue
        box = box_of(block, inst.getBBox())
        boxes[name] = box
        report.check(inst.getOrient() == orient, f"partitions/{name}/orientation", f"{inst.getOrient()}, expected {orient}")
        at_column = "west" if box[2] <= middle + 1 else "east"
        report.check(at_column == column, f"partitions/{name}/column", at_column)
        report.note(f"partitions/{name}", f"at ({box[0]:.2f}, {box[1]:.2f})")
        check_keepout(report, block, name, box, float(settings["partition_halo"][0]), core)
    if len(boxes) == 4:
        column_gap = boxes["u_band4"][0] - boxes["u_band1"][2]
        row_gap = boxes["u_band3"][1] - boxes["u_band1"][3]
        report.check(abs(column_gap - channel) < 1.0 and abs(row_gap - channel) < 1.0, "partitions/channels",
                     f"column {column_gap:.2f} um, row {row_gap:.2f} um, expected {channel:g}")
        north = boxes["u_band3"][1] > boxes["u_band1"][1] and boxes["u_band2"][1] > boxes["u_band4"][1]
        report.check(north, "partitions/rows", "u_band3 and u_band2 north of u_band1 and u_band4")
        # ports face the column channel: their mean lies in the partition's inner half
        for name, box in boxes.items():
            inst = block.findInst(name)
            xs = []
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                found, x, y = iterm.getAvgXY()
                if found:
                    xs.append(microns(block, x))
            center = (box[0] + box[2]) / 2
            inner = (sum(xs) / len(xs) > center) if target["partitions"][name][2] == "west" else (sum(xs) / len(xs) < center)
            report.check(bool(xs) and inner, f"partitions/{name}/ports", "ports in the half next to the column channel")


def check_pins(report, block, target, settings, block_name):
    die = box_of(block, block.getDieArea())
    low, high = layer_range(target["signal_layers"])
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = list(pin_boxes(bterm))
        if not boxes or not bterm.getFirstPinPlacementStatus() or bterm.getFirstPinPlacementStatus() == "NONE":
            report.check(False, f"pins/{bterm.getName()}", "not placed")
            continue
        layer = boxes[0].getTechLayer().getName()
        if not low <= LAYER_ORDER.index(layer) <= high:
            report.check(False, f"pins/{bterm.getName()}/layer", f"{layer} outside {target['signal_layers']}")
        places[bterm.getName()] = (pin_center(block, bterm), layer)
    report.check(bool(places), "pins/placed", f"{len(places)} signal pins")
    if block_name == "trk_band":
        wrong = [name for name, (point, layer) in places.items() if edge_of(point, die) != "south"]
        report.check(not wrong, "pins/south_edge", f"{len(places) - len(wrong)} of {len(places)} on the south edge"
                     + (f", e.g. {wrong[0]}" if wrong else ""))
        half = (die[0] + die[2]) / 2
        west = [name for name, (point, layer) in places.items() if point[0] < half]
        report.check(not west, "pins/east_half", f"{len(west)} pins in the west half" + (f", e.g. {west[0]}" if west else ""))
        return
    for edge, groups, axis in (("south", target["south_groups"], 0), ("west", target["west_groups"], 1)):
        spans = []
        for group in groups:
            members = [name for name in places if any(name == prefix or name.startswith(prefix + "[")
                                                      or (prefix.endswith("_") and name.startswith(prefix))
                                                      for prefix in group)]
            off_edge = [name for name in members if edge_of(places[name][0], die) != edge]
            report.check(bool(members) and not off_edge, f"pins/{edge}/{group[0].rstrip('_')}",
                         f"{len(members)} pins" + (f", {len(off_edge)} off the {edge} edge, e.g. {off_edge[0]}" if off_edge else ""))
            if members:
                values = [places[name][0][axis] for name in members]
                spans.append((group[0].rstrip("_"), min(values), max(values)))
        ordered = all(spans[index][2] < spans[index + 1][1] for index in range(len(spans) - 1))
        report.check(ordered and len(spans) == len(groups), f"pins/{edge}/order",
                     " < ".join(f"{name} {low_value:.0f}..{high_value:.0f}" for name, low_value, high_value in spans))


def check_layers(report, block, target, settings):
    report.check(settings.get("signal_layers", [""])[0] == target["signal_layers"], "settings/signal_layers",
                 f"{settings.get('signal_layers')}, expected {target['signal_layers']}")
    route_low, route_high = layer_range(settings["global_route_layers"][0])
    report.check(route_high <= LAYER_ORDER.index(target["top_signal_layer"]), "settings/global_route_layers",
                 f"{settings['global_route_layers'][0]}, top layer at most {target['top_signal_layer']}")
    high = LAYER_ORDER.index(target["top_signal_layer"])
    above = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer().getName()
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > high:
                above.add(net.getName())
    report.check(not above, "routing/signal_layers", f"{len(above)} signal nets above {target['top_signal_layer']}")

    supply_pins, straps = set(), set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for box in pin_boxes(bterm):
                supply_pins.add(box.getTechLayer().getName())
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    straps.add(box.getTechLayer().getName())
    report.check(supply_pins == {target["supply_pin_layer"]}, "grid/supply_pins",
                 f"{sorted(supply_pins)}, expected {target['supply_pin_layer']}")
    report.check(target["strap_layers"] <= straps, "grid/straps",
                 f"{sorted(straps)}, needs {sorted(target['strap_layers'])}")
    report.check("Metal1" in straps, "grid/rails", "Metal1 rails present" if "Metal1" in straps else "no Metal1 rails")
    too_high = [layer for layer in straps if LAYER_ORDER.index(layer) > LAYER_ORDER.index(target["supply_pin_layer"])]
    report.check(not too_high, "grid/top_layer", f"supply up to {target['supply_pin_layer']}" + (f", found {too_high}" if too_high else ""))


def clock_root(block, iterm, limit=64):
    """The port that a clock pin traces back to, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock_inputs = [term for term in inputs if term.getMTerm().getName() in ("A", "CLK")]
        if not clock_inputs:
            return None
        net = clock_inputs[0].getNet()
    return None


def check_scan(report, block, target, settings):
    chain_clocks = settings.get("scan_chain_clocks", [])
    report.check(chain_clocks == target["scan_chain_clocks"], "settings/scan_chain_clocks",
                 f"{chain_clocks}, expected {target['scan_chain_clocks']}")
    pattern = settings.get("sync_first_stage", ["*meta*"])[0]
    import fnmatch

    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    scan = {inst.getName(): inst for inst in flops if inst.findITerm("SCD") is not None}
    plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
    report.check(not plain, "scan/replaced", f"{len(scan)} scan flops, {len(plain)} plain flops"
                 + (f", e.g. {plain[0]}" if plain else ""))
    enable = block.findBTerm("scan_en")
    unenabled = [name for name, inst in scan.items()
                 if inst.findITerm("SCE").getNet() is None or not reaches_port(inst.findITerm("SCE"), "scan_en")]
    report.check(enable is not None and not unenabled, "scan/enable",
                 f"{len(scan) - len(unenabled)} of {len(scan)} scan enables from scan_en")

    seen = {}
    for index, clock in enumerate(target["scan_chain_clocks"]):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None:
            report.check(False, f"scan/chain{index}", "no scan_in port")
            continue
        through = target.get("partitions") and index < 4
        if through:
            # scan_in runs straight to u_band1, and the top's segment follows u_band4
            head, ends = chain_loads(start.getNet(), start.getName())
            entry = f"u_band1/scan_in[{index}]"
            report.check(not head and entry in ends, f"scan/chain{index}/partitions",
                         f"scan_in[{index}] reaches {ends} and {len(head)} flops, expected {entry}")
            exit_term = block.findInst("u_band4").findITerm(f"scan_out[{index}]")
            net, origin = exit_term.getNet() if exit_term else None, f"u_band4/scan_out[{index}]"
        else:
            net, origin = start.getNet(), start.getName()
        members, ending = walk_chain(net, origin, len(scan))
        for inst in members:
            seen.setdefault(inst.getName(), []).append(index)
        expected = f"scan_out[{index}]"
        report.check(isinstance(ending, list) and expected in ending, f"scan/chain{index}/end",
                     f"{len(members)} flops from {origin}, then {ending}, expected {expected}")
        roots = {clock_root(block, inst.findITerm("CLK")) for inst in members}
        report.check(bool(members) and roots == {clock}, f"scan/chain{index}/clock", f"clocked from {sorted(map(str, roots))}")
        if members:
            last = members[-1].getName()
            report.check(not fnmatch.fnmatch(last, pattern), f"scan/chain{index}/last", f"ends on {last}")
    missing = [name for name in scan if name not in seen]
    twice = [name for name, chains in seen.items() if len(chains) > 1]
    report.check(not missing and not twice, "scan/coverage",
                 f"{len(seen)} of {len(scan)} scan flops in a chain" + (f", e.g. {missing[0]} in none" if missing else ""))


def walk_chain(net, origin, limit):
    """Scan flops in chain order from a net, and where the chain leaves the flops."""
    members, ending = [], None
    while net is not None and len(members) <= limit:
        loads, ends = chain_loads(net, origin)
        if len(loads) != 1:
            ending = "fork" if loads else ends
            break
        inst = loads[0]
        members.append(inst)
        net = inst.findITerm("Q").getNet()
    return members, ending

def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def chain_loads(net, start, limit=16):
    """Scan flops whose SCD a net reaches through buffers, and the other ends it reaches."""
    flops, ends, nets = [], [], [net]
    for _ in range(limit):
        if not nets:
            break
        following = []
        for current in nets:
            for bterm in current.getBTerms():
                if bterm.getName() != start and bterm.getIoType() == "OUTPUT":
                    ends.append(bterm.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SCD":
                    flops.append(inst)
                elif is_buffer(inst):
                    following.extend(term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet())
                elif inst.getMaster().isBlock():
                    ends.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        nets = following
    return flops, ends


def reaches_port(iterm, port, limit=32):
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return False
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal() and term.getNet()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


def run_inside(arguments):
    import odb

    report = Report()
    target = TARGETS[arguments.block]
    if arguments.eco:
        target = dict(target, utilization_pct=target["eco_utilization_pct"])
    settings = json.loads(os.environ["CHECK_FLOORPLAN_SETTINGS"])
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  {arguments.odb} holds no block")
        return 1
    block = chip.getBlock()
    if block.getName() != arguments.block:
        print(f"FAIL  {arguments.odb} holds {block.getName()}, not {arguments.block}")
        return 1
    print(f"{arguments.block}: {arguments.odb}")
    average = check_utilization(report, block, target)
    check_macros(report, block, target, settings)
    if arguments.block == "trk_band":
        check_lane_band(report, block, settings, average)
    else:
        check_partitions(report, block, target, settings)
    check_pins(report, block, target, settings, arguments.block)
    check_layers(report, block, target, settings)
    check_scan(report, block, target, settings)
    if report.failures:
        print(f"FLOORPLAN CHECK FAIL: {len(report.failures)} failed ({', '.join(report.failures[:8])})")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--eco", action="store_true", help="the partition after the pulse-blanking ECO")
    arguments = parser.parse_args()
    if arguments.eco and "eco_utilization_pct" not in TARGETS[arguments.block]:
        parser.error(f"{arguments.block} has no ECO")

    # Inside openroad a SystemExit, even with status 0, ends the program with 1, so only failure exits.
    if "CHECK_FLOORPLAN_SETTINGS" in os.environ:
        try:
            failed = run_inside(arguments)
        except Exception as error:
            print(f"FAIL  check crashed: {type(error).__name__}: {error}")
            failed = 1
        if failed:
            sys.exit(1)
        return

    odb_path = Path(arguments.odb)
    if not odb_path.is_file():
        print(f"FAIL  no database {odb_path}")
        sys.exit(1)
    settings = flow_settings(arguments.block)
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL  openroad not found")
        sys.exit(1)
    environment = dict(os.environ, CHECK_FLOORPLAN_SETTINGS=json.dumps(settings))
    command = [openroad, "-no_splash", "-python", __file__, "--block", arguments.block, "--odb", str(odb_path.resolve())]
    if arguments.eco:
        command.append("--eco")
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("pass", "FAIL", "      ", "trk_", "FLOORPLAN"))]
    print("\n".join(lines))
    if result.returncode or not lines or lines[-1] != "FLOORPLAN CHECK PASS":
        if not lines or not lines[-1].startswith("FLOORPLAN CHECK"):
            print(f"FAIL  the check did not finish (exit {result.returncode})")
            print(result.stderr[-2000:])
        sys.exit(1)


if __name__ == "__main__":
    main()
