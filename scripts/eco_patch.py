#!/usr/bin/env python3
"""Find the registers and ports whose logic the patched netlist changes, and
write the cells and connections that put its cones into the routed top.

Both netlists come from the same synthesis script. A gate of the patched
netlist is taken to be a released gate when it has the same cell and its
inputs are the same released signals, from the registers and ports up, so
only the logic that differs is copied. Buffers are transparent on both
sides, because the layout flow removes and adds them."""

import argparse
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def load_netlist(path, liberty, work):
    target = Path(work) / (Path(path).stem + ".json")
    script = f"read_liberty -lib {liberty}; read_verilog {path}; write_json {target}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL yosys could not read {path}: {result.stderr.strip()[-400:]}")
    with open(target) as handle:
        design = json.load(handle)
    return design["modules"]["mvi_top"]


def block_directions(source):
    text = Path(source).read_text()
    header = text[text.index("("):text.index(");")]
    directions = {}
    for direction, name in re.findall(r"\b(input|output)\s+logic\b[^,\n]*?(\w+)\s*(?:,|\n|$)", header):
        directions[name] = "output" if direction == "output" else "input"
    return directions


class Netlist:
    """Bits, drivers and loads of one flat netlist."""

    def __init__(self, module, region_directions):
        self.cells = module["cells"]
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    if bit not in self.bit_name or net.get("hide_name", 0) == 0:
                        if bit not in self.bit_name or self.bit_name[bit].startswith("$"):
                            self.bit_name[bit] = label
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (port["direction"], bit)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if cell["type"] == "mvi_region":
                    direction = region_directions[pin]
                else:
                    direction = directions.get(pin, "output" if pin in OUTPUT_PINS else "input")
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    if direction == "output":
                        self.driver[bit] = (name, label)
                    else:
                        self.loads[bit].append((name, label))
        for label, (direction, bit) in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("", label)

    def is_buffer(self, name):
        return self.cells[name]["type"].startswith("sg13g2_buf_")

    def is_register(self, name):
        kind = self.cells[name]["type"]
        return kind == "mvi_region" or re.match(r"sg13g2_s?df|sg13g2_dll|sg13g2_s?lgcp|sg13g2_tie", kind) is not None

    def source(self, bit):
        """The driving bit behind any buffers, or the constant of a tie cell."""
        while isinstance(bit, int) and bit in self.driver:
            name, pin = self.driver[bit]
            if name and self.is_buffer(name):
                bit = self.cells[name]["connections"]["A"][0]
            elif name and self.cells[name]["type"].startswith("sg13g2_tie"):
                return self.cells[name]["type"]
            else:
                break
        return bit

    def pin_bit(self, name, label):
        pin, _, index = label.partition("[")
        bits = self.cells[name]["connections"][pin]
        return bits[int(index[:-1])] if index else bits[0]


def is_named(name):
    """Registers, clock gates, muxes and latches placed in the RTL keep their
    names through synthesis, while mapped gates are numbered."""
    return re.search(r"(^|\.)_\d+_$", name) is None


def leaf_key(netlist, bit):
    """A name for a signal that both netlists share: the output of a register,
    a block or a kit cell placed in the RTL, a port, or a constant."""
    bit = netlist.source(bit)
    if not isinstance(bit, int):
        return ("const", str(bit))
    if bit not in netlist.driver:
        return ("undriven", netlist.bit_name.get(bit, str(bit)))
    name, pin = netlist.driver[bit]
    if not name:
        return ("port", pin)
    if netlist.is_register(name) or is_named(name):
        return ("cell", name, pin)
    return None


def cell_functions(liberty):
    """Each cell's output function, from the Liberty file, as a Python
    expression over its input pins."""
    text = Path(liberty).read_text()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        cell = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body):
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = expression
    return functions


class Simulator:
    """Signatures of every signal under the same random values of the
    shared signals, as integers of WIDTH bits."""

    WIDTH = 4096

    def __init__(self, netlist, functions, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.seed_values = seed_values
        self.values = {}
        self.mask = (1 << self.WIDTH) - 1

    def leaf_value(self, key):
        if key[0] == "const":
            return self.mask if key[1] == "sg13g2_tiehi" else 0
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(self.WIDTH)
        return self.seed_values[key]

    def value(self, bit):
        stack = [bit]
        while stack:
            current = self.netlist.source(stack[-1])
            if current in self.values:
                stack.pop()
                continue
            key = leaf_key(self.netlist, current)
            if key is not None:
                self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            missing = [bits[0] for input_pin, bits in cell["connections"].items()
                       if input_pin not in OUTPUT_PINS and self.netlist.source(bits[0]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get((cell["type"], pin))
            if expression is None:
                sys.exit(f"FAIL no function for {cell['type']} pin {pin}")
            names = {input_pin: self.values[self.netlist.source(bits[0])]
                     for input_pin, bits in cell["connections"].items() if input_pin not in OUTPUT_PINS}
            self.values[current] = eval(expression, {}, names) & self.mask
            stack.pop()
        return self.values[self.netlist.source(bit)]


def match_released(patched, released, functions):
    """Map each patched signal to a released signal with the same signature,
    and give each patched signal its signature."""
    shared = {}
    released_sim = Simulator(released, functions, shared)
    patched_sim = Simulator(patched, functions, shared)
    by_signature = {}
    for bit, (name, pin) in released.driver.items():
        if name and (released.is_buffer(name) or released.cells[name]["type"].startswith("sg13g2_tie")):
            continue
        signature = released_sim.value(bit)
        by_signature.setdefault(signature, released.source(bit))
    leaves = {}
    for bit in released.driver:
        key = leaf_key(released, bit)
        if key is not None:
            leaves[key] = released.source(bit)

    def resolve(bit):
        bit = patched.source(bit)
        key = leaf_key(patched, bit)
        if key is not None:
            if key[0] == "const":
                return key[1]
            return leaves.get(key)
        signature = patched_sim.value(bit)
        # Rare and constant signatures say little about the function.
        ones = bin(signature).count("1")
        if ones < 16 or ones > Simulator.WIDTH - 16:
            return None
        return by_signature.get(signature)

    return resolve, released_sim, patched_sim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--block-source", required=True, help="RTL of the partition, for its pin directions")
    parser.add_argument("--out", required=True, help="patch description for flow/top_eco_patch.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    region_directions = block_directions(args.block_source)
    with tempfile.TemporaryDirectory() as work:
        released = Netlist(load_netlist(args.released, args.liberty, work), region_directions)
        patched = Netlist(load_netlist(args.patched, args.liberty, work), region_directions)
    layout_text = Path(args.layout).read_text()
    layout_cells = set(re.findall(r"^\s*\w+\s+(\\\S+|\S+)\s*\(", layout_text, re.M))
    layout_cells = {name[1:] if name.startswith("\\") else name for name in layout_cells}

    random.seed(1)
    functions = cell_functions(args.liberty)
    resolve, released_sim, patched_sim = match_released(patched, released, functions)

    # ENDPOINTS
    # Every register and block input pin and every output port of the
    # patched netlist, against the same point of the released one.
    endpoints = []
    for name, cell in patched.cells.items():
        if not patched.is_register(name):
            continue
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            if cell["type"] == "mvi_region":
                direction = region_directions[pin]
            if direction == "output" or pin in OUTPUT_PINS:
                continue
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                endpoints.append((name, label, bit))
    for label, (direction, bit) in patched.ports.items():
        if direction == "output":
            endpoints.append(("", label, bit))

    new_registers = []
    changed = []
    for name, label, bit in endpoints:
        if name and patched.cells[name]["type"].startswith("sg13g2_tie"):
            continue
        if name and name not in released.cells:
            new_registers.append(name)
            continue
        if name:
            before = released.pin_bit(name, label)
        else:
            before = released.ports[label][1]
        if patched_sim.value(bit) != released_sim.value(before):
            changed.append((name, label, bit))
    removed = sorted(name for name in released.cells if released.is_register(name) and name not in patched.cells
                     and not released.cells[name]["type"].startswith("sg13g2_tie"))
    if removed:
        sys.exit(f"FAIL the patch removes registers: {' '.join(removed)}")
    new_registers = sorted(set(new_registers))

    # CONES
    # The patched gates behind the changed and new endpoints, down to the
    # first signal that the released netlist has.
    copied = {}
    order = []

    def copy(bit):
        bit = patched.source(bit)
        found = resolve(bit)
        if found is not None:
            return ("old", found)
        key = leaf_key(patched, bit)
        if key is not None and key[0] == "cell" and key[1] in new_registers:
            return ("new", patched.bit_name.get(bit, f"eco_net_{bit}"), bit)
        if key is not None:
            sys.exit(f"FAIL no released signal for {key}")
        name, pin = patched.driver[bit]
        if name not in copied:
            cell = patched.cells[name]
            pins = {}
            for input_pin, bits in cell["connections"].items():
                if input_pin not in OUTPUT_PINS:
                    pins[input_pin] = copy(bits[0])
            copied[name] = pins
            order.append(name)
        return ("new", f"eco_net_{bit}", bit)

    targets = []
    for name, label, bit in changed:
        targets.append((name, label, copy(bit)))
    register_pins = {}
    for name in new_registers:
        cell = patched.cells[name]
        pins = {}
        for pin, bits in cell["connections"].items():
            if pin in OUTPUT_PINS:
                continue
            if pin == "CLK" or pin == "RESET_B":
                pins[pin] = ("sibling",)
            else:
                pins[pin] = copy(bits[0])
        register_pins[name] = pins
    siblings = {}
    for name in new_registers:
        cell = patched.cells[name]
        clock = patched.source(cell["connections"]["CLK"][0])
        reset = patched.source(cell["connections"]["RESET_B"][0])
        candidates = [other for other, peer in patched.cells.items()
                      if other != name and other in released.cells and other in layout_cells
                      and peer["type"].startswith("sg13g2_dfrbpq")
                      and patched.source(peer["connections"]["CLK"][0]) == clock
                      and patched.source(peer["connections"]["RESET_B"][0]) == reset]
        if not candidates:
            sys.exit(f"FAIL no released register shares the clock and reset of {name}")
        siblings[name] = sorted(candidates)

    # RELEASED SIGNALS IN THE LAYOUT
    # A released signal is taken from the routed database at its driver's
    # output pin, or at the port.
    def layout_reference(reference):
        if reference[0] == "new":
            return f"new {reference[1]}"
        bit = reference[1]
        if not isinstance(bit, int):
            return f"const {bit}"
        name, pin = released.driver[bit]
        if not name:
            return f"port {pin}"
        if name not in layout_cells:
            sys.exit(f"FAIL released driver {name} of {released.bit_name.get(bit)} is not in the layout")
        return f"pin {name} {pin}"

    lines = []
    for index, name in enumerate(order):
        cell = patched.cells[name]
        output = next(pin for pin in cell["connections"] if pin in OUTPUT_PINS)
        bit = cell["connections"][output][0]
        lines.append(f"cell eco_{index} {cell['type']} {output} eco_net_{bit}")
        for pin, reference in sorted(copied[name].items()):
            lines.append(f"  {pin} {layout_reference(reference)}")
    for name in new_registers:
        cell = patched.cells[name]
        master = SCAN_TWINS.get(cell["type"])
        if master is None:
            sys.exit(f"FAIL new register {name} is a {cell['type']}, which has no scan twin here")
        bit = cell["connections"]["Q"][0]
        lines.append(f"register {name} {master} Q {patched.bit_name.get(bit, f'eco_net_{bit}')}")
        lines.append(f"  siblings {' '.join(siblings[name])}")
        for pin, reference in sorted(register_pins[name].items()):
            if reference[0] != "sibling":
                lines.append(f"  {pin} {layout_reference(reference)}")
    for name, label, reference in targets:
        where = f"pin {name} {label}" if name else f"port {label}"
        lines.append(f"connect {where} {layout_reference(reference)}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name}\n")
        handle.write(f"changed endpoints {len(changed)}\n")
        for name, label, _ in changed:
            handle.write(f"  {name + '/' if name else ''}{label}\n")
        handle.write(f"gates copied {len(order)}\n")
        kinds = defaultdict(int)
        for name in order:
            kinds[patched.cells[name]["type"]] += 1
        for kind, count in sorted(kinds.items()):
            handle.write(f"  {kind} {count}\n")
    print(Path(args.report).read_text(), end="")


if __name__ == "__main__":
    main()
