#!/usr/bin/env python3
"""Netlist edits that bring the frozen partition's database to the patched RTL's netlist."""

# No tool computes a functional patch, so the edits are taken from the patched netlist itself. New
# registers are those whose names the frozen netlist lacks. A frozen register whose next state now
# depends on a new register keeps its cell and gets a new input cone. Each cone is copied from the
# patched netlist back to the first register, macro pin, port or named net that both netlists have
# and that no new register feeds; the named nets keep their RTL names through synthesis, so they
# carry the same function in both.

import argparse
import json
import re
import sys
from pathlib import Path

STATE_CELLS = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_IHPSG13_)")
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
GENERATED_NAME = re.compile(r"^(_\d+_|net\d+)$|\$")


def frozen_names(netlist):
    """Instance and net names of the frozen database's Verilog."""
    insts = set()
    nets = set()
    declaration = re.compile(r"^\s*(wire|input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;")
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        found = declaration.match(line)
        if found:
            name = found.group(5).lstrip("\\")
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for index in range(min(high, low), max(high, low) + 1):
                    nets.add(f"{name}[{index}]")
            else:
                nets.add(name)
            continue
        found = instance.match(line)
        if found:
            insts.add(found.group(2).lstrip("\\"))
    return insts, nets


class Netlist:
    def __init__(self, path, top):
        module = json.loads(Path(path).read_text())["modules"][top]
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                self.names.setdefault(bit, []).append(label)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names.setdefault(bit, []).append(label)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name, pin)

    def is_state(self, name):
        return bool(STATE_CELLS.match(self.cells[name]["type"]))

    def public_names(self, bit):
        return [name for name in self.names.get(bit, []) if not GENERATED_NAME.search(name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="yosys JSON of the patched synthesis")
    parser.add_argument("--frozen", required=True, help="Verilog of the frozen database")
    parser.add_argument("--top", default="trk_band")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    patched = Netlist(arguments.patched, arguments.top)
    frozen_insts, frozen_nets = frozen_names(arguments.frozen)

    # A register that synthesis named differently this time is found by the RTL name of its output.
    state = [name for name in patched.cells if patched.is_state(name)]
    renamed = {}
    new_registers = []
    for name in sorted(state):
        if name in frozen_insts:
            continue
        output = patched.cells[name]["connections"].get("Q", [None])[0]
        known = [label for label in patched.public_names(output) if label in frozen_nets]
        if known:
            renamed[name] = known[0]
        else:
            new_registers.append(name)
    for name in new_registers:
        if patched.cells[name]["type"] not in SCAN_TWIN:
            sys.exit(f"eco_edits: new state cell {name} of type {patched.cells[name]['type']} has no scan twin")
    new_set = set(new_registers)

    # bits that a new register feeds
    tainted = {}

    def is_tainted(bit):
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in tainted or current in ("0", "1", "x", "z"):
                continue
            source = patched.driver.get(current)
            if source is None or source[0] == "port":
                tainted[current] = False
                continue
            cell = source[1]
            if patched.is_state(cell):
                tainted[current] = cell in new_set
                continue
            inputs = [b for pin, bits in patched.cells[cell]["connections"].items()
                      if patched.cells[cell]["port_directions"][pin] == "input" for b in bits]
            pending = [b for b in inputs if b not in tainted and b not in ("0", "1", "x", "z")]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            tainted[current] = any(tainted.get(b, False) for b in inputs)
        return tainted[bit] if bit not in ("0", "1", "x", "z") else False

    def d_bits(name):
        return patched.cells[name]["connections"]["D"]

    changed = sorted(name for name in state if (name in frozen_insts or name in renamed)
                     and "D" in patched.cells[name]["connections"]
                     and any(is_tainted(bit) for bit in d_bits(name)))

    # cone copy
    lines = []
    copied = {}
    net_of_bit = {}
    used_names = set(frozen_nets) | set(frozen_insts)

    def new_net(bit):
        if bit in net_of_bit:
            return net_of_bit[bit]
        for name in patched.public_names(bit):
            if name not in used_names:
                chosen = name
                break
        else:
            chosen = f"eco_net_{len(net_of_bit)}"
        used_names.add(chosen)
        net_of_bit[bit] = chosen
        lines.append(f"net {{{chosen}}}")
        return chosen

    def reference(bit):
        if bit in ("0", "1"):
            return f"tie {bit}"
        if bit in ("x", "z"):
            return "tie 0"
        source = patched.driver.get(bit)
        if source is None:
            sys.exit(f"eco_edits: bit {bit} ({patched.names.get(bit)}) has no driver")
        if source[0] == "port":
            return f"port {{{source[1]}}}"
        cell, pin = source[1], source[2]
        kind = patched.cells[cell]["type"]
        if kind in TIE_CELLS:
            return f"tie {TIE_CELLS[kind]}"
        if patched.is_state(cell):
            if cell in new_set:
                return f"new {{{new_net(bit)}}}"
            if cell in renamed:
                return f"fnet {{{renamed[cell]}}}"
            if cell not in frozen_insts:
                sys.exit(f"eco_edits: state cell {cell} is missing from the frozen netlist")
            return f"pin {{{cell}}} {pin}"
        if not is_tainted(bit):
            for name in patched.public_names(bit):
                if name in frozen_nets:
                    return f"fnet {{{name}}}"
        copy(cell)
        return f"new {{{new_net(bit)}}}"

    def copy(cell):
        if cell in copied:
            return
        name = f"eco_{cell.strip('_')}"
        copied[cell] = name
        definition = patched.cells[cell]
        lines.append(f"inst {{{name}}} {definition['type']}")
        for pin, bits in definition["connections"].items():
            if definition["port_directions"][pin] == "output":
                lines.append(f"conn {{{name}}} {pin} new {{{new_net(bits[0])}}}")
        for pin, bits in definition["connections"].items():
            if definition["port_directions"][pin] == "input":
                lines.append(f"conn {{{name}}} {pin} {reference(bits[0])}")

    sys.setrecursionlimit(100000)
    for name in new_registers:
        definition = patched.cells[name]
        lines.append(f"inst {{{name}}} {SCAN_TWIN[definition['type']]}")
        lines.append(f"conn {{{name}}} Q new {{{new_net(definition['connections']['Q'][0])}}}")
    for name in new_registers:
        definition = patched.cells[name]
        for pin, bits in definition["connections"].items():
            if pin == "Q":
                continue
            if pin == "CLK":
                source = patched.driver[bits[0]]
                lines.append(f"clock {{{name}}} {{{source[1]}}} {source[2]}")
                continue
            lines.append(f"conn {{{name}}} {pin} {reference(bits[0])}")
        lines.append(f"scan {{{name}}}")
    # A renamed register is reached through the net its output drives in the frozen database.
    for name in changed:
        if name in renamed:
            lines.append(f"reconnect_driver {{{renamed[name]}}} D {reference(d_bits(name)[0])}")
        else:
            lines.append(f"reconnect {{{name}}} D {reference(d_bits(name)[0])}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"renamed registers {len(renamed)}")
    for name, label in sorted(renamed.items()):
        print(f"renamed {name} {label}")
    print(f"new registers {len(new_registers)}")
    print(f"changed registers {len(changed)}")
    print(f"copied cells {len(copied)}")
    print(f"new nets {len(net_of_bit)}")
    for name in changed:
        print(f"changed {name}")


if __name__ == "__main__":
    main()
