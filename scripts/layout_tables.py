#!/usr/bin/env python3
"""Writes the pin, bump and scan chain tables that doc/integration.rst and doc/interface.rst include."""

import argparse
import importlib.util
import re
import sys
from pathlib import Path

EDGES = ("west", "north", "east", "south")


def load_bumps():
    """The bump array as flow/bumps.py defines it, so that the table follows the supply feed points."""
    path = Path(__file__).resolve().parent.parent / "flow" / "bumps.py"
    spec = importlib.util.spec_from_file_location("bumps", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_pins(def_file):
    """Die box and placed pins of a DEF, read up to the end of its PINS section."""
    units = None
    die = None
    pins = []
    supply = {}
    current = None
    in_pins = False
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = dict(name=words[1], direction=None, layer=None, at=None, special="SPECIAL" in words)
                if "DIRECTION" in words:
                    current["direction"] = words[words.index("DIRECTION") + 1].lower()
                if current["special"]:
                    supply[current["name"]] = []
                else:
                    pins.append(current)
            elif in_pins and words[:2] == ["+", "LAYER"] and current is not None:
                if current["special"]:
                    low_x, high_x = int(words[4]), int(words[8])
                    supply[current["name"]].append((words[2], abs(high_x - low_x)))
                else:
                    current["layer"] = words[2]
            elif in_pins and words[:2] == ["+", "PLACED"] and current is not None and not current["special"]:
                current["at"] = (int(words[3]), int(words[4]))
    if units is None or die is None:
        raise ValueError(f"{def_file}: no UNITS or DIEAREA line")
    if not pins:
        raise ValueError(f"{def_file}: no placed signal pins")
    for pin in pins:
        if pin["at"] is None or pin["layer"] is None or pin["direction"] is None:
            raise ValueError(f"{def_file}: pin {pin['name']} has no direction, layer or placement")
        pin["at"] = tuple(value / units for value in pin["at"])
    return [value / units for value in die], pins, supply, units


def edge_of(die, point):
    """The die edge nearest a pin, and the pin's position along that edge."""
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        raise ValueError(f"pin at ({x:g}, {y:g}) um is not on an edge of the die")
    return edge, (y if edge in ("west", "east") else x)


def port_rows(die, pins):
    """One row for each port or bus: direction, width, edge, layers and span along the edge."""
    groups = {}
    for pin in pins:
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        edge, position = edge_of(die, pin["at"])
        group = groups.setdefault(base, dict(port=base, direction=pin["direction"], edges=set(), layers=set(),
                                             positions=[], indices=[]))
        group["edges"].add(edge)
        group["layers"].add(pin["layer"])
        group["positions"].append(position)
        index = re.search(r"\[(\d+)\]$", pin["name"])
        if index:
            group["indices"].append(int(index.group(1)))
    rows = []
    for group in groups.values():
        if len(group["edges"]) != 1:
            raise ValueError(f"{group['port']} has pins on {', '.join(sorted(group['edges']))}")
        name = group["port"]
        if group["indices"]:
            name += f"[{max(group['indices'])}:{min(group['indices'])}]"
        rows.append(dict(port=name, direction=group["direction"], width=len(group["positions"]),
                         edge=group["edges"].pop(), layers=" ".join(sorted(group["layers"])),
                         low=min(group["positions"]), high=max(group["positions"])))
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["port"]))
    return rows


def read_chains(chain_file):
    """Each chain's ports, length, flops by clock and lockup latches, from the chain definition file."""
    chains = []
    for number, line in enumerate(Path(chain_file).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 5:
            chains.append(dict(index=int(words[1]), scan_in=words[2], scan_out=words[3], length=int(words[4]),
                               flops=0, clocks={}, lockups=[]))
        elif words[0] == "lockup" and len(words) == 3 and chains:
            chains[-1]["lockups"].append((chains[-1]["flops"], words[2]))
        elif len(words) == 5 and words[0].isdigit() and chains:
            chain = chains[-1]
            if int(words[0]) != chain["flops"]:
                raise ValueError(f"{chain_file}:{number}: position {words[0]} out of order")
            key = f"{words[2]} {words[3]}"
            chain["clocks"][key] = chain["clocks"].get(key, 0) + 1
            chain["flops"] += 1
        else:
            raise ValueError(f"{chain_file}:{number}: unparsed line")
    if not chains:
        raise ValueError(f"{chain_file}: no chains")
    for chain in chains:
        if chain["flops"] != chain["length"]:
            raise ValueError(f"{chain_file}: chain {chain['index']} lists {chain['flops']} flops, header {chain['length']}")
    return chains


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write(out, run, def_file, chain_file, die, pins, supply, chains, bumps):
    lines = [
        ":orphan:",
        "",
        f".. generated by scripts/layout_tables.py from {def_file} and {chain_file} of run {run}; do not edit",
        "",
        ".. pins start",
        "",
        f"Pins of run {run} on a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Positions are pin centres "
        "along the edge in um, from the south end of the west and east edges and from the west end of the north "
        "and south edges.",
        "",
    ]
    rows = port_rows(die, pins)
    lines += list_table(["Port", "Dir", "Pins", "Edge", "Layers", "From", "To"],
                        [[f"``{r['port']}``", r["direction"], str(r["width"]), r["edge"], r["layers"],
                          f"{r['low']:.3f}", f"{r['high']:.3f}"] for r in rows],
                        [26, 8, 7, 8, 11, 10, 10])
    lines += ["", ".. pins end", "", ".. bumps start", ""]

    columns = []
    x = bumps.FIRST_BUMP[0]
    while x <= die[2]:
        columns.append(x)
        x += bumps.BUMP_PITCH
    grid = []
    y = bumps.FIRST_BUMP[1]
    while y <= die[3]:
        grid.append(y)
        y += bumps.BUMP_PITCH
    count = {net: 0 for net in bumps.NETS}
    bump_rows = []
    for row, y in reversed(list(enumerate(grid))):
        cells = []
        for column, _ in enumerate(columns):
            net = bumps.NETS[(row + column) % 2]
            count[net] += 1
            cells.append(net)
        bump_rows.append([f"{y:g}"] + cells)
    lines.append(f"Bumps of run {run}: {len(columns)} x {len(grid)} at {bumps.BUMP_PITCH:g} um pitch, "
                 + ", ".join(f"{count[net]} {net}" for net in bumps.NETS)
                 + f", each over a {bumps.PAD:g} um pad. Rows are y and columns x of the bump centre in um.")
    lines.append("")
    lines += list_table(["y \\\\ x"] + [f"{x:g}" for x in columns], bump_rows, [10] + [8] * len(columns))
    lines.append("")
    for net in bumps.NETS:
        shapes = supply.get(net, [])
        if not shapes:
            raise ValueError(f"{def_file}: no supply pin {net}")
        layers = sorted({layer for layer, _ in shapes})
        widths = sorted({width for _, width in shapes})
        lines.append(f"The ``{net}`` pin has {len(shapes)} shapes on {' '.join(layers)}, "
                     f"{'/'.join(f'{w / 1000:g}' for w in widths)} um wide.")
        lines.append("")
    lines += [".. bumps end", "", ".. chains start", ""]

    lengths = [chain["length"] for chain in chains]
    lockups = sum(len(chain["lockups"]) for chain in chains)
    lines.append(f"Chains of run {run}: {len(chains)} chains, {sum(lengths):,} flops, {min(lengths):,} to "
                 f"{max(lengths):,} a chain, {lockups} lockup latches. A lockup latch follows the flop at the "
                 "position given and is clocked by the clock named.")
    lines.append("")
    chain_rows = []
    for chain in chains:
        clocks = ", ".join(f"{count:,} {key}" for key, count in sorted(chain["clocks"].items()))
        latches = ", ".join(f"after {position - 1}, {clock}" for position, clock in chain["lockups"]) or "none"
        chain_rows.append([str(chain["index"]), f"``{chain['scan_in']}``", f"``{chain['scan_out']}``",
                           f"{chain['length']:,}", clocks, latches])
    lines += list_table(["Chain", "In", "Out", "Flops", "Flops by clock and edge", "Lockup latches"], chain_rows,
                        [7, 14, 14, 9, 34, 22])
    lines += ["", ".. chains end", ""]
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/place/mec.def", help="placed or routed DEF")
    parser.add_argument("--chains", default="build/place/scan_chains.txt", help="chain definition file")
    parser.add_argument("--run", required=True, help="run that made the layout, named in the tables")
    parser.add_argument("--out", default="doc/layout_tables.rst")
    arguments = parser.parse_args()

    try:
        die, pins, supply, _ = read_pins(arguments.def_file)
        chains = read_chains(arguments.chains)
        write(arguments.out, arguments.run, arguments.def_file, arguments.chains, die, pins, supply, chains,
              load_bumps())
    except (OSError, ValueError, IndexError) as error:
        print(f"layout tables: {error}")
        return 1
    print(f"layout tables: {len(pins)} pins, {len(chains)} chains, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
