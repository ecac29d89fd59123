# Seal ring and fill on the streamed GDS of comal_odc, run from the repository root after gds.py:
#   PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
#     klayout -n sg13g2 -zz -r flow/scripts/gds_finish.py [-rd build=build/comal_odc]

import os
import re
import sys
import time

import pya

build = globals().get("build", os.environ.get("COMAL_BUILD", "build/comal_odc"))
threads = 4
start = time.time()

layout = pya.Layout()
layout.read(os.path.join(build, "objects", "6_streamed.gds"))
top = layout.cell("comal_odc")
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def log(text):
    print("[{:5.0f} s] {}".format(time.time() - start, text), flush=True)


# KLayout exits with 0 on sys.exit("text"), so errors print and exit with 1.
def fail(text):
    print("ERROR: " + text, flush=True)
    sys.exit(1)


# Die and keep-out, from the DEF
with open(os.path.join(build, "6_final.def")) as def_file:
    def_text = def_file.read()
scale = 1 / (int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1]) * dbu)


def def_box(corners):
    return pya.Box(*(round(int(value) * scale) for value in corners))


die = def_box(re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text, re.M).groups())
rows = [[int(value) for value in row]
        for row in re.findall(r"^ROW \S+ CoreSite (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", def_text, re.M)]
blockages = def_text.partition("\nBLOCKAGES ")[2].partition("\nEND BLOCKAGES")[0]
keepout = pya.Region([def_box(box) for box in re.findall(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages)])
del def_text
if keepout.is_empty():
    fail("the DEF has no hard placement blockage, so the monitor keep-out is unknown")
if top.bbox() != die:
    fail("the streamed layout spans {}, the DEF die {}".format(top.bbox(), die))

# Outlines
# Row cells are up to one row high. Pads, bond pads and SRAMs are blocks.
outlines = pya.Region()
blocks = []
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    outlines.insert(instance.bbox())
    if instance.bbox().height() > um(20):
        blocks.append((instance.cell, instance.bbox()))
outlines.merge()
bond_pads = pya.Region(top.begin_shapes_rec(layout.layer(41, 0))).merged()

# Seal ring
# The kit's PCell is drawn 25 um (edgeBox) inside its EdgeSeal boundary, which
# lies on the die edge. The bond pads start 70 um in, so the ring keeps more
# than the 25 um from them that Pad.dR recommends.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("no SG13_dev PCell library; run with klayout -n sg13g2 and KLAYOUT_PATH set to the kit's klayout folder")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(re.sub("[a-zA-Z]+", "", declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default))
seal_ring = layout.add_pcell_variant(
    library,
    declaration.id(),
    {"l": "{}u".format(die.width() * dbu - 2 * edge_box), "w": "{}u".format(die.height() * dbu - 2 * edge_box)},
)
top.insert(pya.CellInstArray(seal_ring, pya.Trans(die.left, die.bottom)))
edge_seal = pya.Region(layout.cell(seal_ring).begin_shapes_rec(layout.layer(39, 0))).moved(die.left, die.bottom).merged()
inside_ring = edge_seal.holes()
if inside_ring.count() != 1:
    fail("the seal ring encloses {} areas instead of one".format(inside_ring.count()))
gaps = [pair.distance() * dbu for pair in bond_pads.separation_check(edge_seal, um(100)).each()]
log("seal ring {} um from the die edge, {} from the nearest bond pad".format(
    edge_box, "{:.1f} um".format(min(gaps)) if gaps else "over 100 um"))

# Fill
# Every fill shape keeps 5 um inside the seal ring (Seal.b asks 4.9 um of
# Activ) and 1 um off the keep-out. Metal fill stays out of the blocks that
# draw the same metal, and out of the bond pads.
frame = inside_ring.sized(-um(5)) - keepout.sized(um(1))


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def tiled(script, inputs, output):
    """Run one tiled expression over the die with 4 threads."""
    tiles = pya.TilingProcessor()
    tiles.dbu, tiles.threads, tiles.frame = dbu, threads, die.to_dtype(dbu)
    tiles.tile_size(250, 250)
    tiles.tile_border(10, 10)
    for name, source in inputs.items():
        if isinstance(source, pya.Region):
            tiles.input(name, source)
        else:
            tiles.input(name, layout, top.cell_index(), layout.layer(*source))
    tiles.output("out", output)
    tiles.queue(script)
    tiles.execute("fill")
    return output


# Each run of fill_region keeps one grid over the die, and what it placed is
# taken off the free region before the next run. fill_region's own leftovers
# are not used, since they keep no space to fill placed in a neighbouring
# polygon: with an origin for each polygon, shapes came 0.1 um apart (MxFil.b).
# A second run of each size, half a pitch over, catches the channels that fall
# between the grid lines of the first.
def place(name, free, shapes, size, spacing):
    """Fill free with a cell of shapes {(layer, purpose): box}, the first box being the footprint; return what is left."""
    cell = layout.create_cell(name)
    for (number, purpose), box in shapes.items():
        cell.shapes(layout.layer(number, purpose)).insert(box)
    width, height = size
    for shift in (0, 0.5):
        origin = die.p1 + pya.Vector(round(shift * (width + spacing)), round(shift * (height + spacing)))
        top.fill_region(free, cell.cell_index(), pya.Box(0, 0, width, height),
                        pya.Vector(width + spacing, 0), pya.Vector(0, height + spacing), origin,
                        None, pya.Vector(0, 0), None)
        placed = pya.RecursiveShapeIterator(layout, top, layout.layer(*next(iter(shapes))))
        placed.unselect_all_cells()
        placed.select_cells([cell.cell_index()])
        free -= pya.Region(placed).sized(spacing)
    return free


# Activ and GatPoly
# Each fill cell is a GatPoly square over an Activ square, with 0.2 um of
# GatPoly around the Activ (GFil.j asks 0.18 um). Device layers go over no
# cell, keep 1.5 um from every outline (AFil.i is the widest of the AFil and
# GFil spacings), and keep the 11.2 um of Pad.d1R from the bond pads.
device_free = frame - outlines.sized(um(1.5)) - bond_pads.sized(um(11.2))
for poly in (4.8, 2.4, 1.4):
    size = (um(poly), um(poly))
    shapes = {(5, 22): pya.Box(0, 0, *size), (1, 22): pya.Box(0, 0, *size).enlarged(-um(0.2), -um(0.2))}
    device_free = place("FILL_ACTIV_{}".format(round(poly * 1000)), device_free, shapes, size, um(1.0))
log("Activ and GatPoly filled")

# Metals
# name: (GDS layer, space to drawn metal, space between fill shapes, fill sizes by pass)
# After the squares, strips along the routing direction fill the channels
# between wires. Metal2 carries the least routing, so its fill comes closest
# (0.5 um, where MFil.b and MFil.c ask 0.42 um). Metal3 to Metal5 are spaced
# wider to stay near 50%, well under the 60% ceiling.
horizontal = [(4.8, 4.8), (4.8, 2.4), (4.8, 1.2), (2.4, 1.2), (1.2, 1.2)]
vertical = [(4.8, 4.8), (2.4, 4.8), (1.2, 4.8), (1.2, 2.4), (1.2, 1.2)]
metals = {
    "Metal1": (8, 0.6, 0.6, horizontal),
    "Metal2": (10, 0.5, 0.5, vertical),
    "Metal3": (30, 0.6, 1.0, horizontal),
    "Metal4": (50, 0.6, 1.5, vertical),
    "Metal5": (67, 1.0, 2.0, horizontal),
    "TopMetal1": (126, 3.5, 3.05, [(5.0, 10.0)]),
    "TopMetal2": (134, 5.0, 3.05, [(10.0, 5.0)]),
}
# TopMetal2 fill keeps the 5 um that wide TopMetal2 lines ask of every
# neighbour. The kit's 3.05 um between TopMetal fill shapes avoids the false
# TM1Fil.b markers of exactly 3 um.
#
# Outside the core rows, Metal2 fill keeps 1 um from drawn Metal2. The output
# bus runs there on short Metal2 wires to the pads, the nets that the fill
# loads most. The core keeps 0.5 um, because 1 um there takes the 800 um
# windows over the core under the 25% of M2Fil.h.
if len(rows) < 2:
    fail("the DEF has {} core rows".format(len(rows)))
row_pitch = sorted({y for _, y, _, _ in rows})[1] - min(y for _, y, _, _ in rows)
core = def_box([min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
                max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + row_pitch])
periphery = pya.Region(die) - pya.Region(core)
outside_core = {"Metal2": 1.0}
for name, (number, to_metal, between, sizes) in metals.items():
    allowed = frame - bond_pads.sized(um(3))
    for cell, box in blocks:
        if not cell.bbox(layout.layer(number, 0)).empty():
            allowed -= pya.Region(box)
    blocked = "(drawn + pins + nofill).sized({})".format(um(to_metal))
    if name in outside_core:
        blocked += " + ((drawn + pins) & periphery).sized({})".format(um(outside_core[name]))
    free = tiled(
        "_output(out, (_tile & allowed) - ({}) - trans.sized({}))".format(blocked, um(4.9 if number > 100 else 1.0)),
        {"allowed": allowed, "periphery": periphery, "drawn": (number, 0), "pins": (number, 2), "nofill": (number, 23),
         "trans": (26, 0)},
        pya.Region())
    for width, height in sizes:
        size = (um(width), um(height))
        cell_name = "FILL_{}_{}X{}".format(name.upper(), round(width * 1000), round(height * 1000))
        free = place(cell_name, free, {(number, 22): pya.Box(0, 0, *size)}, size, um(between))
    log("{} filled".format(name))

# Densities over the die, drawn and fill together
die_area = die.area() * dbu * dbu
print("Layer      fill mm2   density")
for name, number in [("Activ", 1), ("GatPoly", 5)] + [(name, values[0]) for name, values in metals.items()]:
    fill = Sum()
    tiled("_output(out, (fill & _tile).area)", {"fill": (number, 22)}, fill)
    total = Sum()
    tiled("_output(out, ((drawn + fill).merged & _tile).area)", {"drawn": (number, 0), "fill": (number, 22)}, total)
    print("{:10s} {:8.3f}   {:5.1f}%".format(name, fill.value * dbu * dbu / 1e6, 100 * total.value * dbu * dbu / die_area))

# Keep-out
# The monitor area must hold no shape at all: no cell, wire, strap or fill.
errors = 0
for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
    if info.layer == 189 or (info.layer, info.datatype) == (39, 4):
        continue
    for box in keepout.each():
        shapes = top.begin_shapes_rec_overlapping(index, box.bbox())
        if not shapes.at_end():
            print("ERROR: layer {} has shapes in the keep-out {}".format(info, box.bbox().to_dtype(dbu)))
            errors += 1

out_file = os.path.join(build, "6_final.gds")
if errors:
    fail("{} errors, {} not written".format(errors, out_file))
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(out_file, options)
log("wrote " + out_file)
