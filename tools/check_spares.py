# Holds the spare sets of a comal_odc database to the coverage of the core outside the monitor keep-out

import argparse
import re
import sys
from pathlib import Path

import numpy
import odb

parser = argparse.ArgumentParser(prog="check_spares")
parser.add_argument("odb", nargs="?", default="build/comal_odc/4_place.odb")
parser.add_argument("--settings", default="flow/scripts/common.tcl")
parser.add_argument("--reach", type=float, default=150.0, help="distance from any core point to a set's centre, um")
parser.add_argument("--step", type=float, default=5.0, help="spacing of the test points, um, at most 10")
options = parser.parse_args()
if not 0 < options.step <= 10.0:
    sys.exit("check_spares: the test points must be 10 um apart or closer")

settings = Path(options.settings).read_text()
found = re.search(r"^set keepout (.+)$", settings, re.M)
if not found:
    sys.exit(f"check_spares: {options.settings} does not set keepout")
keepout = [float(value) for value in found.group(1).strip().strip("{}").split()]

db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"check_spares: {options.odb} holds no design")
dbu = block.getDbUnitsPerMicron()
print(f"check_spares: {options.odb}")

# Sets by instance name
kinds = ("flop", "nand", "nor", "inv", "mux")
masters = {"flop": "sg13g2_dfrbpq_1", "nand": "sg13g2_nand2_1", "nor": "sg13g2_nor2_1",
           "inv": "sg13g2_inv_1", "mux": "sg13g2_mux2_1"}
ties = {"sg13g2_tielo", "sg13g2_tiehi"}
sets = {}
for inst in block.getInsts():
    name = re.fullmatch(r"spare_(\d+)_(\w+)", inst.getName())
    if name:
        sets.setdefault(int(name.group(1)), {})[name.group(2)] = inst


def tied(iterm):
    net = iterm.getNet()
    if net is None or net.getBTerms():
        return False
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName() in ties and drivers[0].getInst().isPlaced()


complete, broken = [], []
for number, members in sorted(sets.items()):
    problems = []
    for kind in kinds:
        inst = members.get(kind)
        if inst is None:
            problems.append(f"no {kind}")
        elif inst.getMaster().getName() != masters[kind]:
            problems.append(f"{kind} is {inst.getMaster().getName()}")
        elif not inst.isPlaced():
            problems.append(f"{kind} not placed")
        else:
            loose = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                     if iterm.isInputSignal() and not tied(iterm)]
            if loose:
                problems.append(f"{kind} inputs {', '.join(loose)} not on a tie net")
    if problems:
        broken.append(f"spare_{number}: {'; '.join(problems)}")
        continue
    boxes = [inst.getBBox() for inst in members.values() if inst.isPlaced()]
    low_x, low_y = min(box.xMin() for box in boxes), min(box.yMin() for box in boxes)
    high_x, high_y = max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)
    complete.append(((low_x + high_x) / 2 / dbu, (low_y + high_y) / 2 / dbu, number, max(high_x - low_x, high_y - low_y) / dbu))
print(f"sets: {len(complete)} complete of {len(sets)}")
for line in broken[:10]:
    print(f"  incomplete {line}")
if len(broken) > 10:
    print(f"  and {len(broken) - 10} more incomplete")
if complete:
    widest = max(complete, key=lambda entry: entry[3])
    print(f"widest set: spare_{widest[2]}, {widest[3]:.1f} um across")

# Test points over the core, the keep-out's edges included and its inside left out
core = block.getCoreArea()
xs = numpy.arange(core.xMin() / dbu, core.xMax() / dbu + options.step / 2, options.step)
ys = numpy.arange(core.yMin() / dbu, core.yMax() / dbu + options.step / 2, options.step)
xs[-1], ys[-1] = min(xs[-1], core.xMax() / dbu), min(ys[-1], core.yMax() / dbu)
grid_x, grid_y = numpy.meshgrid(xs, ys)
inside = (grid_x > keepout[0]) & (grid_x < keepout[2]) & (grid_y > keepout[1]) & (grid_y < keepout[3])
points_x, points_y = grid_x[~inside], grid_y[~inside]

nearest = numpy.full(points_x.shape, numpy.inf)
owner = numpy.full(points_x.shape, -1)
for centre_x, centre_y, number, _ in complete:
    distance = numpy.hypot(points_x - centre_x, points_y - centre_y)
    closer = distance < nearest
    nearest[closer] = distance[closer]
    owner[closer] = number

macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
over_macro = numpy.zeros(points_x.shape, dtype=bool)
for box in macros:
    over_macro |= ((points_x > box.xMin() / dbu) & (points_x < box.xMax() / dbu)
                   & (points_y > box.yMin() / dbu) & (points_y < box.yMax() / dbu))

worst = int(numpy.argmax(nearest))
missed = nearest > options.reach
print(f"points: {points_x.size} at {options.step:g} um over the core outside the keep-out, "
      f"{int(over_macro.sum())} of them over macros")
if complete:
    print(f"worst point: ({points_x[worst]:.1f}, {points_y[worst]:.1f}) um, {nearest[worst]:.1f} um from spare_{owner[worst]}")
    outside = numpy.where(~over_macro, nearest, 0.0)
    clear = int(numpy.argmax(outside))
    print(f"worst point off the macros: ({points_x[clear]:.1f}, {points_y[clear]:.1f}) um, "
          f"{nearest[clear]:.1f} um from spare_{owner[clear]}")
if missed.any():
    print(f"FAIL {int(missed.sum())} points further than {options.reach:g} um from a complete set, "
          f"{int((missed & over_macro).sum())} of them over macros")
    sys.exit(1)
print(f"PASS every point within {options.reach:g} um of a complete set")
