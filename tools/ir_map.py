#!/usr/bin/env python3
"""Static drop of the comal_odc core rails from a sign-off IR folder, with a drop map of one rail."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

parser = argparse.ArgumentParser(prog="ir_map")
parser.add_argument("ir", help="folder with RAIL.voltage.csv and RAIL.log for every rail")
parser.add_argument("png", help="drop map of the first rail")
parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=1.2, help="core supply, V")
parser.add_argument("--scale", type=float, default=1.25, help="power factor for the scaled drop")
parser.add_argument("--settings", default="flow/scripts/common.tcl", help="die, core and keep-out")
parser.add_argument("--pixels", type=int, default=400, help="map width and height")
options = parser.parse_args()


def fail(message):
    print(f"ir_map: FAIL, {message}")
    sys.exit(1)


# Floorplan outline
try:
    settings = Path(options.settings).read_text()
except OSError as error:
    fail(f"cannot read {options.settings}: {error.strerror}")
values = {}
for name in ("die_size", "core_low", "core_high", "keepout"):
    found = re.search(rf"^set {name} (.+)$", settings, re.M)
    if not found:
        fail(f"{options.settings} does not set {name}")
    values[name] = [float(value) for value in found.group(1).strip().strip("{}").split()]
die = values["die_size"][0]
core = (values["core_low"][0], values["core_high"][0])
keepout = values["keepout"]


# Voltages per rail
def read_rail(rail):
    log_path = Path(options.ir) / f"{rail}.log"
    csv_path = Path(options.ir) / f"{rail}.voltage.csv"
    try:
        log = log_path.read_text()
    except OSError as error:
        fail(f"cannot read {log_path}: {error.strerror}")
    power = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    if not power or not supply:
        fail(f"{log_path} has no IR report")

    names, points = [], []
    try:
        with open(csv_path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None:
                fail(f"{csv_path} is empty")
            try:
                columns = [header.index(name) for name in ("Instance", "X location", "Y location", "Voltage")]
            except ValueError:
                fail(f"{csv_path} lacks an Instance, X location, Y location or Voltage column")
            for number, row in enumerate(reader, start=2):
                try:
                    points.append([float(row[column]) for column in columns[1:]])
                except (IndexError, ValueError):
                    fail(f"{csv_path} line {number} cannot be read: {','.join(row)[:80]}")
                names.append(row[columns[0]])
    except OSError as error:
        fail(f"cannot read {csv_path}: {error.strerror}")
    if not points:
        fail(f"{csv_path} holds no voltages")

    points = numpy.array(points)
    if not numpy.isfinite(points).all():
        fail(f"{csv_path} holds a value that is not a number")
    # A ground rail rises where a power rail sags.
    if float(supply.group(1)) > 0:
        drop = float(supply.group(1)) - points[:, 2]
    else:
        drop = points[:, 2]
    return {"names": names, "x": points[:, 0], "y": points[:, 1], "drop": drop, "power": float(power.group(1))}


rails = {rail: read_rail(rail) for rail in options.rails}
print(f"ir_map: {options.ir}")
for rail, data in rails.items():
    worst = int(numpy.argmax(data["drop"]))
    drop_mv = 1000.0 * data["drop"][worst]
    scaled_mv = options.scale * drop_mv
    print(f"{rail}: {data['drop'].size} nodes at {1000.0 * data['power']:.1f} mW, "
          f"worst {drop_mv:.2f} mV ({drop_mv / 10.0 / options.supply:.3f}%) at "
          f"({data['x'][worst]:.2f}, {data['y'][worst]:.2f}) um, {data['names'][worst]}; "
          f"mean {1000.0 * data['drop'].mean():.2f} mV")
    print(f"{rail}: {options.scale:g} times the power gives {scaled_mv:.2f} mV ({scaled_mv / 10.0 / options.supply:.3f}%), "
          f"if the drop is linear in current")


# Drop map
# Each pixel takes the worst node that falls in it. Pixels with no node stay dark,
# which marks the pad ring, the macros and the keep-out.
mapped = rails[options.rails[0]]
size = options.pixels
step = die / size
columns = numpy.clip((mapped["x"] / step).astype(int), 0, size - 1)
rows = numpy.clip(size - 1 - (mapped["y"] / step).astype(int), 0, size - 1)
worst_map = numpy.full((size, size), -numpy.inf)
numpy.maximum.at(worst_map, (rows, columns), mapped["drop"])
# The ramp spans the core's nodes. The pad ring carries none of its cells' own
# current, so its few nodes sit near the supply and take the bottom colour.
in_core = ((mapped["x"] >= core[0]) & (mapped["x"] <= core[1])
           & (mapped["y"] >= core[0]) & (mapped["y"] <= core[1]))
if not in_core.any():
    fail(f"no {options.rails[0]} node lies in the core")
low, high = float(mapped["drop"][in_core].min()), float(mapped["drop"].max())
print(f"map: {options.rails[0]}, {size} x {size} pixels of {step:.2f} um, "
      f"colours from {1000.0 * low:.2f} mV (blue) to {1000.0 * high:.2f} mV (red)")

# Palette: 0 to 239 the ramp, then the fixed colours
stops = numpy.array([[0, 0, 120], [0, 90, 255], [0, 200, 120], [240, 230, 0], [255, 120, 0], [200, 0, 0]], float)
levels = 240
position = numpy.linspace(0, len(stops) - 1, levels)
ramp = numpy.array([numpy.interp(position, range(len(stops)), stops[:, channel]) for channel in range(3)]).T
empty, outline, core_line, keepout_line, marker = range(levels, levels + 5)
palette = numpy.vstack([ramp, [[40, 40, 40], [255, 255, 255], [160, 160, 160], [255, 0, 255], [255, 255, 255]]])

bar_gap, bar_width = 12, 20
image = numpy.full((size, size + bar_gap + bar_width), empty, dtype=numpy.uint8)
# Follow-pins of one rail lie 7.56 um apart, more than a pixel, so an empty
# pixel between two filled ones takes the worse of its neighbours.
padded = numpy.pad(worst_map, 1, constant_values=-numpy.inf)
neighbours = numpy.max([padded[1 + row:1 + row + size, 1 + column:1 + column + size]
                        for row in (-1, 0, 1) for column in (-1, 0, 1)], axis=0)
gaps = ~numpy.isfinite(worst_map) & (numpy.isfinite(padded[:-2, 1:-1]) & numpy.isfinite(padded[2:, 1:-1])
                                     | numpy.isfinite(padded[1:-1, :-2]) & numpy.isfinite(padded[1:-1, 2:]))
worst_map[gaps] = neighbours[gaps]
filled = numpy.isfinite(worst_map)
shade = (worst_map[filled] - low) / max(high - low, 1e-12)
image[:size, :size][filled] = numpy.clip((shade * (levels - 1)).round(), 0, levels - 1).astype(numpy.uint8)
for row in range(size):
    image[row, size + bar_gap:] = round((size - 1 - row) / (size - 1) * (levels - 1))


def pixel(value):
    return min(max(int(value / step), 0), size - 1)


def rectangle(x_low, y_low, x_high, y_high, colour):
    left, right = pixel(x_low), pixel(x_high)
    top, bottom = size - 1 - pixel(y_high), size - 1 - pixel(y_low)
    image[top:bottom + 1, left] = image[top:bottom + 1, right] = colour
    image[top, left:right + 1] = image[bottom, left:right + 1] = colour


rectangle(0, 0, die, die, outline)
rectangle(core[0], core[0], core[1], core[1], core_line)
rectangle(*keepout, keepout_line)
worst = int(numpy.argmax(mapped["drop"]))
centre_row, centre_column = size - 1 - pixel(mapped["y"][worst]), pixel(mapped["x"][worst])
for offset in range(-8, 9):
    for row, column in ((centre_row + offset, centre_column), (centre_row, centre_column + offset)):
        if 0 <= row < size and 0 <= column < size:
            image[row, column] = marker


# PNG with a palette
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


height, width = image.shape
scanlines = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), image]).tobytes()
png = (b"\x89PNG\r\n\x1a\n"
       + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
       + chunk(b"PLTE", palette.round().astype(numpy.uint8).tobytes())
       + chunk(b"tEXt", b"Software\0tools/ir_map.py")
       + chunk(b"IDAT", zlib.compress(scanlines, 9))
       + chunk(b"IEND", b""))
Path(options.png).write_bytes(png)
print(f"map: wrote {options.png}, {len(png)} bytes")
