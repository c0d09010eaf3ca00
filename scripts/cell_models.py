#!/usr/bin/env python3
"""Writes the kit's cell models as one file for gate-level simulation.

The kit has RVT models only and repeats some primitives in several files, so every module is written again
under its LVT and SLVT names and every primitive once.

Without timing the clock tree of a routed netlist is a chain of zero-delay buffers, and a flop clocked at the
end of a long branch could take the new output of a flop clocked early in the same edge. Every flop and latch
state therefore changes STATE_DELAY after its clock, later than any edge takes to pass the tree.
"""

import argparse
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL")
SKIPPED = {"dff.v"}
ITEM = re.compile(r"^\s*(module|primitive)\s+(\w+)")
STATE = re.compile(r"^(\s*altos_(?:dff|latch)\w*?)(?<!_err) \(")
STATE_DELAY = "#0.01"


def items(path):
    kind = None
    lines = []
    for line in path.read_text().splitlines():
        if kind is None:
            match = ITEM.match(line)
            if match:
                kind, name = match.groups()
                lines = [line]
            continue
        lines.append(line)
        if re.match(r"^\s*end" + kind + r"\b", line):
            yield kind, name, "\n".join(lines)
            kind = None
    if kind is not None:
        raise SystemExit(f"{path}: {kind} {name} has no end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", type=Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    sources = sorted(path for path in arguments.cells.glob("*.v") if path.name not in SKIPPED)
    if not sources:
        sys.exit(f"{arguments.cells}: no cell models")

    primitives = {}
    modules = {}
    for path in sources:
        for kind, name, text in items(path):
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif not name.endswith("_ASAP7_75t_R"):
                sys.exit(f"{path}: module {name} is not an RVT cell")
            elif name in modules:
                sys.exit(f"{path}: module {name} is defined twice")
            else:
                modules[name] = "\n".join(STATE.sub(rf"\1 {STATE_DELAY} (", line) for line in text.splitlines())

    with arguments.output.open("w") as output:
        output.write("`timescale 1ns/10ps\n`celldefine\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for name, text in modules.items():
            base = name[: -len("R")]
            for flavor in FLAVORS:
                output.write(text.replace(name, base + flavor, 1) + "\n\n")
        output.write("`endcelldefine\n")
    delayed = sum(1 for text in modules.values() if STATE_DELAY in text)
    print(f"{len(modules)} cells in {len(FLAVORS)} flavors, {delayed} of them with state, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
