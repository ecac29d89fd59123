# Picture of the spare sets of a comal_odc database over its core, macros and keep-out:
#   openroad -exit -no_init -python tools/spare_map.py ODB PNG [--reach UM] [--pixels N]

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy
import odb

parser = argparse.ArgumentParser(prog="spare_map")
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--settings", default="flow/scripts/common.tcl", help="source of the keep-out")
parser.add_argument("--reach", type=float, default=150.0, help="core further than this from a set is shaded, um")
parser.add_argument("--pixels", type=int, default=400, help="width and height of the picture")
options = parser.parse_args()


def fail(message):
    print(f"spare_map: FAIL, {message}")
    sys.exit(1)


try:
    found = re.search(r"^set keepout (.+)$", Path(options.settings).read_text(), re.M)
except OSError as error:
    fail(f"cannot read {options.settings}: {error.strerror}")
if not found:
    fail(f"{options.settings} does not set keepout")
keepout = [float(value) for value in found.group(1).strip().strip("{}").split()]

if not Path(options.odb).is_file():
    fail(f"no database {options.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{options.odb} holds no design")
dbu = block.getDbUnitsPerMicron()
print(f"spare_map: {options.odb}")

# Sets by instance name
sets = {}
for inst in block.getInsts():
    name = re.fullmatch(r"spare_(\d+)_(\w+)", inst.getName())
    if name and inst.isPlaced():
        sets.setdefault(int(name.group(1)), []).append(inst)
if not sets:
    fail(f"no placed instance named spare_<n>_<kind> in {options.odb}")
centres = []
for number, members in sorted(sets.items()):
    boxes = [inst.getBBox() for inst in members]
    centres.append(((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu,
                    (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu))
sizes = sorted({len(members) for members in sets.values()})
print(f"sets: {len(sets)}, {' or '.join(str(size) for size in sizes)} cells each")

macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
keepout_box = odb.Rect(*[round(value * dbu) for value in keepout])
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
print(f"macros: {len(macros)}, keep-out ({keepout[0]:g}, {keepout[1]:g}) to ({keepout[2]:g}, {keepout[3]:g}) um, "
      f"{len(blockages)} placement blockages")

# Drawing
die = block.getDieArea()
core = block.getCoreArea()
size = options.pixels
scale = size / max(die.dx(), die.dy())
palette = numpy.array([[255, 255, 255], [0, 0, 0], [150, 150, 150], [190, 190, 190], [220, 0, 200],
                       [255, 190, 120], [0, 70, 200]], dtype=numpy.uint8)
background, die_line, core_line, macro_fill, keepout_line, reach_fill, set_mark = range(len(palette))
image = numpy.full((size, size), background, dtype=numpy.uint8)
rows, columns = numpy.mgrid[0:size, 0:size]
point_x = ((columns + 0.5) / scale + die.xMin()) / dbu
point_y = ((size - 0.5 - rows) / scale + die.yMin()) / dbu


def pixel_box(box):
    left = int((box.xMin() - die.xMin()) * scale)
    right = min(int((box.xMax() - die.xMin()) * scale), size - 1)
    top = max(size - 1 - int((box.yMax() - die.yMin()) * scale), 0)
    bottom = size - 1 - int((box.yMin() - die.yMin()) * scale)
    return left, right, top, bottom


def outline(box, colour):
    left, right, top, bottom = pixel_box(box)
    image[top:bottom + 1, left] = image[top:bottom + 1, right] = colour
    image[top, left:right + 1] = image[bottom, left:right + 1] = colour


# Core outside the reach of every set, over the macros too
nearest = numpy.full(image.shape, numpy.inf)
for centre_x, centre_y in centres:
    nearest = numpy.minimum(nearest, numpy.hypot(point_x - centre_x, point_y - centre_y))
in_core = ((point_x >= core.xMin() / dbu) & (point_x <= core.xMax() / dbu)
           & (point_y >= core.yMin() / dbu) & (point_y <= core.yMax() / dbu))
in_keepout = ((point_x > keepout[0]) & (point_x < keepout[2]) & (point_y > keepout[1]) & (point_y < keepout[3]))
for box in macros:
    left, right, top, bottom = pixel_box(box)
    image[top:bottom + 1, left:right + 1] = macro_fill
macro_layer = image.copy()
uncovered = in_core & ~in_keepout & (nearest > options.reach)
image[uncovered] = reach_fill
print(f"shaded: {int(uncovered.sum())} pixels of {1 / scale / dbu:.2f} um further than {options.reach:g} um from a set, "
      f"{int((uncovered & (macro_layer == macro_fill)).sum())} of them over macros")
outline(die, die_line)
outline(core, core_line)
for box in blockages:
    outline(box, core_line)
left, right, top, bottom = pixel_box(keepout_box)
hatch = (rows[top:bottom + 1, left:right + 1] + columns[top:bottom + 1, left:right + 1]) % 6 == 0
image[top:bottom + 1, left:right + 1][hatch] = keepout_line
outline(keepout_box, keepout_line)
for centre_x, centre_y in centres:
    column = int((centre_x * dbu - die.xMin()) * scale)
    row = size - 1 - int((centre_y * dbu - die.yMin()) * scale)
    image[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = set_mark


# PNG with a palette
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


scanlines = numpy.hstack([numpy.zeros((size, 1), numpy.uint8), image]).tobytes()
png = (b"\x89PNG\r\n\x1a\n"
       + chunk(b"IHDR", struct.pack(">IIBBBBB", size, size, 8, 3, 0, 0, 0))
       + chunk(b"PLTE", palette.tobytes())
       + chunk(b"tEXt", b"Software\0tools/spare_map.py")
       + chunk(b"IDAT", zlib.compress(scanlines, 9))
       + chunk(b"IEND", b""))
Path(options.png).write_bytes(png)
print(f"map: wrote {options.png}, {len(png)} bytes")
