# Wide-line spacing on TopMetal2 over a whole comal_odc GDS, pads and macros included:
#   $PYTHON_EXE tools/check_tm2_spacing.py build/comal_odc/6_final.gds
#   klayout -b -r tools/check_tm2_spacing.py -rd gds=build/comal_odc/6_final.gds

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

parser = argparse.ArgumentParser(prog="check_tm2_spacing")
parser.add_argument("gds", nargs="?", default=globals().get("gds", "build/comal_odc/6_final.gds"))
parser.add_argument("--top", help="top cell, when the file has more than one")
parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide, um")
parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line, um")
parser.add_argument("--run", type=float, default=50.0, help="parallel run above which the space applies, um")
parser.add_argument("--show", type=int, default=10, help="violations listed")
options = parser.parse_args(sys.argv[1:] if "gds" not in globals() else [])


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Layer number from the kit's layer properties
properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.exists(properties):
    fail(f"no layer properties at {properties}")
sources = {entry.findtext("name"): entry.findtext("source") for entry in ElementTree.parse(properties).iter("properties")}
source = sources.get("TopMetal2.drawing")
if not source:
    fail(f"{properties} names no TopMetal2.drawing layer")
layer_number, datatype = (int(value) for value in source.split("@")[0].split("/"))

layout = kdb.Layout()
if not os.path.exists(options.gds):
    fail(f"no GDS at {options.gds}")
layout.read(options.gds)
tops = layout.top_cells()
if options.top:
    top = layout.cell(options.top)
    if top is None:
        fail(f"no cell {options.top} in {options.gds}")
elif len(tops) == 1:
    top = tops[0]
else:
    fail(f"{len(tops)} top cells in {options.gds}, name one with --top")
print(f"check_tm2_spacing: {options.gds}, cell {top.name}, TopMetal2 {layer_number}/{datatype}")

layer = layout.find_layer(layer_number, datatype)
if layer is None:
    fail(f"no TopMetal2 shapes in {options.gds}")
metal = kdb.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    fail(f"no TopMetal2 shapes in {options.gds}")


def dbu(um):
    return int(round(um / layout.dbu))


# Wide lines are what survives shrinking by half the width limit and growing
# back, so a line of exactly the limit is not wide.
wide = metal.sized(-dbu(options.width / 2)).sized(dbu(options.width / 2))
wide &= metal
print(f"shapes: {metal.count()} merged TopMetal2 polygons, {wide.count()} of them with parts wider than {options.width:g} um")

# Facing edges closer than the space, measured square to the edges, with a
# common run above the limit. Shielding stays off, because each wide line is
# in both inputs and would otherwise hide its neighbours. Two wide lines then
# come out once from each side, so pairs are counted by their edges.
pairs = metal.separation_check(wide, dbu(options.space), False, kdb.Region.Projection, None,
                               dbu(options.run) + 1, None, False)


def run_length(pair):
    first, second = pair.first, pair.second
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
    else:
        low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
    return max(0, high - low) * layout.dbu


unique = {}
for pair in pairs.each():
    key = tuple(sorted((edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y) if (edge.p1.x, edge.p1.y) < (edge.p2.x, edge.p2.y)
                       else (edge.p2.x, edge.p2.y, edge.p1.x, edge.p1.y) for edge in (pair.first, pair.second)))
    unique.setdefault(key, pair)
found = sorted(unique.values(), key=lambda pair: pair.distance())
for pair in found[:options.show]:
    box = pair.bbox()
    print(f"  {pair.distance() * layout.dbu:.3f} um apart over {run_length(pair):.1f} um, "
          f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
if found:
    fail(f"{len(found)} place{'s' if len(found) > 1 else ''} where TopMetal2 beside a line wider than {options.width:g} um keeps less than "
         f"{options.space:g} um over more than {options.run:g} um")
print(f"PASS no TopMetal2 beside a line wider than {options.width:g} um keeps less than {options.space:g} um "
      f"over more than {options.run:g} um")
