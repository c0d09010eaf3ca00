#!/usr/bin/env python3
"""Counts the cells, registers and area of mec by unit, from a netlist or a placed DEF, by instance path."""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_128x64")
REGISTER = r"(DFF|SDF|ASYNC_DFF|DHL|DLL)"
SKIPPED = r"(FILLER|DECAP)"

# unit of each instance path, first match; the wrappers and collars come ahead of their parents
UNITS = [
    ("front", "ingest", r"u_front\.u_ingest\."),
    ("front", "bypass FIFO", r"u_front\.u_bypass_fifo\."),
    ("front", "window", r"u_front\.u_window\."),
    ("front", "link array", r"u_front\.u_link_array\."),
    ("front", "classifier", r"u_front\.u_classifier\."),
    ("memories", "macros", None),
    ("memories", "wrappers and collars", r"u_(front|labeler|back_end)\.u_(slot|label_slot|table|bank)_\d\."),
    ("front", "front, other", r"u_front\."),
    ("labeler", "root map", r"u_labeler\.u_root_map\."),
    ("labeler", "free list and free map", r"u_labeler\.u_free_list\."),
    ("labeler", "redirect list", r"u_labeler\.u_redirect_list\."),
    ("labeler", "write queue", r"u_labeler\.u_union_queue\."),
    ("labeler", "labels of beams 252 to 255", r"u_labeler\.u_label_store\."),
    ("labeler", "finds", r"u_labeler\.u_resolve\."),
    ("labeler", "closes", r"u_labeler\.u_close\."),
    ("labeler", "pipeline and unions", r"u_labeler\."),
    ("back end", "accumulator cache", r"u_back_end\.u_accumulator\.u_cache\."),
    ("back end", "accumulator miss queues", r"u_back_end\.u_accumulator\.g_plane\[\d+\]\.u_queue\."),
    ("back end", "accumulator update slots", r"u_back_end\.u_accumulator\.g_plane\[\d+\]\.u_slot\."),
    ("back end", "accumulator bank ports", r"u_back_end\.u_accumulator\.g_port\[\d+\]\.u_port\."),
    ("back end", "accumulator union and close queues", r"u_back_end\.u_accumulator\.u_(unions|closes)\."),
    ("back end", "accumulator close", r"u_back_end\.u_accumulator\.u_close\."),
    ("back end", "accumulator, other", r"u_back_end\.u_accumulator\."),
    ("back end", "labeled echo stream", r"u_back_end\.u_lab\."),
    ("back end", "record packer and stream", r"u_back_end\.u_(packer|rec)\."),
    ("back end", "back end, other", r"u_back_end\."),
    ("control", "registers and configuration", r"u_control\.u_(registers|config_sets|config_handshake)\."),
    ("control", "memory test", r"u_control\.u_(mbist|start_handshake)\."),
    ("control", "test access port", r"u_control\.u_(tap|tck_bridge)\."),
    ("control", "status, synchronizers, resets", r"u_control\.|u_(core|fabric)_reset_sync\."),
    ("flow", "taps and end caps", None),
    ("flow", "clock tree", r"clkbuf_|clkload|delaybuf"),
    ("flow", "scan ports and lockup latches", r"scan_"),
    ("flow", "timing and hold repair", r"(rebuffer|hold|split|wire|load_slew|max_length|input|output|place)\d"),
    ("flow", "top level and unnamed", r""),
]


def lef_sizes(platform):
    lefs = sorted(Path(platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + \
        [Path(platform, "lef", f"{name}.lef") for name in MACROS]
    sizes = {}
    for path in lefs:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def netlist_cells(path, top):
    """(instance path, master) of every leaf cell, with kept modules expanded from the top."""
    modules = {}
    module = None
    statement = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                module = re.match(r"module\s+(\\\S+|[\w$]+)", line).group(1).lstrip("\\")
                modules[module] = []
            elif line.startswith("endmodule"):
                module = None
            elif module is not None:
                match = statement.match(line)
                if match and match.group(1) not in keywords:
                    modules[module].append((match.group(2).lstrip("\\"), match.group(1).lstrip("\\")))
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")

    cells = []
    stack = [("", top)]
    while stack:
        prefix, name = stack.pop()
        for instance, master in modules[name]:
            full = prefix + instance
            if master in modules:
                stack.append((full + ".", master))
            else:
                cells.append((full, master))
    return cells


def def_cells(path):
    cells = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                cells.append((words[1].replace("\\", ""), words[2]))
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return cells


def count(cells, sizes):
    rows = {(group, unit): [0, 0, 0.0] for group, unit, _ in UNITS}
    skipped = 0
    unknown = set()
    for name, master in cells:
        if re.match(SKIPPED, master):
            skipped += 1
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if master in MACROS:
            key = ("memories", "macros")
        elif master.startswith("TAPCELL"):
            key = ("flow", "taps and end caps")
        else:
            key = next((group, unit) for group, unit, pattern in UNITS
                       if pattern is not None and re.match(pattern, name))
        row = rows[key]
        row[0] += 1
        row[1] += bool(re.match(REGISTER, master))
        row[2] += sizes[master]
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    return rows, skipped


def report(rows, skipped):
    lines = [f"{'group':10} {'unit':38} {'cells':>8} {'registers':>9} {'area um2':>10}"]
    totals = [0, 0, 0.0]
    for group in dict.fromkeys(group for group, _, _ in UNITS):
        sums = [0, 0, 0.0]
        for (row_group, unit), (cells, registers, area) in rows.items():
            if row_group != group or not cells:
                continue
            lines.append(f"{group:10} {unit:38} {cells:8d} {registers:9d} {area:10.1f}")
            sums = [sums[0] + cells, sums[1] + registers, sums[2] + area]
        if sums[0]:
            lines.append(f"{group:10} {'all':38} {sums[0]:8d} {sums[1]:9d} {sums[2]:10.1f}")
        totals = [a + b for a, b in zip(totals, sums)]
    lines.append(f"{'total':10} {'':38} {totals[0]:8d} {totals[1]:9d} {totals[2]:10.1f}")
    if skipped:
        lines.append(f"fill and decap cells left out: {skipped}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="synthesized or placed netlist, flat or with modules kept")
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--top", default="mec")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.platform)
        cells = netlist_cells(args.netlist, args.top) if args.netlist else def_cells(args.def_file)
        if not cells:
            raise ValueError("no cells read")
        rows, skipped = count(cells, sizes)
    except (OSError, ValueError, AttributeError) as error:
        print(f"count_units: {error}")
        return 1
    print(report(rows, skipped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
