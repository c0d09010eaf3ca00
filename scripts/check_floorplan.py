#!/usr/bin/env python3
"""Holds a placed DEF, the scan chain file and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
# the clock tree and the hold and ECO buffers added 1.39% to the placed area in run r5 (1.8% in run r2), so
# a placed design is held to the target with that share added
ROUTE_GROWTH = 0.0139
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
HALO_UM = 2.0
CHAINS = 16
CHAIN_SPREAD = 10
# reset synchronizers and the tap controller's state and instruction register stay out of the chains
UNCHAINED = r"u_core_reset_sync\.|u_fabric_reset_sync\.|u_control\.u_tap\.(state|instruction)"
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}

# interfaces and the edge that each must sit on
PIN_SIDES = [
    (r"echo_|clk_core$|rst_core_n$", "west"),
    (r"lab_|rec_", "east"),
    (r"ahb_|clk_fabric$|rst_fabric_n$", "north"),
    (r"tms$|tdi$|tdo$|tdo_en$|tck$|trst_n$|scan_|test_mode$", "south"),
]
STREAM_LAYERS = {"M4", "M6"}

# macro placement: instance pattern, orientation (DEF names), region of the core in thirds
MACRO_RULES = [
    (r"u_front\.u_slot_\d", {"FN"}, "west"),
    (r"u_labeler\.u_(label_slot|table)_\d", {"N", "FN"}, "middle"),
    (r"u_back_end\.u_bank_\d", {"N"}, "east"),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(n), int(step)) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, status, x, y, orient in re.findall(
            r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components.append(dict(name=name.replace("\\", ""), master=master, x=int(x) / units, y=int(y) / units,
                               orient=orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for block in (section.group(1).split(";\n") if section else []):
        name = re.search(r"- (\S+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and "USE POWER" not in block and "USE GROUND" not in block:
            pins.append(dict(name=name.group(1).replace("\\", ""), layer=layer.group(1) if layer else None,
                             x=int(place.group(1)) / units if place else None,
                             y=int(place.group(2)) / units if place else None))
    net_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        net_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1)))
    return dict(units=units, die=die, rows=rows, components=components, pins=pins, net_layers=net_layers)


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    units = design["units"]
    height = 0.27
    x0 = min(r[0] for r in rows) / units
    y0 = min(r[1] for r in rows) / units
    x1 = max(r[0] + r[2] * r[3] for r in rows) / units
    y1 = max(r[1] for r in rows) / units + height
    return x0, y0, x1, y1


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check(design, sizes, settings, chains, routed):
    faults = []
    core = core_box(design)
    if core is None:
        return ["no rows in the DEF"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    core_area = width * height

    # outline: 3:2, long sides west and east
    print(f"core {width:.3f} x {height:.3f} um, height over width {height / width:.4f}")
    if abs(height / width - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"core height over width is {height / width:.4f}, expected {ASPECT} +- {ASPECT_TOLERANCE}")

    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if unknown:
        faults.append(f"no LEF size for {', '.join(unknown[:5])}")
        return faults

    # utilization: cells, taps and macros over the core, as routed
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"]
               if not re.match(r"(FILLER|DECAP)", c["master"]))
    wired = bool(design["net_layers"])
    if routed and not wired:
        faults.append("the DEF is not routed")
    if not routed and wired:
        faults.append("the DEF is routed, so it is checked with --routed")
    expected = used if routed else used * (1 + ROUTE_GROWTH)
    utilization = expected / core_area
    stage = "routed" if routed else f"placed {used / core_area:.3f}, with {ROUTE_GROWTH:.1%} growth to routing"
    print(f"utilization {utilization:.3f} ({stage}; target {UTILIZATION} +- {UTILIZATION_TOLERANCE})")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.3f} is outside {UTILIZATION} +- {UTILIZATION_TOLERANCE}: "
                      f"the outline needs a routed area of {expected:.0f} um2")

    # macros: orientation, region and keep-out
    macros = [c for c in design["components"] if sizes[c["master"]][2] == "BLOCK"]
    third = (core[2] - core[0]) / 3
    regions = dict(west=(core[0], core[0] + third), middle=(core[0] + third, core[0] + 2 * third),
                   east=(core[0] + 2 * third, core[2]))
    for pattern, orients, region in MACRO_RULES:
        found = [m for m in macros if re.match(pattern, m["name"])]
        if not found:
            faults.append(f"no macro matches {pattern}")
        for macro in found:
            box = box_of(macro, sizes)
            centre = (box[0] + box[2]) / 2
            if macro["orient"] not in orients:
                faults.append(f"{macro['name']} is {macro['orient']}, expected {' or '.join(sorted(orients))}")
            if not regions[region][0] <= centre <= regions[region][1]:
                faults.append(f"{macro['name']} centre x {centre:.1f} is not in the {region} third")
    if len(macros) != 10:
        faults.append(f"{len(macros)} macros, expected 10")
    halos = [box_of(m, sizes) for m in macros]
    intruders = 0
    for cell in design["components"]:
        if sizes[cell["master"]][2] == "BLOCK":
            continue
        x0, y0, x1, y1 = box_of(cell, sizes)
        for hx0, hy0, hx1, hy1 in halos:
            if x0 < hx1 + HALO_UM - 1e-3 and x1 > hx0 - HALO_UM + 1e-3 and y0 < hy1 + HALO_UM - 1e-3 \
                    and y1 > hy0 - HALO_UM + 1e-3:
                intruders += 1
                if intruders <= 3:
                    faults.append(f"{cell['name']} lies inside a macro keep-out of {HALO_UM} um")
    if intruders > 3:
        faults.append(f"{intruders} cells inside macro keep-outs in all")

    # pins by interface
    die = design["die"]
    for pin in design["pins"]:
        if pin["x"] is None:
            faults.append(f"pin {pin['name']} is not placed")
            continue
        distances = dict(west=pin["x"] - die[0], east=die[2] - pin["x"], south=pin["y"] - die[1],
                         north=die[3] - pin["y"])
        side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, pin["name"])), None)
        if wanted is None:
            faults.append(f"pin {pin['name']} belongs to no interface")
        elif side != wanted:
            faults.append(f"pin {pin['name']} is on the {side} edge, expected {wanted}")
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"pin {pin['name']} is on {pin['layer']}")
        if re.match(r"lab_|rec_", pin["name"]) and pin["layer"] not in STREAM_LAYERS:
            faults.append(f"stream pin {pin['name']} is on {pin['layer']}, expected M4 or M6")

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected M7")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        faults.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    above = design["net_layers"] - SIGNAL_LAYERS
    if above:
        faults.append(f"signal wires on {', '.join(sorted(above))}")

    # scan chains
    lengths = [len(chain["cells"]) for chain in chains]
    print(f"scan chains {len(chains)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} scan chains, expected {CHAINS}")
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        faults.append(f"chain lengths differ by {max(lengths) - min(lengths)}, more than {CHAIN_SPREAD}")
    for chain in chains:
        for before, after in zip(chain["cells"], chain["cells"][1:]):
            if before["clock"] != after["clock"] and not after["lockup"]:
                faults.append(f"chain {chain['index']} passes from {before['clock']} to {after['clock']} "
                              f"at {after['name']} without a lockup latch")
        if chain["cells"] and re.search(r"\.first\b|\.first\[", chain["cells"][-1]["name"]):
            faults.append(f"chain {chain['index']} ends on a synchronizer's first stage")
        for cell in chain["cells"]:
            if re.match(UNCHAINED, cell["name"]):
                faults.append(f"chain {chain['index']} holds {cell['name']}, which must stay out of the chains")
    return faults


def read_chains(path):
    chains = []
    lockup = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append(dict(index=int(words[1]), cells=[]))
        elif words[0] == "lockup":
            lockup = True
        else:
            chains[-1]["cells"].append(dict(name=words[1].replace("\\", ""), clock=words[2], lockup=lockup))
            lockup = False
    return chains


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/place/mec.def")
    parser.add_argument("--chains", default="build/place/scan_chains.txt")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--routed", action="store_true", help="the DEF is routed, not only placed")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    lefs = sorted(Path(args.platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + \
        [Path(args.platform, "lef", f"{name}.lef") for name in
         ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_128x64")]
    faults = check(read_def(args.def_file), lef_sizes(lefs), read_settings(args.config), read_chains(args.chains),
                   args.routed)
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
