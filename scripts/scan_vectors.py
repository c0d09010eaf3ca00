#!/usr/bin/env python3
"""Shift vectors for every scan chain, from the chain definition file that the stitching step writes.

A line of the output is one shift cycle in hex: scan_in, the expected scan_out and the mask of compared
chains, 16 bits each. With --probes it also writes a probe module that follows every element of every
chain in the netlist, so that order and both transitions are seen flop by flop and not only at scan_out.
"""

import argparse
import re
import sys
from pathlib import Path

PORTS = 16
MARGIN = 16

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
LOCKUP = re.compile(r"^  lockup (\S+) (\S+)$")
ELEMENT = re.compile(r"^  (\d+) (\S+) (\S+) (rise|fall) ([01])$")


class ChainError(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        element = ELEMENT.match(line)
        lockup = LOCKUP.match(line)
        if header:
            index, port_in, port_out, length = map(int, header.groups())
            if not index == port_in == port_out:
                raise ChainError(f"{where}: chain {index} does not use scan_in[{index}] and scan_out[{index}]")
            if index >= PORTS:
                raise ChainError(f"{where}: chain {index} has no port")
            if index in chains:
                raise ChainError(f"{where}: chain {index} appears twice")
            current = dict(index=index, length=length, elements=[], lockups=[])
            chains[index] = current
        elif current is None:
            raise ChainError(f"{where}: line before the first chain: {line!r}")
        elif element:
            position, name, clock, edge, parity = element.groups()
            if int(position) != len(current["elements"]):
                raise ChainError(f"{where}: position {position} where {len(current['elements'])} was due")
            current["elements"].append(dict(name=name, clock=clock, edge=edge, parity=int(parity)))
        elif lockup:
            if not current["elements"]:
                raise ChainError(f"{where}: lockup latch ahead of the first element")
            current["lockups"].append(lockup.group(1))
        else:
            raise ChainError(f"{where}: unparsed line: {line!r}")

    if not chains:
        raise ChainError(f"{path}: no chain")
    for chain in chains.values():
        if len(chain["elements"]) != chain["length"]:
            raise ChainError(f"{path}: chain {chain['index']} lists {len(chain['elements'])} elements "
                             f"for a length of {chain['length']}")
        if chain["length"] == 0:
            raise ChainError(f"{path}: chain {chain['index']} is empty")
        # every element drives QN, so scan_out carries the complement of what the last element holds
        chain["inverts"] = 1 - chain["elements"][-1]["parity"]
    return [chains[index] for index in sorted(chains)]


def stimulus(chain, span):
    """Alternating bits, then a walking one and a walking zero, each placed apart from the other chains'."""
    offset = 3 * chain["index"]
    alternating = [(cycle + chain["index"]) % 2 for cycle in range(span)]
    walking_one = [int(cycle == offset) for cycle in range(span)]
    walking_zero = [int(cycle != offset) for cycle in range(span)]
    return alternating + walking_one + walking_zero


def write_probes(chains, path, table):
    """A top module around the scan shift bench that samples each element's QN when the bench samples scan_out.

    The element at position p holds, at the sample of cycle c, the bit driven in cycle c - 1 - p, complemented
    where its parity is 1, and drives the complement of that on QN.
    """
    elements = [(chain["index"], position, element)
                for chain in chains for position, element in enumerate(chain["elements"])]
    with open(table, "w") as output:
        for index, position, element in elements:
            output.write(f"{index:x}{position:04x}{element['parity']:x}\n")

    lines = [
        "module mec_scan_probe;",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int ELEMENTS = {len(elements)};",
        "  localparam int PORTS = 16;",
        "  localparam int MAX_CYCLES = 65536;",
        "  localparam int MAX_REPORTS = 40;",
        "  localparam real PERIOD = 10.0;",
        "",
        "  mec_scan_shift_tb bench ();",
        "",
        "  // QN of every chain element, in chain order",
        "  logic [ELEMENTS-1:0] state;",
    ]
    for number, (_, _, element) in enumerate(elements):
        lines.append(f"  assign state[{number}] = bench.dut.\\{element['name'].replace(chr(92), '')} .QN;")
    lines += [
        "",
        "  logic [3*PORTS-1:0] vectors [MAX_CYCLES];",
        "  logic [23:0] places [ELEMENTS];",
        "  logic [ELEMENTS-1:0] last;",
        "  logic [ELEMENTS-1:0] known;",
        "  logic [ELEMENTS-1:0] rose;",
        "  logic [ELEMENTS-1:0] fell;",
        "  string vector_file;",
        "  string table_file;",
        "  int cycles;",
        "  int failures = 0;",
        "  int checks = 0;",
        "  bit judged = 1'b0;",
        "",
        "  initial begin",
        "    int chain;",
        "    int position;",
        "    logic expected;",
        "",
        '    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)',
        '        || !$value$plusargs("elements=%s", table_file)) begin',
        '      $fatal(1, "scan probe: +vectors=FILE, +cycles=N and +elements=FILE are needed");',
        "    end",
        "    $readmemh(vector_file, vectors);",
        "    $readmemh(table_file, places);",
        "    if ($isunknown(places[ELEMENTS - 1])) begin",
        '      $fatal(1, "scan probe: %s holds fewer than %0d elements", table_file, ELEMENTS);',
        "    end",
        "    known = '0;",
        "    rose = '0;",
        "    fell = '0;",
        "",
        "    #(PERIOD * 0.75);",
        "    for (int cycle = 0; cycle < cycles; cycle++) begin",
        "      for (int element = 0; element < ELEMENTS; element++) begin",
        "        chain = int'(places[element][23:20]);",
        "        position = int'(places[element][19:4]);",
        "        if (cycle - 1 - position < 0) continue;",
        "        expected = !(vectors[cycle - 1 - position][2*PORTS + chain] ^ places[element][0]);",
        "        checks++;",
        "        if (state[element] !== expected) begin",
        "          failures++;",
        "          if (failures <= MAX_REPORTS) begin",
        '            $error("chain %0d position %0d cycle %0d: QN %b, expected %b", chain, position, cycle,',
        "                   state[element], expected);",
        "          end",
        "        end else begin",
        "          if (known[element] && !last[element] && expected) rose[element] = 1'b1;",
        "          if (known[element] && last[element] && !expected) fell[element] = 1'b1;",
        "          known[element] = 1'b1;",
        "        end",
        "        last[element] = state[element];",
        "      end",
        "      if (cycle < cycles - 1) #(PERIOD);",
        "    end",
        "",
        "    // a flop that held the right bit but never rose or never fell has not been tested in both directions",
        "    for (int element = 0; element < ELEMENTS; element++) begin",
        "      if (!rose[element] || !fell[element]) begin",
        "        failures++;",
        "        if (failures <= MAX_REPORTS) begin",
        '          $error("chain %0d position %0d: QN rose %0d, fell %0d", int\'(places[element][23:20]),',
        "                 int'(places[element][19:4]), rose[element], fell[element]);",
        "        end",
        "      end",
        "    end",
        "    judged = 1'b1;",
        "    if (failures == 0 && checks > 0) begin",
        '      $display("SCAN PROBE PASS %0d elements, %0d checks, each rose and fell", ELEMENTS, checks);',
        "    end else begin",
        '      $display("SCAN PROBE FAIL %0d of %0d checks and transitions wrong", failures, checks);',
        "    end",
        "  end",
        "",
        "  final begin",
        '    if (!judged) $display("SCAN PROBE FAIL the run ended before the probe had judged");',
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")
    return len(elements)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain definition file")
    parser.add_argument("vectors", help="vector file to write")
    parser.add_argument("--probes", help="probe module to write")
    parser.add_argument("--elements", help="element table that the probe module reads")
    arguments = parser.parse_args()
    if bool(arguments.probes) != bool(arguments.elements):
        sys.exit("scan vectors: --probes and --elements go together")

    try:
        chains = read_chains(arguments.chains)
    except (ChainError, OSError) as error:
        sys.exit(f"scan vectors: {error}")

    # the bench drives and samples once a cycle after the falling edge, so a bit driven in cycle t
    # leaves scan_out in cycle t + length whatever the edges of the flops
    longest = max(chain["length"] for chain in chains)
    span = longest + 3 * PORTS + MARGIN
    cycles = 3 * span + longest
    scan_in = [0] * cycles
    expected = [0] * cycles
    mask = [0] * cycles
    for chain in chains:
        bit = 1 << chain["index"]
        bits = stimulus(chain, span)
        bits += [0] * (cycles - len(bits))
        for cycle in range(cycles):
            if bits[cycle]:
                scan_in[cycle] |= bit
            source = cycle - chain["length"]
            if source >= 0:
                mask[cycle] |= bit
                if bits[source] ^ chain["inverts"]:
                    expected[cycle] |= bit

    with open(arguments.vectors, "w") as output:
        for cycle in range(cycles):
            output.write(f"{scan_in[cycle]:04x}{expected[cycle]:04x}{mask[cycle]:04x}\n")

    for chain in chains:
        print(f"chain {chain['index']:2d} length {chain['length']} inverts {chain['inverts']} "
              f"lockups {len(chain['lockups'])}")
    print(f"cycles {cycles}")
    if arguments.probes:
        print(f"elements {write_probes(chains, arguments.probes, arguments.elements)}")


if __name__ == "__main__":
    main()
