#!/usr/bin/env python3
"""Holds a placed or routed DEF and its netlist to the specification's Vt, utilization and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SLVT_MAX = 0.32
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.04
CHAINS = 16
BALANCE = 10
SCAN_WIRE_MAX = 0.05

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class FigureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    """DEF statements of one section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if text:
                raise FigureError(f"statement without an end: {' '.join(text)[:80]}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise FigureError("section without END")


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = None
                site = None
    return sizes, sites


def route_length(tokens):
    """Length in DEF units of the wires after + ROUTED, FIXED, COVER or NOSHIELD."""
    length = 0
    routing = False
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTE_KEYWORDS
            previous = None
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            previous = None
            index += 2
            continue
        if token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                values = tokens[index + 2:close]
                previous = (int(values[0]), int(values[1]))
            index = close + 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if previous is None:
                point = (int(values[0]), int(values[1]))
            else:
                point = (previous[0] if values[0] == "*" else int(values[0]),
                         previous[1] if values[1] == "*" else int(values[1]))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = close + 1
            continue
        index += 1
    return length


def read_def(path):
    design = dict(units=None, rows=[], components={}, nets={}, routed=False, ended=False)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "DESIGN"]:
                design["ended"] = True
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = (int(words[11]), int(words[12])) if "STEP" in words else (0, 0)
                design["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                for statement in statements(lines):
                    parts = statement.split()
                    location = None
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in parts:
                            at = parts.index(keyword)
                            location = (int(parts[at + 2]), int(parts[at + 3]))
                    design["components"][plain(parts[1])] = (parts[2], location)
            elif words[0] == "NETS":
                for statement in statements(lines):
                    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
                    name = plain(tokens[1])
                    pins = []
                    index = 2
                    while index < len(tokens) and tokens[index] == "(":
                        pins.append((plain(tokens[index + 1]), tokens[index + 2]))
                        index += 4
                    length = route_length(tokens[index:])
                    design["routed"] = design["routed"] or length > 0
                    design["nets"][name] = (pins, length)
    if not design["ended"]:
        raise FigureError(f"{path}: no END DESIGN, the file is cut short")
    if design["units"] is None or not design["rows"] or not design["components"] or not design["nets"]:
        raise FigureError(f"{path}: no units, rows, components or nets")
    return design


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: net}); and net aliases from assign statements."""
    tokens = verilog_tokens(Path(path).read_text())
    instances = {}
    aliases = []
    declarations = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}

    def net_at(index):
        name = plain(tokens[index])
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            name += f"[{tokens[index + 1]}]"
            index += 3
        return name, index

    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            index = tokens.index(";", index) + 1
        elif token in declarations or token == "endmodule":
            index = tokens.index(";", index) + 1 if token != "endmodule" else index + 1
        elif token == "assign":
            left, index = net_at(index + 1)
            if tokens[index] != "=":
                raise FigureError(f"{path}: assign to {left} not understood")
            right, index = net_at(index + 1)
            aliases.append((left, right))
            index = tokens.index(";", index) + 1
        else:
            cell = token
            name = plain(tokens[index + 1])
            index += 2
            if tokens[index] == "#":
                raise FigureError(f"{path}: parameters on instance {name}")
            if tokens[index] != "(":
                raise FigureError(f"{path}: instance {name} of {cell} not understood")
            pins = {}
            index += 1
            while tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise FigureError(f"{path}: pin {pin} of {name} not understood")
                if tokens[index + 3] == ")":
                    index += 4
                elif tokens[index + 3] == "{":
                    bits = []
                    index += 4
                    while tokens[index] != "}":
                        net, index = net_at(index)
                        bits.append(net)
                        if tokens[index] == ",":
                            index += 1
                    for position, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{position}]"] = net
                    if tokens[index + 1] != ")":
                        raise FigureError(f"{path}: connection of {name}/{pin} not understood")
                    index += 2
                else:
                    pins[pin], index = net_at(index + 3)
                    if tokens[index] != ")":
                        raise FigureError(f"{path}: connection of {name}/{pin} not understood")
                    index += 1
                if tokens[index] == ",":
                    index += 1
            if tokens[index] != ")" or tokens[index + 1] != ";":
                raise FigureError(f"{path}: instance {name} not closed")
            index += 2
            instances[name] = (cell, pins)
    if not instances:
        raise FigureError(f"{path}: no instances")
    return instances, aliases


class Netlist:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.root = {}
        for left, right in aliases:
            self.root[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads[self.find(net)].append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def output(self, name, pin):
        return self.find(self.instances[name][1].get(pin, ""))


def scan_load(netlist, name, pin):
    """What a load pin is to a chain: 'flop', 'mux', 'lockup', 'through' or None."""
    cell = netlist.instances[name][0]
    if pin == "SI" and SCAN_FLOP.match(cell):
        return "flop"
    if pin == "A2" and name.endswith(".scan_mux"):
        return "mux"
    if pin == "D" and LOCKUP.match(cell):
        return "lockup"
    if pin == "A" and PASS_THROUGH.match(cell):
        return "through"
    return None


def next_element(netlist, net, port_out):
    """Search through buffers and inverters from a net to the one scan pin or scan_out port it feeds.

    Each find carries the hops that led to it, as (net, instance, pin) with the pin that the net reaches.
    """
    found = []
    frontier = [(net, [])]
    seen = {net}
    while frontier:
        current, hops = frontier.pop()
        if current in port_out:
            found.append(("port", port_out[current], hops + [(current, "PIN", f"scan_out[{port_out[current]}]")]))
        for name, pin in netlist.loads[current]:
            kind = scan_load(netlist, name, pin)
            if kind == "through":
                following = netlist.output(name, "Y")
                if following and following not in seen:
                    seen.add(following)
                    frontier.append((following, hops + [(current, name, pin)]))
            elif kind:
                found.append((kind, name, hops + [(current, name, pin)]))
    return found


def trace_chains(netlist):
    port_out = {netlist.find(f"scan_out[{index}]"): index for index in range(CHAINS)}
    flop_of_mux = {}
    for name in netlist.instances:
        if name.endswith(".scan_mux"):
            flop = name[: -len(".scan_mux")]
            if flop not in netlist.instances:
                raise FigureError(f"scan mux {name} has no flop {flop}")
            flop_of_mux[name] = flop

    chains = []
    used = set()
    for index in range(CHAINS):
        net = netlist.find(f"scan_in[{index}]")
        if not netlist.loads[net]:
            continue
        chain = dict(index=index, length=0, lockups=0, hops=[])
        while True:
            found = next_element(netlist, net, port_out)
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                raise FigureError(f"chain {index}: after {chain['length']} flops the net {net} feeds {kinds}")
            kind, name, hops = found[0]
            chain["hops"].extend(hops)
            if kind == "port":
                if name != index:
                    raise FigureError(f"chain {index} from scan_in[{index}] ends at scan_out[{name}]")
                break
            if kind == "lockup":
                chain["lockups"] += 1
                net = netlist.output(name, "Q")
                continue
            flop = flop_of_mux[name] if kind == "mux" else name
            if flop in used:
                raise FigureError(f"chain {index}: {flop} is met twice")
            used.add(flop)
            chain["length"] += 1
            net = netlist.output(flop, "QN")
            if not net:
                raise FigureError(f"chain {index}: {flop} drives no QN net")
        chains.append(chain)

    elements = set(flop_of_mux.values())
    elements.update(name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.match(cell))
    outside = sorted(elements - used)
    return chains, outside


def enable_nets(netlist):
    start = netlist.find("scan_en")
    nets = {start}
    frontier = [start]
    while frontier:
        net = frontier.pop()
        for name, pin in netlist.loads[net]:
            cell = netlist.instances[name][0]
            if pin == "A" and PASS_THROUGH.match(cell):
                following = netlist.output(name, "Y")
                if following and following not in nets:
                    nets.add(following)
                    frontier.append(following)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist written with that DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell and macro sizes")
    parser.add_argument("--routed", action="store_true", help="fail unless the DEF carries routed wires")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        lefs = sorted(folder.glob("*.lef"))
    try:
        results = figures(arguments.def_file, arguments.netlist, lefs, arguments.routed)
    except (FigureError, OSError, ValueError, IndexError) as error:
        print(f"DESIGN FIGURES FAIL: {error}")
        return 1

    failed = False
    print(f"{'figure':<24}{'value':>14}  {'target':<22}result")
    for figure, value, target, verdict in results:
        print(f"{figure:<24}{value:>14}  {target:<22}{verdict}")
        failed = failed or verdict == "FAIL"
    print("DESIGN FIGURES FAIL" if failed else "DESIGN FIGURES PASS")
    return 1 if failed else 0


def figures(def_file, netlist_file, lefs, routed=False):
    sizes, sites = read_lef(lefs)
    design = read_def(def_file)
    netlist = Netlist(*read_netlist(netlist_file))
    units = design["units"]
    results = []

    # the DEF and the netlist must describe the same cells
    logic_def = {name for name, (master, _) in design["components"].items() if not PHYSICAL.match(master)}
    logic_netlist = {name for name, (cell, _) in netlist.instances.items() if not PHYSICAL.match(cell)}
    if logic_def != logic_netlist:
        only_def = sorted(logic_def - logic_netlist)[:3]
        only_netlist = sorted(logic_netlist - logic_def)[:3]
        raise FigureError(f"DEF and netlist differ: only in the DEF {only_def}, only in the netlist {only_netlist}")

    # vt mix over standard cells, physical-only cells aside
    standard = [master for master, _ in design["components"].values()
                if master in sizes and "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    missing = sorted({master for master, _ in design["components"].values() if master not in sizes})
    if missing:
        raise FigureError(f"no LEF size for {', '.join(missing[:5])}")
    if not standard:
        raise FigureError("no standard cells")
    slvt = sum(1 for master in standard if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(standard)
    results.append(("slvt_share", f"{100 * share:.1f}%", f"at most {100 * SLVT_MAX:.0f}%",
                    "pass" if share <= SLVT_MAX else "FAIL"))

    # utilization: cells, taps and macros over the core, filler and decap aside
    left = min(row[1] for row in design["rows"])
    bottom = min(row[2] for row in design["rows"])
    right = 0
    top = 0
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise FigureError(f"no LEF size for site {site}")
        width, height = sites[site]
        right = max(right, x + (count_x - 1) * step_x + round(width * units))
        top = max(top, y + (count_y - 1) * step_y + round(height * units))
    core = (right - left) * (top - bottom) / units ** 2
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
               if not FILL.match(master))
    utilization = used / core
    results.append(("utilization", f"{100 * utilization:.1f}%",
                    f"{100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}",
                    "pass" if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL"))

    # scan chains traced in the netlist, from scan_in through flops, muxes, lockups and buffers to scan_out
    chains, outside = trace_chains(netlist)
    results.append(("scan_chains", str(len(chains)), str(CHAINS), "pass" if len(chains) == CHAINS else "FAIL"))
    lengths = [chain["length"] for chain in chains] or [0]
    spread = max(lengths) - min(lengths)
    results.append(("scan_length_spread", f"{spread}", f"at most {BALANCE}",
                    "pass" if chains and spread <= BALANCE else "FAIL"))
    results.append(("scan_lengths", f"{min(lengths)}-{max(lengths)}", "", "info"))
    results.append(("scan_lockups", str(sum(chain["lockups"] for chain in chains)), "", "info"))
    results.append(("scan_flops_outside", str(len(outside)), "0", "pass" if not outside else "FAIL"))

    # scan wirelength: nets that only scan uses count whole; where a chain taps a functional net, the tap
    # counts as the distance from its pin's cell to the nearest other cell on that net
    if not design["routed"]:
        results.append(("scan_wire_share", "N/A", "the DEF is not routed", "FAIL" if routed else "n/a"))
        return results
    total = sum(length for _, length in design["nets"].values())
    hops = defaultdict(set)
    for chain in chains:
        for net, name, pin in chain["hops"]:
            hops[net].add((name, pin))
    scan = 0
    for net, chain_pins in hops.items():
        if net not in design["nets"]:
            raise FigureError(f"scan net {net} is not in the DEF")
        pins, length = design["nets"][net]
        driver = [(name, pin) for name, pin in pins if (name, pin) not in chain_pins and is_output(name, pin)]
        others = [name for name, pin in pins if (name, pin) not in chain_pins and (name, pin) not in driver]
        if not others:
            scan += length
            continue
        near = [centre(design, sizes, other) for other in others + [cell for cell, _ in driver] if other != "PIN"]
        for name, pin in chain_pins:
            if name == "PIN" or not near:
                continue
            x, y = centre(design, sizes, name)
            scan += min(abs(x - other_x) + abs(y - other_y) for other_x, other_y in near)
    # the scan enable tree is a scan net too, from its port through every buffer to the flops and gates
    enable_tree = enable_nets(netlist)
    unrouted = sorted(net for net in enable_tree if net not in design["nets"])
    if unrouted:
        raise FigureError(f"scan enable net {unrouted[0]} is not in the DEF")
    enable = sum(design["nets"][net][1] for net in enable_tree)
    share = (scan + enable) / total if total else 1.0
    results.append(("scan_wire_share", f"{100 * share:.2f}%", f"at most {100 * SCAN_WIRE_MAX:.0f}%",
                    "pass" if total and share <= SCAN_WIRE_MAX else "FAIL"))
    results.append(("scan_chain_wire_share", f"{100 * scan / total:.2f}%", "", "info"))
    results.append(("scan_enable_wire_share", f"{100 * enable / total:.2f}%", "", "info"))
    results.append(("scan_enable_nets", str(len(enable_tree)), "", "info"))
    results.append(("routed_wirelength_um", f"{total / units:.0f}", "", "info"))
    return results


def is_output(name, pin):
    if name == "PIN":
        return pin.startswith("scan_in")
    return pin in OUTPUT_PINS


def centre(design, sizes, name):
    master, location = design["components"][name]
    if location is None:
        raise FigureError(f"{name} is not placed")
    width, height = sizes[master]
    units = design["units"]
    return location[0] + width * units / 2, location[1] + height * units / 2


if __name__ == "__main__":
    sys.exit(main())
