#!/usr/bin/env python3
"""Give every register and latch of a netlist a small output delay through SDF.

The kit's cell models update Q in the same time step as the clock, so in an
event simulator a register behind a clock gate, clock mux or clock buffer can
see the new value of a register on the ungated clock. A delay on Q, well
below any clock skew, keeps every capture on the value before the edge.

Icarus reads no escaped dot in an SDF instance path, and the flattened
netlists name their cells with dots. Each cell is therefore annotated on its
own scope from a short SDF per cell type, by one $sdf_annotate call each in
an include file for the testbench.
"""

import argparse
import os
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def read_modules(paths):
    modules = {}
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    current = modules.setdefault(match.group(1), [])
                    continue
                match = INSTANCE.match(line)
                if match and current is not None and match.group(1) not in KEYWORDS:
                    current.append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def verilog_name(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def walk(modules, module, prefix, cells):
    for cell, name in modules[module]:
        path = f"{prefix}.{verilog_name(name)}"
        if cell in modules:
            walk(modules, cell, path, cells)
        elif SEQUENTIAL.match(cell):
            cells.append((cell, path))


def cell_paths(cell, delay):
    if cell.startswith("sg13g2_dl"):
        gate = "GATE_N" if cell.startswith("sg13g2_dll") else "GATE"
        return f"(IOPATH D Q {delay}) (IOPATH {gate} Q {delay})"
    paths = f"(IOPATH (posedge CLK) Q {delay})"
    if not re.search(r"q_\d+$", cell):
        paths += f" (IOPATH (posedge CLK) Q_N {delay})"
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist module under the scope")
    parser.add_argument("--scope", required=True, help="instance path of that module in the testbench")
    parser.add_argument("--delay", default="0.1", help="ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"netlist_sdf: module {args.top} not found in {' '.join(args.netlists)}")
    cells = []
    walk(modules, args.top, args.scope, cells)
    if not cells:
        sys.exit(f"netlist_sdf: no registers under {args.top}")

    os.makedirs(args.work, exist_ok=True)
    delay = f"({args.delay}) ({args.delay})"
    files = {}
    for cell in sorted({cell for cell, _ in cells}):
        files[cell] = os.path.abspath(os.path.join(args.work, f"{cell}.sdf"))
        with open(files[cell], "w") as handle:
            handle.write(f'(DELAYFILE\n(SDFVERSION "3.0")\n(TIMESCALE 1ns)\n'
                         f'(CELL (CELLTYPE "{cell}") (INSTANCE)\n (DELAY (ABSOLUTE {cell_paths(cell, delay)})))\n)\n')

    with open(os.path.join(args.work, "sdf_annotate.svh"), "w") as handle:
        handle.write("initial begin\n")
        for cell, path in cells:
            handle.write(f'  $sdf_annotate("{files[cell]}", {path});\n')
        handle.write("end\n")
    print(f"netlist_sdf: {len(cells)} registers and latches under {args.top}, {len(files)} cell types")


if __name__ == "__main__":
    main()
