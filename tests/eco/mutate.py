# Damaged copies of a partition or top database for selftest.sh; runs as openroad -python
import argparse
import math
import sys

import odb

PHYSICAL_PREFIXES = ("FILLER", "TAP", "PHY")


def site_width(block):
    return block.getRows()[0].getSite().getWidth()


def move_pin(block, distance):
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if str(bterm.getSigType()) in ("POWER", "GROUND"):
            continue
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        corners = (box.xMin() + distance, box.yMin(), box.xMax() + distance, box.yMax())
        odb.dbBox.destroy(box)
        odb.dbBox.create(bpin, layer, *corners)
        return f"pin {bterm.getName()} moved by {distance} along x"
    raise RuntimeError("no signal pin")


# A pin made anew goes to the end of the block's list, so the first signal pin is made again
# before the old one goes.
def reorder_pins(block):
    bterm = next(bterm for bterm in block.getBTerms() if str(bterm.getSigType()) not in ("POWER", "GROUND"))
    name = bterm.getName()
    copy = odb.dbBTerm.create(bterm.getNet(), f"{name}_copy")
    copy.setIoType(bterm.getIoType())
    copy.setSigType(bterm.getSigType())
    for bpin in bterm.getBPins():
        pin = odb.dbBPin.create(copy)
        for box in bpin.getBoxes():
            odb.dbBox.create(pin, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        pin.setPlacementStatus(bpin.getPlacementStatus())
    odb.dbBTerm.destroy(bterm)
    copy.rename(name)
    return f"pin {name} moved from the first to the last place of {len(block.getBTerms())}"


def grow_die(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + site_width(block), die.yMax()))
    return f"die area grown by {site_width(block)} in x"


def move_cells(block, percent):
    logical = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = str(master.getType())
        if master.isBlock() or kind in ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP") or kind.startswith("ENDCAP"):
            continue
        if inst.getName().startswith(PHYSICAL_PREFIXES):
            continue
        logical.append(inst)
    logical.sort(key=lambda inst: inst.getName())
    count = math.ceil(len(logical) * percent / 100)

    # spread evenly over the sorted names
    step = len(logical) / count
    width = site_width(block)
    for index in range(count):
        inst = logical[int(index * step)]
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + width, y)
        inst.setPlacementStatus(status)
    return f"{count} of {len(logical)} logical cells moved by {width} along x"


def move_macro(block, distance, master=None):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()
                     and master in (None, inst.getMaster().getName())), key=lambda inst: inst.getName())
    if not macros:
        raise RuntimeError(f"no macro of {master}" if master else "no macro")
    inst = macros[0]
    # odb aborts on moving a locked instance
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + distance, y)
    inst.setPlacementStatus(status)
    return f"macro {inst.getName()} moved by {distance} along x"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["pin", "pin_order", "die", "cells", "macro", "no_block"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--master", help="the macro case moves an instance of this master")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.source)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    if arguments.case == "pin":
        done = move_pin(block, round(0.48 * units))
    elif arguments.case == "pin_order":
        done = reorder_pins(block)
    elif arguments.case == "die":
        done = grow_die(block)
    elif arguments.case == "cells":
        done = move_cells(block, 6.0)
    elif arguments.case == "macro":
        done = move_macro(block, site_width(block), arguments.master)
    else:
        odb.dbBlock.destroy(block)
        done = "block removed"
    odb.write_db(database, arguments.target)
    print(f"MUTATED {arguments.case}: {done}")


# Inside openroad a SystemExit, even with status 0, ends the program with 1, so only failure exits.
try:
    main()
except Exception as error:
    print(f"MUTATE FAIL: {type(error).__name__}: {error}")
    sys.exit(1)
