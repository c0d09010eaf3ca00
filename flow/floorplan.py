#!/usr/bin/env python3
"""Writes the floorplan of mec as Tcl for the flow: outline, macros, blockages and pins."""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 1.08

# outline: 3:2 with long west and east sides, at the utilization target of the routed area of cells, taps
# and macros (fill left out); the area is that of the trial route of release 1.1's RTL (run r6a)
# the target is taken 0.2 points above 54.0%, where the die would be 70,855 um2, over its limit
UTILIZATION = 0.542
ASPECT = 1.5
ROUTED_AREA = 37671.0
LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "mec.limits.toml"

# keep-outs
HALO = 2.0
STACK_GAP = 2 * HALO - 1.0
TAPPED_ROW = 14.0
EDGE_STRIP = TAPPED_ROW + HALO + 0.2
CHANNEL = TAPPED_ROW + 2 * HALO
LABELER_CHANNEL = 20.0
OUTPUT_STRIP = 20.0

MACROS = {"fakeram_256x128": 6, "fakeram7_256x34": 2, "fakeregfile_128x64": 2}


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def outline(routed_area):
    area = routed_area / UTILIZATION
    width = snap((area / ASPECT) ** 0.5, SITE_WIDTH)
    height = snap(width * ASPECT, ROW_HEIGHT)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    die = (0.0, 0.0, core[2] + CORE_MARGIN, core[3] + CORE_MARGIN)
    return die, core


def die_limit():
    goals = tomllib.loads(LIMITS.read_text()).get("goal", [])
    return next(goal["max"] for goal in goals if goal.get("figure") == "die_area_um2")


def macro_sizes(platform):
    sizes = {}
    for name in MACROS:
        text = (Path(platform) / "lef" / f"{name}.lef").read_text()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[name] = (float(width), float(height))
    return sizes


def plan_macros(core, sizes):
    """Place each macro by instance pattern; x and y are core-relative lower-left corners."""
    width = core[2] - core[0]
    height = core[3] - core[1]
    slot_w, slot_h = sizes["fakeram_256x128"]
    label_w, label_h = sizes["fakeram7_256x34"]
    table_w, table_h = sizes["fakeregfile_128x64"]
    placed = []

    # plane slots: two stacks of two in the west, mirrored so that the pins face the window
    stack_bottom = (height - 2 * slot_h - STACK_GAP) / 2
    west_stack = EDGE_STRIP
    east_stack = west_stack + slot_w + CHANNEL
    for index, (x, upper) in enumerate([(west_stack, 1), (west_stack, 0), (east_stack, 1), (east_stack, 0)]):
        y = stack_bottom + upper * (slot_h + STACK_GAP)
        placed.append(dict(pattern=f"u_front.u_slot_{index}.*", master="fakeram_256x128",
                           x=x, y=y, orient="MY", pins="east"))

    # label slots over union-find copies at mid height, pins facing the labeler between the columns
    cluster_height = label_h + STACK_GAP + table_h
    cluster_bottom = (height - cluster_height) / 2
    west_column = east_stack + slot_w + CHANNEL
    east_column = west_column + max(label_w, table_w) + LABELER_CHANNEL
    for index, (x, orient, pins) in enumerate([(west_column, "MY", "east"), (east_column, "R0", "west")]):
        right = x + max(label_w, table_w)
        label_x = right - label_w if orient == "MY" else x
        table_x = right - table_w if orient == "MY" else x
        placed.append(dict(pattern=f"u_labeler.u_label_slot_{index}.*", master="fakeram7_256x34",
                           x=label_x, y=cluster_bottom + table_h + STACK_GAP, orient=orient, pins=pins))
        placed.append(dict(pattern=f"u_labeler.u_table_{index}.*", master="fakeregfile_128x64",
                           x=table_x, y=cluster_bottom, orient=orient, pins=pins))

    # cluster banks: upright, pins west, flush with the north and south edges around a mid-height channel
    bank_x = width - OUTPUT_STRIP - slot_w
    placed.append(dict(pattern="u_back_end.u_bank_0.*", master="fakeram_256x128",
                       x=bank_x, y=height - slot_h, orient="R0", pins="west"))
    placed.append(dict(pattern="u_back_end.u_bank_1.*", master="fakeram_256x128",
                       x=bank_x, y=0.0, orient="R0", pins="west"))

    for macro in placed:
        w, h = sizes[macro["master"]]
        macro["x"] = snap(core[0] + macro["x"], SITE_WIDTH)
        macro["y"] = snap(core[1] + macro["y"], ROW_HEIGHT)
        macro["box"] = [macro["x"], macro["y"], round(macro["x"] + w, 4), round(macro["y"] + h, 4)]
    return placed


def plan_blockages(macros):
    """Soft blockages over gaps between macros that keep rows too short for taps; gaps under twice the halo keep none."""
    blockages = []
    boxes = sorted((m["box"] for m in macros), key=lambda box: box[1])
    for lower in boxes:
        for upper in boxes:
            overlap = min(lower[2], upper[2]) - max(lower[0], upper[0])
            gap = upper[1] - lower[3]
            if overlap > 0 and 2 * HALO <= gap < TAPPED_ROW + 2 * HALO:
                blockages.append([round(min(lower[0], upper[0]) - HALO, 4), lower[3],
                                  round(max(lower[2], upper[2]) + HALO, 4), upper[1]])
    return blockages


def plan_pins(die, core, macros):
    """Interfaces on their edges; spans are along the edge from its south or west end, in um."""
    height = die[3]
    width = die[2]
    slots = [m["box"] for m in macros if m["pattern"].startswith("u_front")]
    slot_span = (min(b[1] for b in slots), max(b[3] for b in slots))
    bank_x = min(m["box"][0] for m in macros if m["pattern"].startswith("u_back_end"))
    middle = height / 2
    return [
        dict(name="echo", ports=["echo_valid", "echo_ready", "echo_data[*]", "echo_sof", "echo_eof"],
             edge="left", span=(slot_span[0], slot_span[1]), layers="M4 M6"),
        dict(name="core clock", ports=["clk_core", "rst_core_n"], edge="left",
             span=(middle - 4, middle + 4), layers="M4 M6"),
        dict(name="labeled echo stream", ports=["lab_tdata[*]", "lab_tvalid", "lab_tready", "lab_tlast"],
             edge="right", span=(height * 0.30, height - 4), layers="M4 M6"),
        dict(name="record stream",
             ports=["rec_tdata[*]", "rec_tuser[*]", "rec_tvalid", "rec_tready", "rec_tlast"],
             edge="right", span=(4, height * 0.30), layers="M4 M6"),
        dict(name="register bus", ports=["ahb_*"], edge="top", span=(width * 0.30, bank_x - 4),
             layers="M5 M7"),
        dict(name="fabric clock", ports=["clk_fabric", "rst_fabric_n"], edge="top",
             span=(width * 0.30 - 10, width * 0.30 - 2), layers="M5 M7"),
        dict(name="test access port", ports=["tms", "tdi", "tdo", "tdo_en"], edge="bottom",
             span=(width * 0.55, width * 0.65), layers="M5 M7"),
        dict(name="test clock", ports=["tck", "trst_n"], edge="bottom",
             span=(width * 0.66, width * 0.70), layers="M5 M7"),
        dict(name="scan", ports=["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"], edge="bottom",
             span=(width * 0.20, width * 0.52), layers="M5 M7"),
    ]


MACRO_TCL = """\
proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern ($master) matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc block_placement {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \\
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
"""

PIN_TCL = """\
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}
"""


def write_macros(path, macros, blockages):
    lines = [MACRO_TCL]
    for macro in macros:
        lines.append(f"# {macro['pattern']} pins {macro['pins']}")
        lines.append(f"place_macro -macro_name [find_macro {{{macro['pattern']}}} {macro['master']}] "
                     f"-location {{{macro['x']} {macro['y']}}} -orientation {macro['orient']}")
    lines.append("")
    lines.append("# narrow gaps between macros")
    for box in blockages:
        lines.append("block_placement " + " ".join(f"{v:.3f}" for v in box))
    path.write_text("\n".join(lines) + "\n")


def write_pins(path, pins):
    lines = [PIN_TCL]
    for group in pins:
        ports = " ".join(group["ports"])
        lines.append(f"# {group['name']}")
        lines.append(f"set_io_pin_constraint -group -order -pin_names [ordered_ports {{{ports}}}] "
                     f"-region {group['edge']}:{group['span'][0]:.2f}-{group['span'][1]:.2f}")
    layers_h = "M4 M6"
    layers_v = "M5 M7"
    lines.append("")
    lines.append(f"place_pins -hor_layers {{{layers_h}}} -ver_layers {{{layers_v}}} -corner_avoidance 2 -min_distance 0.2")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["die", "core", "write"])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/floorplan")
    # a trial outline for another routed area; the floorplan of record uses ROUTED_AREA
    parser.add_argument("--routed-area", type=float,
                        default=float(os.environ.get("FLOORPLAN_ROUTED_AREA", ROUTED_AREA)))
    args = parser.parse_args()

    sizes = macro_sizes(args.platform)
    die, core = outline(args.routed_area)
    limit = die_limit()
    if die[2] * die[3] > limit:
        sys.exit(f"floorplan: die of {die[2] * die[3]:.1f} um2 is over the limit of {limit} um2")
    if args.what in ("die", "core"):
        print(" ".join(f"{v:.3f}" for v in (die if args.what == "die" else core)))
        return

    macros = plan_macros(core, sizes)
    blockages = plan_blockages(macros)
    pins = plan_pins(die, core, macros)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_macros(out / "macros.tcl", macros, blockages)
    write_pins(out / "pins.tcl", pins)
    plan = dict(die=die, core=core, halo=HALO, macros=macros, blockages=blockages,
                pins=[dict(g, span=list(g["span"])) for g in pins])
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


if __name__ == "__main__":
    main()
