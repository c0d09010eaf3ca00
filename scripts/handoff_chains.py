#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_trace(path):
    """Chains as traced: a dict per chain with its ports and items (flop, mux, lockup) in scan order."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 4:
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "items": [], "end": None})
        elif words[0] == "flop" and len(words) == 9 and chains:
            position, name, master, pin_in, pin_out, clock, edge, parity = words[1:]
            chains[-1]["items"].append({"kind": "flop", "position": int(position), "name": name, "master": master,
                                        "in": pin_in, "out": pin_out, "clock": clock, "edge": edge,
                                        "parity": int(parity)})
        elif words[0] in ("mux", "lockup") and len(words) >= 5 and chains:
            item = {"kind": words[0], "name": words[1], "master": words[2], "in": words[3], "out": words[4]}
            if words[0] == "lockup":
                item["clock"] = words[5]
            chains[-1]["items"].append(item)
        elif words[0] == "end" and len(words) == 3 and chains:
            chains[-1]["end"] = words[1]
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    for chain in chains:
        if chain["end"] != chain["scan_out"]:
            raise ValueError(f"{path}: chain {chain['index']} does not end on {chain['scan_out']}")
    return chains


def flops(chain):
    return [item for item in chain["items"] if item["kind"] == "flop"]


def flow_lines(chains):
    """The traced chains in the form of the flow's chain file, comments left out."""
    lines = []
    for chain in chains:
        lines.append(f"chain {chain['index']} {chain['scan_in']} {chain['scan_out']} {len(flops(chain))}")
        for item in chain["items"]:
            if item["kind"] == "lockup":
                lines.append(f"  lockup {item['name']} {item['clock']}")
            elif item["kind"] == "flop":
                lines.append(f"  {item['position']} {item['name']} {item['clock']} {item['edge']} {item['parity']}")
    return lines


def compare(traced, flow_file):
    expected = [line.rstrip() for line in Path(flow_file).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    differences = []
    for index in range(max(len(traced), len(expected))):
        left = traced[index] if index < len(traced) else "(none)"
        right = expected[index] if index < len(expected) else "(none)"
        if left != right:
            differences.append((index, left, right))
    return differences


def segments(chain):
    """Runs of flops on one clock and edge, as (clock, edge, count)."""
    runs = []
    for item in flops(chain):
        if runs and runs[-1][0] == item["clock"] and runs[-1][1] == item["edge"]:
            runs[-1][2] += 1
        else:
            runs.append([item["clock"], item["edge"], 1])
    return runs


def write_table(chains, path):
    rows = [("chain", "scan_in", "scan_out", "length", "lockups", "segments (clock edge flops)")]
    for chain in chains:
        lockups = [item for item in chain["items"] if item["kind"] == "lockup"]
        rows.append((str(chain["index"]), chain["scan_in"], chain["scan_out"], str(len(flops(chain))), str(len(lockups)),
                     ", ".join(f"{clock} {edge} {count}" for clock, edge, count in segments(chain))))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row[:5], widths)) + "  " + row[5] for row in rows]

    lines.append("")
    lines.append("lockup latches")
    lockup_rows = [("chain", "latch", "clock", "after position")]
    for chain in chains:
        last = None
        for item in chain["items"]:
            if item["kind"] == "flop":
                last = item["position"]
            elif item["kind"] == "lockup":
                lockup_rows.append((str(chain["index"]), item["name"], item["clock"], str(last)))
    widths = [max(len(row[column]) for row in lockup_rows) for column in range(4)]
    lines.extend("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in lockup_rows)

    lines.append("")
    lines.append("flop order from scan_in to scan_out: position, instance, clock, edge and parity")
    lines.append("parity 1: the flop holds the complement of the bit shifted in, because every scan flop drives QN")
    lines.extend(flow_lines(chains))
    Path(path).write_text("\n".join(lines) + "\n")


def write_def(chains, design, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "", f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines.append(f"  - chain_{chain['index']}")
        # a partition of its own keeps each chain's flops in it; OpenROAD's DEF reader stops on a chain
        # without one
        lines.append(f"    + PARTITION chain_{chain['index']}")
        lines.append(f"    + START PIN {chain['scan_in']}")
        # the chains cross clocks through their lockup latches, so their order is fixed whole
        lines.append("    + ORDERED")
        for item in chain["items"]:
            bits = " ( BITS 0 )" if item["kind"] != "flop" else ""
            lines.append(f"      {item['name']} ( IN {item['in']} ) ( OUT {item['out']} ){bits}")
        lines.append(f"    + STOP PIN {chain['scan_out']} ;")
    lines.extend(["END SCANCHAINS", "", "END DESIGN"])
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, help="chains traced in the final database")
    parser.add_argument("--flow", required=True, help="chain file that the flow wrote when it stitched the chains")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", default="mec")
    arguments = parser.parse_args()

    try:
        chains = read_trace(arguments.trace)
        differences = compare(flow_lines(chains), arguments.flow)
    except (OSError, ValueError) as error:
        print(f"chains: {error}", file=sys.stderr)
        return 1
    if [chain["index"] for chain in chains] != list(range(arguments.chains)):
        print(f"chains: traced {len(chains)} chains, where {arguments.chains} were stitched", file=sys.stderr)
        return 1
    if differences:
        print(f"chains: {len(differences)} lines of the traced chains differ from {arguments.flow}", file=sys.stderr)
        for index, traced, expected in differences[:10]:
            print(f"  line {index + 1}: traced '{traced.strip()}', flow '{expected.strip()}'", file=sys.stderr)
        return 1

    write_table(chains, arguments.table)
    write_def(chains, arguments.design, arguments.def_file)
    lengths = [len(flops(chain)) for chain in chains]
    lockups = sum(item["kind"] == "lockup" for chain in chains for item in chain["items"])
    print(f"chains: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches, "
          f"equal to {arguments.flow}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
