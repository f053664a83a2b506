#!/usr/bin/env python3
"""Compares a partition or the top after an ECO with its frozen database: outline, pins, macros and placement."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import namedtuple
from pathlib import Path

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "WELLTAP"}
PHYSICAL_PREFIXES = ("FILLER", "TAP", "PHY")
SHOWN = 5

Place = namedtuple("Place", "master x y orient placed physical")

# our lines in the session's output
OWN_LINE = re.compile(r"^(PASS  |FAIL  |      |ECO COMPARE |[a-z][a-z_.]* {2,}\S)")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.figures = {}
        self.verdicts = []
        self.failures = []

    def figure(self, name, value):
        self.figures[name] = value

    def check(self, ok, label, detail, differences=()):
        self.verdicts.append((ok, label, detail, list(differences)))
        if not ok:
            self.failures.append(label)

    def print(self):
        for name, value in self.figures.items():
            shown = f"{value:.3f}" if isinstance(value, float) else value
            print(f"{name:<24} {shown}")
        for ok, label, detail, differences in self.verdicts:
            print(f"{'PASS' if ok else 'FAIL'}  {label}: {detail}")
            for difference in differences[:SHOWN]:
                print(f"      {difference}")
            if len(differences) > SHOWN:
                print(f"      and {len(differences) - SHOWN} more")
        if self.failures:
            print(f"ECO COMPARE FAIL: {len(self.failures)} failed ({', '.join(self.failures)})")
        else:
            print("ECO COMPARE PASS")


# ---------------------------------------------------------------- inside openroad

def read_block(odb, path, lefs):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        if not lefs:
            raise Unreadable(f"{path} is DEF and needs --lef")
        for lef in lefs:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    return database, chip.getBlock()


def rect(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def row_key(row):
    x, y = row.getOrigin()
    return x, y, row.getSite().getName(), str(row.getOrient()), row.getSiteCount(), row.getSpacing()


def shape_key(box):
    layer = box.getTechLayer()
    name = layer.getName() if layer is not None else f"via {box.getTechVia().getName()}"
    return (name, *rect(box))


def pin_key(bterm):
    pins = []
    for bpin in bterm.getBPins():
        pins.append((str(bpin.getPlacementStatus()), tuple(sorted(shape_key(box) for box in bpin.getBoxes()))))
    return str(bterm.getIoType()), str(bterm.getSigType()), tuple(sorted(pins))


def is_physical(inst):
    master = inst.getMaster()
    kind = str(master.getType())
    return (kind in PHYSICAL_TYPES or kind.startswith("ENDCAP") or master.isFiller()
            or inst.getName().startswith(PHYSICAL_PREFIXES))


def placements(block):
    cells, macros = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        if master.isBlock():
            macros[inst.getName()] = (master.getName(), x, y, str(inst.getOrient()), master.getWidth(), master.getHeight())
        else:
            placed = str(inst.getPlacementStatus()) not in ("NONE", "UNPLACED")
            cells[inst.getName()] = Place(master.getName(), x, y, str(inst.getOrient()), placed, is_physical(inst))
    return cells, macros


def describe_shapes(pins):
    return "; ".join(f"{status} " + ", ".join(f"{shape[0]} ({shape[1]} {shape[2]} {shape[3]} {shape[4]})"
                                              for shape in shapes) for status, shapes in pins) or "none"


def compare_outline(report, frozen, eco):
    units = (frozen.getDbUnitsPerMicron(), eco.getDbUnitsPerMicron())
    report.check(units[0] == units[1], "units", f"{units[0]} and {units[1]} database units per micron")
    report.figure("units_per_micron", units[0])

    for name, getter in (("die_area", "getDieArea"), ("core_area", "getCoreArea")):
        before, after = rect(getattr(frozen, getter)()), rect(getattr(eco, getter)())
        report.figure(name, "identical" if before == after else "differs")
        report.check(before == after, name, f"{' '.join(map(str, before))}"
                     + ("" if before == after else f", now {' '.join(map(str, after))}"))

    before = {row.getName(): row_key(row) for row in frozen.getRows()}
    after = {row.getName(): row_key(row) for row in eco.getRows()}
    lost = sorted(set(before.values()) - set(after.values()))
    gained = sorted(set(after.values()) - set(before.values()))
    names = {key: name for name, key in before.items()}
    names_after = {key: name for name, key in after.items()}
    same = len(before) == len(after) and sorted(before.values()) == sorted(after.values())
    report.figure("rows", len(before))
    report.figure("rows_eco", len(after))
    report.figure("rows_differing", len(lost) + len(gained))
    differences = [f"row {names[key]} at ({key[0]}, {key[1]}) {key[2]} {key[3]} x{key[4]} gone" for key in lost]
    differences += [f"row {names_after[key]} at ({key[0]}, {key[1]}) {key[2]} {key[3]} x{key[4]} new" for key in gained]
    report.check(same, "rows", f"{len(before)} rows" + ("" if same else f", {len(after)} after the ECO"), differences)


def compare_pins(report, frozen, eco):
    before = {bterm.getName(): pin_key(bterm) for bterm in frozen.getBTerms()}
    after = {bterm.getName(): pin_key(bterm) for bterm in eco.getBTerms()}
    differences = [f"{name}: removed" for name in sorted(set(before) - set(after))]
    differences += [f"{name}: added" for name in sorted(set(after) - set(before))]
    for name in sorted(set(before) & set(after)):
        old, new = before[name], after[name]
        if old[0] != new[0]:
            differences.append(f"{name}: direction {old[0]}, now {new[0]}")
        if old[1] != new[1]:
            differences.append(f"{name}: signal type {old[1]}, now {new[1]}")
        if old[2] != new[2]:
            differences.append(f"{name}: pins {describe_shapes(old[2])}, now {describe_shapes(new[2])}")
    differing = len({difference.split(": ")[0] for difference in differences})
    report.figure("pins", len(before))
    report.figure("pins_eco", len(after))
    report.figure("pins_differing", differing)
    report.check(not differences, "pins", f"{len(before)} pins" + (f", {differing} differ" if differing else ""),
                 differences)


def compare_pin_order(report, frozen, eco):
    before = [bterm.getName() for bterm in frozen.getBTerms()]
    after = [bterm.getName() for bterm in eco.getBTerms()]
    common = set(before) & set(after)
    before = [name for name in before if name in common]
    after = [name for name in after if name in common]
    differences = [f"position {index}: {old}, now {new}" for index, (old, new) in enumerate(zip(before, after))
                   if old != new]
    report.figure("pins_out_of_order", len(differences))
    report.check(not differences, "pin_order", f"{len(common)} pins"
                 + (f", {len(differences)} positions differ" if differences else " in the same order"), differences)


def compare_macros(report, frozen, eco):
    differences = []
    for name in sorted(set(frozen) | set(eco)):
        old, new = frozen.get(name), eco.get(name)
        if old != new:
            shown = [f"{place[0]} {place[4]} x {place[5]} at ({place[1]}, {place[2]}) {place[3]}" if place else "none"
                     for place in (old, new)]
            differences.append(f"{name}: {shown[0]}, now {shown[1]}")
    report.figure("macros", len(frozen))
    report.figure("macros_eco", len(eco))
    report.figure("macros_differing", len(differences))
    report.check(not differences, "macros", f"{len(frozen)} macros"
                 + (f", {len(differences)} differ" if differences else ""), differences)


def compare_cells(report, frozen, eco, min_kept):
    counts = {group: dict(frozen=0, kept=0, moved=0, removed=0, resized=0, added=0) for group in ("all", "logical")}
    moved = []
    for name, old in frozen.items():
        new = eco.get(name)
        # a cell that lost its placement has not kept it, even at the same coordinates
        if new is None:
            outcome = "removed"
        elif (old.x, old.y, old.orient) == (new.x, new.y, new.orient) and (new.placed or not old.placed):
            outcome = "kept"
        else:
            outcome = "moved"
            moved.append(f"{name}: ({old.x}, {old.y}) {old.orient}, now ({new.x}, {new.y}) {new.orient}"
                         + ("" if new.placed else " unplaced"))
        for group in ("all",) if old.physical else ("all", "logical"):
            counts[group]["frozen"] += 1
            counts[group][outcome] += 1
            if outcome == "kept" and old.master != new.master:
                counts[group]["resized"] += 1

    for name, new in eco.items():
        if name not in frozen:
            for group in ("all",) if new.physical else ("all", "logical"):
                counts[group]["added"] += 1

    for group, figures in counts.items():
        total = figures["frozen"]
        for name in ("frozen", "kept", "moved", "removed", "resized", "added"):
            report.figure(f"{group}.{name}", figures[name])
            if name in ("kept", "moved", "removed"):
                report.figure(f"{group}.{name}_pct", round(100.0 * figures[name] / total, 3) if total else 0.0)

    logical = counts["logical"]
    if not logical["frozen"]:
        report.check(False, "placement", "the frozen database has no logical cells")
        return
    share = 100.0 * logical["kept"] / logical["frozen"]
    report.check(share >= min_kept, "placement",
                 f"{share:.3f}% of {logical['frozen']} logical cells kept, at least {min_kept:g}% needed; "
                 f"{logical['moved']} moved, {logical['removed']} removed", moved if share < min_kept else ())


def run_inside(arguments):
    import odb

    start = time.time()
    report = Report()
    lefs = arguments.lef or []

    # both databases stay open while compared
    frozen_database, frozen = read_block(odb, arguments.frozen, lefs)
    eco_database, eco = read_block(odb, arguments.eco, lefs)
    expected = arguments.block or frozen.getName()
    report.figure("block", frozen.getName())
    report.check(frozen.getName() == eco.getName() == expected, "block", f"{frozen.getName()} and {eco.getName()}"
                 + ("" if frozen.getName() == expected else f", {expected} expected"))

    # outline and pins
    compare_outline(report, frozen, eco)
    compare_pins(report, frozen, eco)
    compare_pin_order(report, frozen, eco)

    # macros and cells
    frozen_cells, frozen_macros = placements(frozen)
    eco_cells, eco_macros = placements(eco)
    compare_macros(report, frozen_macros, eco_macros)
    compare_cells(report, frozen_cells, eco_cells, arguments.min_kept)
    report.print()

    # run record
    if arguments.json:
        record = {
            "frozen": arguments.frozen,
            "eco": arguments.eco,
            "block": expected,
            "min_kept_pct": arguments.min_kept,
            "figures": report.figures,
            "checks": [{"check": label, "pass": ok, "detail": detail, "differences": differences[:50]}
                       for ok, label, detail, differences in report.verdicts],
            "verdict": "FAIL" if report.failures else "PASS",
            "seconds": round(time.time() - start, 1),
        }
        Path(arguments.json).write_text(json.dumps(record, indent=2) + "\n")
    return 1 if report.failures else 0


# ---------------------------------------------------------------- outside

def record_failure(path, reason):
    if not path:
        return
    record = {}
    if path.is_file():
        try:
            record = json.loads(path.read_text())
        except ValueError:
            record = {}
    record.update(verdict="FAIL", error=reason)
    path.write_text(json.dumps(record, indent=2) + "\n")


def fail(json_path, reason, log=""):
    print(f"FAIL  {reason}")
    if log:
        print(log)
    print("ECO COMPARE FAIL")
    record_failure(json_path, reason)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="frozen database (.odb, or .def with --lef)")
    parser.add_argument("--eco", required=True, help="database after the ECO")
    parser.add_argument("--block", choices=["trk_band", "trk_top"], help="block expected in both databases; "
                        "by default the frozen database's")
    parser.add_argument("--lef", nargs="+", action="extend", help="technology and library LEF, for DEF inputs")
    parser.add_argument("--min-kept", type=float, default=95.0, help="percent of logical cells that keep their place")
    parser.add_argument("--json", help="write the figures here")
    arguments = parser.parse_args()

    # Inside openroad a SystemExit, even with status 0, ends the program with 1, so only failure exits.
    if "ECO_COMPARE_INSIDE" in os.environ:
        try:
            failed = run_inside(arguments)
        except Unreadable as error:
            print(f"FAIL  {error}")
            print(f"ECO COMPARE FAIL: {error}")
            failed = 1
        except Exception as error:
            print(f"FAIL  check crashed: {type(error).__name__}: {error}")
            print("ECO COMPARE FAIL: the check crashed")
            failed = 1
        if failed:
            sys.exit(1)
        return

    # inputs, and no stale record
    json_path = Path(arguments.json).resolve() if arguments.json else None
    if json_path:
        if not json_path.parent.is_dir():
            fail(None, f"no folder {json_path.parent} for --json")
        json_path.unlink(missing_ok=True)
    paths = [Path(arguments.frozen), Path(arguments.eco)] + [Path(lef) for lef in arguments.lef or []]
    for path in paths:
        if not path.is_file():
            fail(json_path, f"no file {path}")
    if not 0 < arguments.min_kept <= 100:
        fail(json_path, f"--min-kept {arguments.min_kept:g} is not a percentage")
    openroad = shutil.which("openroad")
    if openroad is None:
        fail(json_path, "openroad not found")

    # the session
    command = [openroad, "-no_splash", "-threads", "1", "-python", str(Path(__file__).resolve()),
               "--frozen", str(paths[0].resolve()), "--eco", str(paths[1].resolve()),
               "--min-kept", str(arguments.min_kept)]
    if arguments.lef:
        command += ["--lef"] + [str(path.resolve()) for path in paths[2:]]
    if arguments.block:
        command += ["--block", arguments.block]
    if json_path:
        command += ["--json", str(json_path)]
    environment = dict(os.environ, ECO_COMPARE_INSIDE="1")
    result = subprocess.run(command, env=environment, capture_output=True, text=True)

    # verdict
    lines = [line for line in result.stdout.splitlines() if OWN_LINE.match(line)]
    if lines:
        print("\n".join(lines))
    if result.returncode == 0 and lines and lines[-1] == "ECO COMPARE PASS":
        return
    if not lines or not lines[-1].startswith("ECO COMPARE"):
        # tool's message, no stack trace
        log = [line for line in (result.stdout + result.stderr).splitlines()
               if line.strip() and not re.match(r"\s*\d+# ", line) and not OWN_LINE.match(line)]
        fail(json_path, f"the comparison did not finish (exit {result.returncode})", "\n".join(log[-12:]))
    if lines[-1] == "ECO COMPARE PASS":
        fail(json_path, f"openroad ended with exit {result.returncode} after the comparison")
    record_failure(json_path, lines[-1])
    sys.exit(1)


if __name__ == "__main__":
    main()
