#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import shutil
import struct
import sys
import zlib
from pathlib import Path

import numpy

NETS = ("VDD", "VSS")
# one square a micron: the supply pins sit on every other row, 0.54 um apart
SQUARE_UM = 1.0
ZOOM = 2


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def config_sources(config):
    """Feed points of each supply net in the [power] section that the bumps step writes."""
    text = Path(config).read_text()
    counts = {}
    for net in NETS:
        match = re.search(rf"^sources\.{net} = \[(.*?)^\]", text, re.M | re.S)
        if not match:
            raise ValueError(f"{config}: no sources.{net}")
        counts[net] = len(re.findall(r"\[\s*\"M\d\"", match.group(1)))
    return counts


def report_figures(log):
    """Supply, worst and average drop of a sign-off drop log, in volts."""
    text = Path(log).read_text()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop"), ("average", "Average IR drop"),
                       ("percent", "Percentage drop"), ("power", "Total power")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise ValueError(f"{log}: no line '{label}'")
        figures[key] = float(match.group(1))
    return figures


def drop_map(voltages, supply, net, box):
    """Worst drop in mV over each pixel of the die, from the rail voltages at the cells' supply pins."""
    width = int(box[2] / SQUARE_UM) + 1
    height = int(box[3] / SQUARE_UM) + 1
    with open(voltages) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise ValueError(f"{voltages}: no voltages")
    x = numpy.array([float(row["X location"]) for row in rows])
    y = numpy.array([float(row["Y location"]) for row in rows])
    volts = numpy.array([float(row["Voltage"]) for row in rows])
    drop = (supply - volts if net == "VDD" else volts) * 1000.0
    columns = numpy.clip((x / SQUARE_UM).astype(int), 0, width - 1)
    lines = numpy.clip(((box[3] - y) / SQUARE_UM).astype(int), 0, height - 1)
    flat = numpy.full(width * height, -numpy.inf)
    numpy.maximum.at(flat, lines * width + columns, drop)
    grid = flat.reshape(height, width)
    grid[numpy.isinf(grid)] = numpy.nan
    return grid.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)


def colours(values, top):
    """Blue through green and yellow to red from 0 to top mV; white where no cell pin is."""
    scaled = numpy.clip(numpy.nan_to_num(values, nan=-1.0) / top, -1.0, 1.0)
    red = numpy.clip(2.0 * scaled, 0, 1)
    green = numpy.clip(2.0 - 2.0 * numpy.abs(2.0 * scaled - 1.0), 0, 1)
    blue = numpy.clip(1.0 - 2.0 * scaled, 0, 1)
    image = (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)
    image[numpy.isnan(values)] = 255
    return image


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def die_box(def_file):
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", line)
            if match:
                return [int(value) / units for value in match.groups()]
    raise ValueError(f"{def_file}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a sign-off run that held the ir check")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the hand-off is made from")
    parser.add_argument("--config", required=True, help="sign-off configuration with the bumps' feed points")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    run = Path(arguments.run)
    out = Path(arguments.out)

    try:
        report = json.loads((run / "report.json").read_text())
        # the drop is taken over only from a run on this very layout
        layout = sha256(arguments.def_file)
        recorded = {name: digest for name, digest in report["inputs"].items() if name.endswith(".def")}
        if layout not in recorded.values():
            raise ValueError(f"{run} was run on {', '.join(recorded) or 'no DEF'} with another content than "
                             f"{arguments.def_file}")
        check = report["checks"].get("ir")
        if not check or not check.get("items"):
            raise ValueError(f"{run} holds no ir check")
        sources = config_sources(arguments.config)
        for net in NETS:
            if not any(f"{net} at the {sources[net]} points" in note for note in check.get("notes", [])):
                raise ValueError(f"{run}: the ir check did not feed {net} at the {sources[net]} points of "
                                 f"{arguments.config}")
        power = report["checks"].get("power", {})
        box = die_box(arguments.def_file)

        out.mkdir(parents=True, exist_ok=True)
        figures = {}
        maps = {}
        for net in NETS:
            shutil.copyfile(run / "ir" / f"{net}.log", out / f"{net}.txt")
            figures[net] = report_figures(run / "ir" / f"{net}.log")
            maps[net] = drop_map(run / "ir" / f"{net}.voltage.csv", figures[net]["supply"], net, box)
    except (OSError, ValueError, KeyError) as error:
        print(f"drop: {error}", file=sys.stderr)
        return 1

    # both rails side by side on one scale, with a bar from 0 to the worst drop underneath
    top = max(float(numpy.nanmax(maps[net])) for net in NETS)
    gap = numpy.full((maps["VDD"].shape[0], 8, 3), 255, numpy.uint8)
    picture = numpy.concatenate([colours(maps["VDD"], top), gap, colours(maps["VSS"], top)], axis=1)
    bar = colours(numpy.tile(numpy.linspace(0, top, picture.shape[1]), (12, 1)), top)
    picture = numpy.concatenate([picture, numpy.full((6, picture.shape[1], 3), 255, numpy.uint8), bar], axis=0)
    write_png(picture, out / "drop.png")

    items = {item["name"]: item["text"] for item in check["items"]}
    total = next((item["text"] for item in power.get("items", []) if item["name"] == "total"), "not in the run")
    lines = [
        f"static drop taken from the sign-off run {run} (ir check, {check['status']})",
        f"power: {total}",
        "",
        f"{'net':<5} {'supply_V':>9} {'worst_mV':>9} {'worst_%':>8} {'average_mV':>11}  worst point",
    ]
    for net in NETS:
        figure = figures[net]
        point = items.get(f"drop/{net}", "").split(" at ", 1)[-1]
        lines.append(f"{net:<5} {figure['supply']:>9.3f} {figure['worst'] * 1000:>9.2f} {figure['percent']:>8.2f} "
                     f"{figure['average'] * 1000:>11.2f}  {point}")
    lines.append("")
    lines.append(f"drop.png: VDD left, VSS right, worst drop in each {SQUARE_UM:g} um square, "
                 f"blue 0 to red {top:.2f} mV (bar underneath), white where no cell pin is")
    (out / "drop.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:6]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
