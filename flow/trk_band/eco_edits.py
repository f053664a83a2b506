#!/usr/bin/env python3
"""Netlist edits that bring a frozen routed database (partition or top) to the patched RTL's netlist."""

# No tool computes a functional patch, so the edits are taken from the patched netlist itself. New
# registers are those whose names the frozen netlist lacks. A frozen register, clock gate, SRAM or
# partition pin, or an output port, whose cone now holds a new register keeps its cell and gets a
# new input cone. Each cone is copied from the patched netlist back to the first register, macro
# pin, port or named net that both netlists have and that no new register feeds; the named nets keep
# their RTL names through synthesis, so they carry the same function in both.

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

STATE_CELLS = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|RM_IHPSG13_)")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp")
MACROS = re.compile(r"^RM_IHPSG13_")
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
GENERATED_NAME = re.compile(r"^(_\d+_|net\d+)$|\$")


def frozen_names(netlist):
    """Instance and net names of the frozen database's Verilog."""
    insts = set()
    nets = set()
    declaration = re.compile(r"^\s*(wire|input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+?)\s*;")
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|trk_\w+)\s+(\\\S+|\S+)\s*\(")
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
        self.outputs = []
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.outputs.append((label, bit))
                self.names.setdefault(bit, []).append(label)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.names.setdefault(bit, []).append(label)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")

    # A hardened partition is a black box here and counts as state, like an SRAM.
    def is_state(self, name):
        kind = self.cells[name]["type"]
        return bool(STATE_CELLS.match(kind)) or not kind.startswith("sg13g2_")

    def is_macro(self, name):
        return self.is_state(name) and not STATE_CELLS.match(self.cells[name]["type"]) \
            or bool(MACROS.match(self.cells[name]["type"]))

    def input_bits(self, name):
        cell = self.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for index, bit in enumerate(bits):
                    yield (pin if len(bits) == 1 else f"{pin}[{index}]"), bit

    def public_names(self, bit):
        return [name for name in self.names.get(bit, []) if not GENERATED_NAME.search(name)]


class CellFunction:
    """A Liberty function of a cell's output, for Python on pattern words and for Verilog on net names."""

    def __init__(self, text):
        self.text = text
        python = re.sub(r"\b1\b", "ONE", text).replace("!", "~").replace("*", "&").replace("+", "|")
        self.code = compile(python, text, "eval")

    def verilog(self, nets):
        text = re.sub(r"[A-Za-z_]\w*|\b[01]\b",
                      lambda found: nets.get(found.group(0), f"1'b{found.group(0)}"), self.text)
        return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_functions(liberty):
    """The combinational output functions of every cell in a Liberty file."""
    functions = defaultdict(dict)
    cell = pin = None
    for line in Path(liberty).read_text().splitlines():
        found = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if found:
            if found.group(1) == "cell":
                cell = found.group(2)
            else:
                pin = found.group(2)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and "IQ" not in found.group(1):
            functions[cell][pin] = CellFunction(found.group(1))
    return functions


class Signatures:
    """Values of every bit over the same random patterns, with each register, macro output and port
    named alike in both netlists taking the same pattern."""

    def __init__(self, netlist, functions, width, source_name, overrides=None):
        self.mask = (1 << width) - 1
        self.width = width
        overrides = overrides or {}
        values = {"0": 0, "1": self.mask, "x": 0, "z": 0}
        values.update(overrides)
        readers = defaultdict(list)
        waiting = {}
        for bit, source in netlist.driver.items():
            if source[0] == "port":
                values[bit] = self.pattern(f"port {source[1]}")
        for name, cell in netlist.cells.items():
            known = functions.get(cell["type"])
            outputs = [(pin, bits) for pin, bits in cell["connections"].items()
                       if cell["port_directions"][pin] == "output"]
            if netlist.is_state(name) or not known or any(pin not in known for pin, _ in outputs):
                for pin, bits in outputs:
                    for index, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{index}]"
                        if bit not in overrides:
                            values[bit] = self.pattern(f"cell {source_name(name)} {label}")
                continue
            inputs = {bit for _, bit in netlist.input_bits(name)}
            waiting[name] = len(inputs)
            for bit in inputs:
                readers[bit].append(name)
        for bit in [bit for bit in readers if bit not in values and bit not in netlist.driver]:
            values[bit] = self.pattern(f"undriven {bit}")
        ready = [bit for bit in values if bit in readers]

        def evaluate(name):
            cell = netlist.cells[name]
            scope = {"ONE": self.mask}
            scope.update((pin, values[bits[0]]) for pin, bits in cell["connections"].items()
                         if cell["port_directions"][pin] == "input")
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output" and bits[0] not in overrides:
                    values[bits[0]] = eval(functions[cell["type"]][pin].code, {}, scope) & self.mask
                    if bits[0] in readers:
                        ready.append(bits[0])

        for name in [name for name, count in waiting.items() if not count]:
            evaluate(name)
        while ready:
            bit = ready.pop()
            for name in readers[bit]:
                waiting[name] -= 1
                if not waiting[name]:
                    evaluate(name)
        unsettled = [name for name, count in waiting.items() if count]
        if unsettled:
            sys.exit(f"eco_edits: {len(unsettled)} cells on a combinational loop or without a driver, "
                     f"{unsettled[0]} first")
        self.values = values

    # Uniform patterns seldom fill a wide carry or compare, so three quarters of them lean to ones or
    # to zeros, each source by its own measure: a counter's carry out of 27 bits then shows.
    def pattern(self, name):
        seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")
        draw = random.Random(seed)
        quarter = self.width // 4
        value = draw.getrandbits(quarter)
        for lean in range(1, 4):
            depth = draw.choice((2, 3, 5))
            part = draw.getrandbits(quarter)
            for _ in range(depth - 1):
                part = part | draw.getrandbits(quarter) if lean % 2 else part & draw.getrandbits(quarter)
            value |= part << (lean * quarter)
        return value

    # A function that the patterns seldom set or clear could match another one by chance.
    def distinct(self, value):
        ones = bin(value).count("1")
        return min(ones, self.width - ones) >= self.width >> 11


class Proof:
    """Each claimed equality proved by yosys's SAT solver, on the cones of both netlists back to their
    registers, macro outputs and ports, which the two share by name."""

    def __init__(self, patched, frozen, functions, patched_source, substitute):
        self.sides = {"p": (patched, patched_source), "f": (frozen, lambda name: name)}
        self.functions = functions
        self.substitute = substitute

    def cone(self, module, side, bit):
        netlist, source_name = self.sides[side]
        stack = [(side, bit)]
        while stack:
            side, bit = stack[-1]
            netlist, source_name = self.sides[side]
            key = f"{side}{bit}"
            if bit in ("0", "1", "x", "z") or key in module["nets"]:
                stack.pop()
                continue
            if side == "f" and bit in self.substitute:
                target = ("p", self.substitute[bit])
                if f"p{target[1]}" not in module["nets"]:
                    stack.append(target)
                    continue
                module["nets"][key] = f"p{target[1]}"
                stack.pop()
                continue
            source = netlist.driver.get(bit)
            function = None
            if source is not None and source[0] == "cell" and not netlist.is_state(source[1]):
                function = self.functions.get(netlist.cells[source[1]]["type"], {}).get(source[2])
            if function is None:
                if source is None:
                    label = f"undriven {side}{bit}"
                elif source[0] == "port":
                    label = f"port {source[1]}"
                else:
                    label = f"cell {source_name(source[1])} {source[2]}"
                inputs = module["inputs"]
                inputs.setdefault(label, f"s{len(inputs)}")
                module["nets"][key] = inputs[label]
                stack.pop()
                continue
            pins = {pin: bits[0] for pin, bits in netlist.cells[source[1]]["connections"].items()
                    if netlist.cells[source[1]]["port_directions"][pin] == "input"}
            pending = [(side, value) for value in pins.values()
                       if value not in ("0", "1", "x", "z") and f"{side}{value}" not in module["nets"]]
            if pending:
                stack.extend(pending)
                continue
            names = {pin: self.name(module, side, value) for pin, value in pins.items()}
            module["assigns"].append(f"  assign {key} = {function.verilog(names)};")
            module["nets"][key] = key
            stack.pop()
        return self.name(module, side, bit)

    @staticmethod
    def name(module, side, bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        if bit in ("x", "z"):
            return "1'b0"
        return module["nets"][f"{side}{bit}"]

    def expression(self, module, claim):
        kind = claim[0]
        if kind in ("p", "f"):
            return self.cone(module, kind, claim[1])
        if kind == "old":
            frozen, _ = self.sides["f"]
            _, cell, pin = frozen.driver[claim[1]]
            inputs = {name: bits[0] for name, bits in frozen.cells[cell]["connections"].items()
                      if frozen.cells[cell]["port_directions"][name] == "input"}
            names = {name: self.cone(module, "f", value) for name, value in inputs.items()}
            return f"({self.functions[frozen.cells[cell]['type']][pin].verilog(names)})"
        parts = [self.expression(module, part) for part in claim[1:]]
        if kind == "not":
            return f"~{parts[0]}"
        if kind == "or":
            return f"({parts[0]} | {parts[1]})"
        if kind == "and":
            return f"({parts[0]} & {parts[1]})"
        return f"({parts[0]} ? {parts[1]} : {parts[2]})"

    def check(self, claims, folder):
        """Indexes of the claims that the solver does not prove."""
        folder.mkdir(parents=True, exist_ok=True)
        text = []
        for index, (_, bit, claim) in enumerate(claims):
            module = {"nets": {}, "inputs": {}, "assigns": []}
            left = self.cone(module, "p", bit)
            right = self.expression(module, claim)
            ports = sorted(module["inputs"].values(), key=lambda name: int(name[1:]))
            text.append(f"module claim_{index} ({', '.join(ports + ['differ'])});")
            text += [f"  input {name};" for name in ports]
            text.append("  output differ;")
            wires = [net for net in module["nets"].values() if net[0] in "pf"]
            text += [f"  wire {net};" for net in sorted(set(wires))]
            text += module["assigns"]
            text.append(f"  assign differ = {left} ^ {right};")
            text.append("endmodule")
        (folder / "claims.v").write_text("\n".join(text) + "\n")
        script = ["read_verilog claims.v"]
        for index in range(len(claims)):
            script += [f"log CLAIM {index}", f"sat -prove differ 0 claim_{index}"]
        (folder / "claims.ys").write_text("\n".join(script) + "\n")
        try:
            run = subprocess.run(["yosys", "-s", "claims.ys"], cwd=folder, capture_output=True, text=True,
                                 timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"eco_edits: the proof could not run: {error}")
        (folder / "claims.log").write_text(run.stdout + run.stderr)
        verdicts = {}
        current = None
        for line in run.stdout.splitlines():
            found = re.match(r"^CLAIM (\d+)$", line)
            if found:
                current = int(found.group(1))
            elif "SAT proof finished" in line and current is not None:
                verdicts[current] = "SUCCESS" in line
        if run.returncode or len(verdicts) != len(claims):
            sys.exit(f"eco_edits: the proof stopped after {len(verdicts)} of {len(claims)} claims "
                     f"({folder / 'claims.log'})")
        return {index for index, proved in verdicts.items() if not proved}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="yosys JSON of the patched synthesis")
    parser.add_argument("--frozen", required=True, help="Verilog of the frozen database")
    parser.add_argument("--top", default="trk_band")
    parser.add_argument("--out", required=True)
    parser.add_argument("--frozen-json", help="yosys JSON of the frozen Verilog: reuse frozen nets of the same function")
    parser.add_argument("--liberty", help="cell library whose functions the reuse simulates")
    parser.add_argument("--patterns", type=int, default=1 << 17, help="random patterns of the reuse")
    arguments = parser.parse_args()
    if bool(arguments.frozen_json) != bool(arguments.liberty):
        parser.error("--frozen-json and --liberty go together")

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
    new_gates = [name for name in new_registers if CLOCK_GATES.match(patched.cells[name]["type"])]
    new_registers = [name for name in new_registers if name not in new_gates]
    for name in new_registers:
        if patched.cells[name]["type"] not in SCAN_TWIN:
            sys.exit(f"eco_edits: new state cell {name} of type {patched.cells[name]['type']} has no scan twin")
    new_set = set(new_registers) | set(new_gates)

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

    # Reuse by function: a bit of the patched netlist whose patterns equal those of a frozen net is
    # taken from that net instead of being copied. The proof is sign-off's equivalence check.
    frozen = patched_values = None
    frozen_by_value = {}
    upstream_by_value = {}
    frozen_instance = {}
    frontier = {}
    reached = set()
    downstream = set()
    if arguments.frozen_json:
        functions = cell_functions(arguments.liberty)
        frozen = Netlist(arguments.frozen_json, arguments.top)
        frozen_driver_cell = {bit: source[1] for bit, source in frozen.driver.items() if source[0] == "cell"}
        for name, label in renamed.items():
            bit = next((bit for bit, labels in frozen.names.items() if label in labels), None)
            frozen_instance[name] = frozen_driver_cell.get(bit, label)
        patched_signatures = Signatures(patched, functions, arguments.patterns,
                                        lambda name: frozen_instance.get(name, name))
        patched_values = patched_signatures.values
        original = Signatures(frozen, functions, arguments.patterns, lambda name: name).values

        # A frozen net that keeps its RTL name but now computes something else with the new registers
        # takes a new driver, and its frozen loads stay. The frozen logic behind it then computes the
        # patched functions by itself wherever the RTL behind that name is unchanged.
        frozen_bit_of = {}
        for bit, labels in frozen.names.items():
            for label in labels:
                frozen_bit_of.setdefault(label, bit)
        frozen_output_bits = {bit for _, bit in frozen.outputs}
        for bit in list(patched_values):
            source = patched.driver.get(bit)
            if source is None or source[0] != "cell" or patched.is_state(source[1]) or not is_tainted(bit):
                continue
            for name in patched.public_names(bit):
                if name not in frozen_nets or name not in frozen_bit_of:
                    continue
                frozen_bit = frozen_bit_of[name]
                frozen_source = frozen.driver.get(frozen_bit)
                if frozen_source is not None and frozen_source[0] == "cell" and not frozen.is_state(frozen_source[1]) \
                        and frozen_bit not in frozen_output_bits and original[frozen_bit] != patched_values[bit]:
                    frontier[bit] = (name, frozen_bit)
                break
        frozen_values = Signatures(frozen, functions, arguments.patterns, lambda name: name,
                                   {frozen_bit: patched_values[bit] for bit, (_, frozen_bit) in frontier.items()}).values

        # frozen pins that the new drivers reach through logic alone
        frozen_readers = defaultdict(list)
        for name in frozen.cells:
            for pin, bit in frozen.input_bits(name):
                frozen_readers[bit].append((name, pin))
        reached = set()
        stack = [frozen_bit for _, frozen_bit in frontier.values()]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin in frozen_readers[bit]:
                if frozen.is_state(name):
                    reached.add((name, pin))
                    continue
                cell = frozen.cells[name]
                stack.extend(b for p, bits in cell["connections"].items()
                             if cell["port_directions"][p] == "output" for b in bits)
        downstream = seen
        loads = defaultdict(int)
        for name in frozen.cells:
            for _, bit in frozen.input_bits(name):
                loads[bit] += 1

        # Of nets with the same patterns the one nearest its sources is taken: a deeper one may differ
        # where the patterns never reach, as a counter's next state differs from its state only on a
        # long carry.
        depths = {}

        def depth(bit):
            stack = [bit]
            while stack:
                current = stack[-1]
                source = frozen.driver.get(current)
                if current in depths or source is None or source[0] == "port" or frozen.is_state(source[1]):
                    depths.setdefault(current, 0)
                    stack.pop()
                    continue
                inputs = [b for _, b in frozen.input_bits(source[1]) if b not in ("0", "1", "x", "z")]
                pending = [b for b in inputs if b not in depths]
                if pending:
                    stack.extend(pending)
                    continue
                kind = frozen.cells[source[1]]["type"]
                step = 0 if re.match(r"sg13g2_(buf|dlygate)", kind) else 1
                depths[current] = step + max((depths[b] for b in inputs), default=0)
                stack.pop()
            return depths[bit]
        clocks = {frozen_values[bit] for bit, source in frozen.driver.items()
                  if source[0] == "port" and source[1] in ("clk", "reg_clk")}
        # The new drivers' own cones take no net behind a new driver, so that none can loop back.
        for bit, value in frozen_values.items():
            if bit in ("0", "1", "x", "z") or value in clocks or not patched_signatures.distinct(value):
                continue
            labels = frozen.names.get(bit, [])
            if not labels or not loads[bit] and bit not in frozen_output_bits:
                continue
            entry = (depth(bit), loads[bit], labels[0], bit)
            for index in (frozen_by_value, upstream_by_value) if bit not in downstream else (frozen_by_value,):
                if value not in index or entry < index[value]:
                    index[value] = entry

    def frozen_reference(entry):
        label, frozen_bit = entry[-2:]
        source = frozen.driver.get(frozen_bit)
        if source is not None and source[0] == "port":
            return f"port {{{source[1]}}}"
        return f"fnet {{{label}}}"

    # what a released net's old driver computes from the nets it reads after the edits
    def old_value(frozen_bit):
        cell = frozen.cells[frozen.driver[frozen_bit][1]]
        scope = {"ONE": patched_signatures.mask}
        scope.update((pin, frozen_values.get(bits[0], 0) if bits[0] not in ("1",) else patched_signatures.mask)
                     for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input")
        return eval(functions[cell["type"]][frozen.driver[frozen_bit][2]].code, {}, scope) & patched_signatures.mask

    def unchanged(bit, frozen_bit):
        return patched_values is not None and frozen_bit in frozen_values \
            and patched_values.get(bit) == frozen_values[frozen_bit]

    def affected(name, pin, bit):
        return is_tainted(bit) or (frozen_instance.get(name, name), pin) in reached

    changed = sorted(name for name in state if (name in frozen_insts or name in renamed)
                     and "D" in patched.cells[name]["connections"] and not patched.is_macro(name)
                     and any(affected(name, "D", bit) for bit in d_bits(name)))

    # Beyond the D pins: the enables of frozen clock gates, every input of a frozen SRAM or
    # partition, and output ports. A new cone on any other pin of a frozen cell is not handled.
    changed_pins = []
    for name in sorted(state):
        if name not in frozen_insts and name not in renamed:
            continue
        kind = patched.cells[name]["type"]
        for pin, bit in patched.input_bits(name):
            if not affected(name, pin, bit) or (pin == "D" and not patched.is_macro(name)):
                continue
            if "CLK" not in pin.upper():
                changed_pins.append((name, pin, bit))
    changed_ports = [(label, bit) for label, bit in patched.outputs if is_tainted(bit)]

    def frozen_bit(name, pin):
        cell = frozen.cells.get(frozen_instance.get(name, name))
        found = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        base, index = (found.group(1), int(found.group(2))) if found else (pin, 0)
        if cell is None or base not in cell["connections"]:
            return None
        return cell["connections"][base][index]

    affected_registers = changed
    affected_pins = changed_pins
    affected_ports = changed_ports
    frozen_outputs = dict(frozen.outputs) if frozen is not None else {}
    sys.setrecursionlimit(100000)

    # One pass writes the edits from the reuses, kept pins and single gates that the patterns allow.
    # Each of them is then proved, and a pass with the unproved ones left out follows.
    def emit(blocked, forced, whole):
        lines = []
        claims = []
        copied = {}
        reused = set()
        inverters = {}
        driven = set()
        patches = []
        net_of_bit = {}
        used_names = set(frozen_nets) | set(frozen_insts)
        context = {"drivers": False, "costs": {}}

        # A frozen pin whose new cone computes what its frozen cone did keeps its wiring.
        kept = []
        changed = list(affected_registers)
        changed_pins = list(affected_pins)
        changed_ports = list(affected_ports)
        if frozen is not None:
            for name in list(changed):
                label = f"{name}/D"
                if label not in forced and unchanged(d_bits(name)[0], frozen_bit(name, "D")):
                    changed.remove(name)
                    kept.append(label)
                    claims.append((("kept", label), d_bits(name)[0], ("f", frozen_bit(name, "D"))))
            for entry in list(changed_pins):
                name, pin, bit = entry
                label = f"{name}/{pin}"
                if label not in forced and unchanged(bit, frozen_bit(name, pin)):
                    changed_pins.remove(entry)
                    kept.append(label)
                    claims.append((("kept", label), bit, ("f", frozen_bit(name, pin))))
            for entry in list(changed_ports):
                if entry[0] not in forced and unchanged(entry[1], frozen_outputs.get(entry[0])):
                    changed_ports.remove(entry)
                    kept.append(entry[0])
                    claims.append((("kept", entry[0]), entry[1], ("f", frozen_outputs[entry[0]])))
        for name, pin, _ in changed_pins:
            kind = patched.cells[name]["type"]
            if not patched.is_macro(name) and not (CLOCK_GATES.match(kind) and pin == "GATE"):
                sys.exit(f"eco_edits: a new register reaches pin {pin} of frozen {name} ({kind})")

        def new_net(bit):
            if bit in frontier:
                return frontier[bit][0]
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

        # A bit that a frozen net gives inverted takes a new inverter on that net.
        def frozen_match(bit):
            if patched_values is None or bit not in patched_values or bit in blocked:
                return None
            index = upstream_by_value if context["drivers"] else frozen_by_value
            value = patched_values[bit]
            if value in index:
                entry = index[value]
                claims.append((("reuse", bit), bit, ("f", entry[-1])))
                return frozen_reference(entry)
            entry = index.get(value ^ patched_signatures.mask)
            if entry is None:
                return None
            if bit not in inverters:
                name = f"eco_inverter_{len(inverters)}"
                inverters[bit] = name
                claims.append((("reuse", bit), bit, ("not", ("f", entry[-1]))))
                lines.append(f"inst {{{name}}} sg13g2_inv_1")
                lines.append(f"conn {{{name}}} Y new {{{new_net(bit)}}}")
                lines.append(f"conn {{{name}}} A {frozen_reference(entry)}")
            return f"new {{{new_net(bit)}}}"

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
            if bit in frontier:
                if bit not in driven:
                    driven.add(bit)
                    released = f"eco_released_{len(driven)}"
                    lines.insert(0, f"release {{{frontier[bit][0]}}} {{{released}}}")
                    if not patch(frontier[bit][0], bit, frontier[bit][1], released=released):
                        copy(cell)
                return f"fnet {{{frontier[bit][0]}}}"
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
            match = frozen_match(bit)
            if match:
                reused.add(bit)
                return match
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

        # The frozen logic often still computes most of a changed function. Where the new function is
        # the frozen one OR or AND one new signal, or the frozen one but where a new select says
        # otherwise, a single gate after the frozen net takes the new signal in, and the frozen cone
        # stays whole.
        def cost(bit):
            costs = context["costs"]
            if bit in costs:
                return costs[bit]
            source = patched.driver.get(bit)
            index = upstream_by_value if context["drivers"] else frozen_by_value
            if bit in ("0", "1", "x", "z") or source is None or source[0] == "port" or bit in frontier \
                    or patched.is_state(source[1]) or patched.cells[source[1]]["type"] in TIE_CELLS:
                costs[bit] = 0
            elif not is_tainted(bit) and any(name in frozen_nets for name in patched.public_names(bit)):
                costs[bit] = 0
            elif bit not in blocked and patched_values.get(bit) in index:
                costs[bit] = 0
            else:
                costs[bit] = 1
                costs[bit] = 1 + sum(cost(input_bit) for _, input_bit in patched.input_bits(source[1]))
            return costs[bit]

        def cone(bit, limit=3000):
            found = []
            stack = [bit]
            seen = set()
            while stack and len(found) < limit:
                current = stack.pop()
                if current in seen or current in ("0", "1", "x", "z"):
                    continue
                seen.add(current)
                found.append(current)
                source = patched.driver.get(current)
                if source is None or source[0] == "port" or patched.is_state(source[1]) or cost(current) == 0:
                    continue
                stack.extend(input_bit for _, input_bit in patched.input_bits(source[1]))
            return found

        def patch(label, bit, frozen_pin, holds=None, released=None):
            if patched_values is None or label in whole or cost(bit) <= 2:
                return None
            new = patched_values[bit]
            old = frozen_values[frozen_pin] if released is None else old_value(frozen_pin)
            before = ("f", frozen_pin) if released is None else ("old", frozen_pin)
            candidates = [(cost(c), c) for c in cone(bit) if c != bit]
            if holds is not None:
                candidates.append((0, holds))
            candidates.sort(key=lambda item: (item[0], str(item[1])))
            best = None
            if old & ~new == 0:
                for price, other in candidates:
                    value = patched_values.get(other, 0)
                    if (new & ~old) & ~value == 0 and value & ~new == 0:
                        best = (price + 1, "sg13g2_or2_1", {"A": None, "B": other}, ("or", before, ("p", other)))
                        break
            if new & ~old == 0:
                for price, other in candidates:
                    value = patched_values.get(other, 0)
                    if new & ~value == 0 and (old & ~new) & value == 0 and (best is None or price + 1 < best[0]):
                        best = (price + 1, "sg13g2_and2_1", {"A": None, "B": other}, ("and", before, ("p", other)))
                        break
            differ = new ^ old
            selects = [(price, other) for price, other in candidates
                       if differ & ~patched_values.get(other, 0) == 0][:4]
            for price, select in selects:
                chosen = patched_values[select]
                for value_price, other in candidates:
                    if (new ^ patched_values.get(other, 0)) & chosen == 0:
                        total = price + value_price + 1
                        if best is None or total < best[0]:
                            best = (total, "sg13g2_mux2_1", {"A0": None, "A1": other, "S": select},
                                    ("mux", ("p", select), ("p", other), before))
                        break
            if best is None or best[0] >= cost(bit):
                return None
            _, master, pins, claim = best
            name = f"eco_patch_{len(patches)}"
            patches.append(name)
            claims.append((("patch", label), bit, claim))
            lines.append(f"inst {{{name}}} {master}")
            lines.append(f"conn {{{name}}} X new {{{new_net(bit)}}}")
            old_reference = f"fnet {{{released}}}" if released else \
                frozen_reference((frozen.names[frozen_pin][0], frozen_pin))
            for pin, source in pins.items():
                lines.append(f"conn {{{name}}} {pin} {old_reference if source is None else reference(source)}")
            return f"new {{{new_net(bit)}}}"

        def pin_reference(name, pin, bit, holds=None):
            frozen_pin = frozen_bit(name, pin) if frozen is not None else None
            if frozen_pin is None or frozen_pin not in frozen_values:
                return reference(bit)
            return patch(f"{name}/{pin}", bit, frozen_pin, holds) or reference(bit)

        context["drivers"] = True
        for bit in sorted(frontier, key=lambda bit: frontier[bit][0]):
            reference(bit)
        context["drivers"] = False
        context["costs"] = {}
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
                    if source[0] == "port":
                        lines.append(f"clock_port {{{name}}} {{{source[1]}}}")
                    elif source[1] in new_set:
                        lines.append(f"conn {{{name}}} CLK {reference(bits[0])}")
                    else:
                        lines.append(f"clock {{{name}}} {{{source[1]}}} {source[2]}")
                    continue
                lines.append(f"conn {{{name}}} {pin} {reference(bits[0])}")
            lines.append(f"scan {{{name}}}")
        # A renamed register is reached through the net its output drives in the frozen database.
        for name in changed:
            source = pin_reference(name, "D", d_bits(name)[0], patched.cells[name]["connections"]["Q"][0])
            if name in renamed:
                lines.append(f"reconnect_driver {{{renamed[name]}}} D {source}")
            else:
                lines.append(f"reconnect {{{name}}} D {source}")

        # New clock gates join the tree like new flops; their enables come after the flops' cones.
        for name in new_gates:
            definition = patched.cells[name]
            lines.append(f"inst {{{name}}} {definition['type']}")
            lines.append(f"conn {{{name}}} GCLK new {{{new_net(definition['connections']['GCLK'][0])}}}")
            source = patched.driver[definition["connections"]["CLK"][0]]
            if source[0] == "port":
                lines.append(f"clock_port {{{name}}} {{{source[1]}}}")
            else:
                lines.append(f"clock {{{name}}} {{{source[1]}}} {source[2]}")
            for pin, bit in patched.input_bits(name):
                if pin != "CLK":
                    lines.append(f"conn {{{name}}} {pin} {reference(bit)}")
        for name, pin, bit in changed_pins:
            lines.append(f"reconnect {{{name}}} {{{pin}}} {pin_reference(name, pin, bit)}")
        for label, bit in changed_ports:
            lines.append(f"port_driver {{{label}}} {reference(bit)}")

        return {"lines": lines, "claims": claims, "copied": copied, "reused": reused, "inverters": inverters,
                "patches": patches, "kept": kept, "changed": changed, "changed_pins": changed_pins,
                "changed_ports": changed_ports, "nets": net_of_bit}

    blocked, forced, whole = set(), set(), set()
    proved = set()
    for attempt in range(5):
        result = emit(blocked, forced, whole)
        if frozen is None:
            break
        open_claims = [claim for claim in result["claims"] if repr(claim) not in proved]
        failed = Proof(patched, frozen, functions, lambda name: frozen_instance.get(name, name),
                       {frozen_bit: bit for bit, (_, frozen_bit) in frontier.items()}).check(
                           open_claims, Path(arguments.out).parent / "eco_proof")
        proved.update(repr(claim) for index, claim in enumerate(open_claims) if index not in failed)
        print(f"proof {attempt + 1}: {len(open_claims) - len(failed)} of {len(open_claims)} claims proved")
        if not failed:
            break
        for index in failed:
            (kind, key), _, _ = open_claims[index]
            {"reuse": blocked, "kept": forced, "patch": whole}[kind].add(key)
    else:
        sys.exit("eco_edits: claims still unproved after five passes")

    Path(arguments.out).write_text("\n".join(result["lines"]) + "\n")
    print(f"renamed registers {len(renamed)}")
    for name, label in sorted(renamed.items()):
        print(f"renamed {name} {label}")
    print(f"new registers {len(new_registers)}")
    print(f"new clock gates {len(new_gates)}")
    print(f"changed registers {len(result['changed'])}")
    print(f"changed macro and gate pins {len(result['changed_pins'])}")
    print(f"changed output ports {len(result['changed_ports'])}")
    print(f"copied cells {len(result['copied'])}")
    print(f"new nets {len(result['nets'])}")
    if frozen is not None:
        print(f"frozen nets with a new driver {len(frontier)}")
        print(f"frozen cones kept whole behind a single new gate {len(result['patches'])}")
        print(f"frozen nets reused by function {len(result['reused'])}, "
              f"{len(result['inverters'])} of them through a new inverter")
        untainted = [cell for cell in result["copied"] if not any(
            is_tainted(bit) for pin, bits in patched.cells[cell]["connections"].items()
            if patched.cells[cell]["port_directions"][pin] == "output" for bit in bits)]
        print(f"copied cells outside the new registers' cones {len(untainted)}")
        print(f"pins kept, same function {len(result['kept'])}")
        print(f"claims refused by the proof: {len(blocked)} reuses, {len(forced)} kept pins, {len(whole)} single gates")
        for label in sorted(forced) + sorted(whole):
            print(f"refused {label}")
        for label in result["kept"]:
            print(f"kept {label}")
    for name in new_registers + new_gates:
        print(f"new {name}")
    for name in result["changed"]:
        print(f"changed {name}")
    for name, pin, _ in result["changed_pins"]:
        print(f"changed pin {name}/{pin}")
    for name, _ in sorted(frontier.values()):
        print(f"new driver {name}")
    for label, _ in result["changed_ports"]:
        print(f"changed port {label}")


if __name__ == "__main__":
    main()
