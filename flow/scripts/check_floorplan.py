# Holds a comal_odc database and the flow's settings to the floorplan and scan targets

import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb

parser = argparse.ArgumentParser(prog="check_floorplan")
parser.add_argument("odb", nargs="?", default="build/comal_odc/4_place.odb")
parser.add_argument("--spec", default="doc/spec.rst")
parser.add_argument("--limits", default="signoff/comal_odc.limits.toml")
parser.add_argument("--settings", default="flow/scripts/common.tcl")
parser.add_argument("--skip-scan", metavar="REASON", help="leave the scan chain check out, for the reason given")
options = parser.parse_args()

failures = []


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def some(items, count=5):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


# Targets from the specification and the limits
raw_spec = Path(options.spec).read_text()
spec = re.sub(r"\s+", " ", raw_spec)


def spec_number(pattern):
    found = re.search(pattern, spec)
    if not found:
        sys.exit(f"check_floorplan: the specification has no match for {pattern!r}")
    return found.groups()


die_size = float(spec_number(r"The die is (\d+) um square")[0])
core_low, core_high = map(float, spec_number(r"die coordinates (\d+) to (\d+)\)"))
keepout_low, keepout_high = map(float, spec_number(r"monitor keeps die (\d+) to (\d+) in both x and y"))
channel_min = float(spec_number(r"channel of at least (\d+) um")[0])
filler_min = float(spec_number(r"I/O filler of at least (\d+) um separates each supply pad")[0])
start_utilization = float(spec_number(r"larger than (\d+)% starting utilization")[0])
words = {"six": 6, "seven": 7, "eight": 8, "nine": 9, "ten": 10, "twelve": 12, "sixteen": 16}
chain_count = words[spec_number(r"(\w+) chains, balanced")[0].lower()]

limits = tomllib.loads(Path(options.limits).read_text())
top_layer = limits["routing"]["top_layer"]
top_supply_layer = limits["routing"]["top_supply_layer"]

settings = Path(options.settings).read_text()


def setting(name):
    found = re.search(rf"^set {name} (.+)$", settings, re.M)
    if not found:
        sys.exit(f"check_floorplan: {options.settings} does not set {name}")
    return found.group(1).strip().strip("{}")


def table_rows(heading):
    """The rows of the list-table whose first header cell is the heading, as lists of cells."""
    lines = raw_spec.split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == f"* - {heading}"), None)
    if start is None:
        sys.exit(f"check_floorplan: the specification has no table headed {heading!r}")
    body = []
    for line in lines[start:]:
        if line.strip() and not line.startswith(" "):
            break
        body.append(line)
    text = re.sub(r"\s+", " ", " ".join(body))
    return [[cell.strip() for cell in row.split(" - ")] for row in text.split("* - ")[1:]][1:]


def expand(name):
    """pix_data[0:9] to its bits in that order."""
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    port, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{port}[{bit}]" for bit in range(first, last + step, step)]


# Slot table: edge -> 24 entries, each a port name, a supply kind, or "supply"
slots = {}
for edge_cell, contents in (row[:2] for row in table_rows("Edge (slot order)")):
    edge = edge_cell.split()[0].lower()
    names = {}
    for item in contents.split(", "):
        found = re.fullmatch(r"[WSNE](\d+)(?: to [WSNE](\d+))? (?:``(.+?)``|(supplies))", item.strip().rstrip("."))
        if not found:
            sys.exit(f"check_floorplan: cannot read the slot entry {item!r}")
        first = int(found.group(1))
        last = int(found.group(2) or first)
        entries = expand(found.group(3)) if found.group(3) else ["supply"] * (last - first + 1)
        if len(entries) != last - first + 1:
            sys.exit(f"check_floorplan: slot entry {item!r} does not fit its slots")
        for slot, entry in zip(range(first, last + 1), entries):
            names[slot] = entry
    slots[edge] = [names.get(slot) for slot in range(1, max(names) + 1)]

# Region table: macro -> (strip low, strip high, pin side)
strips = {}
for bounds, contents in (row[:2] for row in table_rows("Region (die y, um)")):
    low, high = map(float, re.fullmatch(r"(\d+) to (\d+)", bounds).groups())
    found = re.match(r"strip \w+, pins (north|south): (.*)", contents)
    if not found:
        continue
    for name in re.split(r", ", found.group(2).split(", with")[0]):
        strips[name.strip()] = (low, high, found.group(1))

# The database
db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = tech.getManufacturingGrid()
print(f"check_floorplan: {options.odb}")


def um(value):
    return value / dbu


def overlaps(box, low_x, low_y, high_x, high_y):
    return box.xMax() > low_x and box.xMin() < high_x and box.yMax() > low_y and box.yMin() < high_y


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if inst.getMaster().isCore()]
placed_cells = [inst for inst in cells if inst.isPlaced()]

# Die, core and the flow's settings
die, core = block.getDieArea(), block.getCoreArea()
result("die", (die.xMin(), die.yMin(), die.xMax(), die.yMax()) == (0, 0, round(die_size * dbu), round(die_size * dbu)),
       f"{um(die.xMax()):g} x {um(die.yMax()):g} um (spec {die_size:g} square)")
row_height = max((row.getSite().getHeight() for row in block.getRows()), default=0)
site_width = max((row.getSite().getWidth() for row in block.getRows()), default=0)
core_ok = all(abs(um(value) - target) < um(max(row_height, site_width)) for value, target in
              zip((core.xMin(), core.yMin(), core.xMax(), core.yMax()), (core_low, core_low, core_high, core_high)))
result("core", core_ok, f"({um(core.xMin()):g}, {um(core.yMin()):g}) to ({um(core.xMax()):g}, {um(core.yMax()):g}), "
       f"spec {core_low:g} to {core_high:g} within a site")
flow_keepout = [float(value) for value in setting("keepout").split()]
result("settings/keepout", flow_keepout == [keepout_low, keepout_low, keepout_high, keepout_high],
       f"flow {flow_keepout}, spec {keepout_low:g} to {keepout_high:g}")
flow_channel = float(setting("channel_min"))
result("settings/channel", flow_channel >= channel_min, f"flow {flow_channel:g} um, spec at least {channel_min:g}")

# Routing layers
levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
flow_top = setting("max_routing_layer")
result("settings/top_layer", flow_top in levels and levels[flow_top] <= levels[top_layer],
       f"flow routes signals up to {flow_top}, the limit is {top_layer}")
keepout = [round(value * dbu) for value in (keepout_low, keepout_low, keepout_high, keepout_high)]


def touches_keepout(x_low, y_low, x_high, y_high):
    return x_high >= keepout[0] and x_low <= keepout[2] and y_high >= keepout[1] and y_low <= keepout[3]


# One pass over the signal wiring, for the top layer and the keep-out
high_signal, wired = {}, set()
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            if layer.getType() == "ROUTING" and levels[layer.getName()] > levels[top_layer]:
                high_signal[net.getName()] = layer.getName()
    # Shapes as the router drew them, patches included, for the keep-out
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            if box.xMax() > keepout[0] and box.xMin() < keepout[2] and box.yMax() > keepout[1] and box.yMin() < keepout[3]:
                wired.add(net.getName())
result("routing/top_layer", not high_signal, f"signal wires above {top_layer}: {some(high_signal) or 'none'}")
high_supply = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and levels[layer.getName()] > levels[top_supply_layer]:
                high_supply.add(net.getName())
result("routing/top_supply_layer", not high_supply, f"supply wires above {top_supply_layer}: {some(high_supply) or 'none'}")

# Utilization
core_area = core.dx() * core.dy()
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if not inst.getMaster().isFiller())
utilization = 100.0 * (macro_area + cell_area) / core_area
# A placed database is held to 70% instead, because repair and the clock tree
# add 10 to 16 points to the starting figure.
placed = len(placed_cells) == len(cells) and cells
ceiling = 70.0 if placed else start_utilization
result("utilization", utilization <= ceiling,
       f"{utilization:.1f}% of the core ({um(um(cell_area)) / 1e6:.3f} mm2 of cells, {um(um(macro_area)) / 1e6:.3f} mm2 of macros), "
       f"at most {ceiling:g}% {'once placed' if placed else 'at the start'}")

# Keep-out
inside = [inst.getName() for inst in instances if not inst.getMaster().isPad() and overlaps(inst.getBBox(), *keepout)]
result("keepout/instances", not inside, f"instances in the keep-out: {some(inside) or 'none'}")
rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *keepout)]
result("keepout/rows", not rows, f"rows in the keep-out: {some(rows) or 'none'}")
straps = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, *keepout):
                straps.add(net.getName())
result("keepout/straps", not straps, f"supply nets with shapes in the keep-out: {some(straps) or 'none'}")
result("keepout/wires", not wired, f"signal nets routed through the keep-out: {some(wired) or 'none'}")
hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()
        and (blockage.getBBox().xMin(), blockage.getBBox().yMin(), blockage.getBBox().xMax(), blockage.getBBox().yMax()) == tuple(keepout)]
result("keepout/blockage", bool(hard), "a hard placement blockage covers it" if hard else "no hard placement blockage covers it")
covered = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if (obstruction.getBBox().xMin(), obstruction.getBBox().yMin(), obstruction.getBBox().xMax(),
               obstruction.getBBox().yMax()) == tuple(keepout)}
open_layers = [name for name in levels if name not in covered]
result("keepout/obstruction", not open_layers, f"routing layers without an obstruction there: {some(open_layers) or 'none'}")

# Pads, by the slot table
supply_kind = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
port_of = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            port_of[iterm.getInst().getName()] = bterm.getName()


def edge_of(box):
    if box.yMax() <= core.yMin():
        return "south"
    if box.yMin() >= core.yMax():
        return "north"
    if box.xMax() <= core.xMin():
        return "west"
    if box.xMin() >= core.xMax():
        return "east"
    return None


ring = {edge: [] for edge in slots}
for inst in instances:
    master = inst.getMaster().getName()
    if inst.getMaster().isPad() and (master.startswith("sg13g2_IOPad") or master == "sg13g2_Corner"):
        edge = edge_of(inst.getBBox())
        if edge is None:
            continue
        along = inst.getBBox().xMin() if edge in ("south", "north") else inst.getBBox().yMin()
        ring[edge].append((along, inst))
for edge, expected in slots.items():
    members = [inst for _, inst in sorted(ring[edge], key=lambda pair: pair[0])]
    pads = [inst for inst in members if inst.getMaster().getName() != "sg13g2_Corner"]
    found = []
    for inst in pads:
        master = inst.getMaster().getName()
        found.append(supply_kind.get(master) or port_of.get(inst.getName(), f"({inst.getName()})"))
    wrong = [f"{edge[0].upper()}{slot + 1} has {have}, wants {want}" for slot, (have, want) in enumerate(zip(found, expected))
             if not (have == want or want == "supply" and have in supply_kind.values())]
    if len(found) != len(expected):
        wrong.append(f"{len(found)} pads for {len(expected)} slots")
    result(f"pads/{edge}", not wrong, some(wrong) or f"{len(found)} pads in slot order")
    tight = []
    for index, inst in enumerate(members):
        if inst.getMaster().getName() not in supply_kind:
            continue
        for neighbour in members[index - 1:index] + members[index + 1:index + 2]:
            this, other = inst.getBBox(), neighbour.getBBox()
            gap = (max(this.xMin(), other.xMin()) - min(this.xMax(), other.xMax()) if edge in ("south", "north")
                   else max(this.yMin(), other.yMin()) - min(this.yMax(), other.yMax()))
            if um(gap) < filler_min:
                tight.append(f"{inst.getName()} to {neighbour.getName()} {um(gap):g} um")
    result(f"pads/{edge}/filler", not tight, f"supply pads closer than {filler_min:g} um to a neighbour: {some(tight) or 'none'}")

# Macros, by the region table
halo = float(setting("macro_halo"))
side_halo = float(setting("macro_side_halo"))
by_name = {}
for inst in macros:
    found = re.search(r"u_(gamma|state)_(\d)\.u_sram$|u_(position)\.u_sram$", inst.getName())
    if found:
        by_name[f"{found.group(1)} {found.group(2)}" if found.group(1) else found.group(3)] = inst
result("macros/count", set(by_name) == set(strips) and len(macros) == len(strips),
       f"{len(macros)} macros, the region table places {len(strips)}: {some(sorted(strips))}")
for name, (low, high, side) in sorted(strips.items()):
    inst = by_name.get(name)
    if inst is None:
        result(f"macros/{name}", False, "not in the database")
        continue
    box = inst.getBBox()
    problems = []
    if inst.getOrient() not in ("R0", "MX"):
        problems.append(f"orientation {inst.getOrient()}")
    pins = [rect for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")
            for _, rect in iterm.getGeometries()]
    middle = sum((rect.yMin() + rect.yMax()) / 2 for rect in pins) / max(len(pins), 1)
    facing = "north" if middle > (box.yMin() + box.yMax()) / 2 else "south"
    if facing != side:
        problems.append(f"pins face {facing}")
    if um(box.yMin()) < low - um(grid) or um(box.yMax()) > high + um(grid):
        problems.append(f"y {um(box.yMin()):g} to {um(box.yMax()):g} leaves the strip")
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        problems.append("outside the core")
    if overlaps(box, *keepout):
        problems.append("in the keep-out")
    if box.xMin() % grid or box.yMin() % grid:
        problems.append("off the manufacturing grid")
    if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"status {inst.getPlacementStatus()}")
    result(f"macros/{name}", not problems,
           some(problems) or f"{inst.getOrient()}, pins {facing}, y {um(box.yMin()):g} to {um(box.yMax()):g} in {low:g} to {high:g}")

strip_b = sorted((by_name[name].getBBox() for name, (low, _, _) in strips.items() if low == strips["position"][0] and name in by_name),
                 key=lambda box: box.xMin())
gaps = [um(right.xMin() - left.xMax()) for left, right in zip(strip_b, strip_b[1:])]
result("macros/channel", bool(gaps) and min(gaps) >= channel_min, f"strip B gaps {gaps} um, at least {channel_min:g}")

# The full halo on the pin edge, the side halo on the other three
crowded = []
for inst in macros:
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    middle = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / max(len(pins), 1)
    north = middle > (box.yMin() + box.yMax()) / 2
    below = (side_halo if north else halo) * dbu
    above = (halo if north else side_halo) * dbu
    reach = [box.xMin() - side_halo * dbu, box.yMin() - below, box.xMax() + side_halo * dbu, box.yMax() + above]
    near = [cell.getName() for cell in placed_cells if overlaps(cell.getBBox(), *reach)]
    crowded += [f"{cell} by {inst.getName()}" for cell in near]
result("macros/halo", not crowded,
       f"cells within {halo:g} um of a macro's pin edge or {side_halo:g} um of its other edges: {some(crowded) or 'none'}")

cut_layers = {layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"}
unreached = []
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        vias = [box for swire in (net.getSWires() if net else []) for box in swire.getWires() if box.isVia()]
        lower = [box for box in vias if (box.getBlockVia() or box.getTechVia()).getBottomLayer().getName() == "Metal4"]
        for layer, rect in iterm.getGeometries():
            if layer.getName() != "Metal4":
                continue
            if not any(box.xMax() > rect.xMin() and box.xMin() < rect.xMax() and box.yMax() > rect.yMin()
                       and box.yMin() < rect.yMax() for box in lower):
                unreached.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                break
result("macros/supply", not unreached, f"supply pins with a Metal4 stripe that no grid via reaches: {some(unreached) or 'none'}")

# Region densities, reported only
for bounds, contents in (row[:2] for row in table_rows("Region (die y, um)")):
    low, high = (round(float(value) * dbu) for value in re.fullmatch(r"(\d+) to (\d+)", bounds).groups())
    room = sum(row.getBBox().dx() * (min(row.getBBox().yMax(), high) - max(row.getBBox().yMin(), low))
               for row in block.getRows() if row.getBBox().yMax() > low and row.getBBox().yMin() < high)
    used = sum(cell.getMaster().getWidth() * cell.getMaster().getHeight() for cell in placed_cells
               if low <= (cell.getBBox().yMin() + cell.getBBox().yMax()) / 2 < high and not cell.getMaster().isFiller())
    share = f"{100.0 * used / room:.1f}% of {um(um(room)) / 1e6:.3f} mm2 of rows" if room else "no rows"
    print(f"INFO region {bounds}: {share} ({contents.split(':')[0]})")

# Scan chains
scan_flops = [inst for inst in cells if inst.getMaster().findMTerm("SCD") is not None]
if options.skip_scan is not None:
    if len(re.findall(r"\w{2,}", options.skip_scan)) < 3:
        result("scan", False, "a skip needs a written reason of three words or more")
    else:
        print(f"SKIP scan: {options.skip_scan}")
elif not scan_flops:
    result("scan", False, "not run: the database holds no scan flops yet")
else:
    def follow(net, seen, latched=False):
        """Scan pins and chain ends reached from a net through buffers, inverters and
        latches, each with whether a latch lies on the way."""
        found = []
        for iterm in net.getITerms() if net else []:
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            # A functional load of the same cell must not hide its scan pin.
            scan_pin = pin == "SCD" or (pin == "A1" and re.match(r"u_scan_out_mux_\d+$", inst.getName()))
            passing = re.match(r"sg13g2_(buf|inv|dlygate)", master) or (master.startswith("sg13g2_dllrq") and pin == "D")
            if not iterm.isInputSignal() or not (scan_pin or passing) or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            if pin == "SCD" and inst.getMaster().findMTerm("SCD") is not None:
                found.append((inst, latched))
            elif pin == "A1" and re.match(r"u_scan_out_mux_\d+$", inst.getName()):
                found.append((inst, latched))
            elif passing:
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        found += follow(output.getNet(), seen, latched or master.startswith("sg13g2_dllrq"))
        return found

    def clock_root(inst):
        """The net at the top of a register's clock, above buffers, inverters and clock gates."""
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            driver = net.getFirstOutput() if net else None
            if driver is None or not re.match(r"sg13g2_(buf|inv|slgcp|lgcp)", driver.getInst().getMaster().getName()):
                break
            net = (driver.getInst().findITerm("CLK") or driver.getInst().findITerm("A")).getNet()
        return net.getName() if net else None

    chains, problems, unlatched = [], [], []
    for bit in range(chain_count):
        port = block.findBTerm(f"pix_data[{bit}]")
        pads = [iterm.getInst() for iterm in port.getNet().getITerms()
                if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad")] if port else []
        start = pads[0].findITerm("p2c").getNet() if pads else None
        chain, seen = [], set()
        step = follow(start, seen)
        while True:
            if not step:
                problems.append(f"chain {bit} from pix_data[{bit}] reaches no scan output")
                break
            if len(step) > 1:
                problems.append(f"chain {bit} forks at {some(inst.getName() for inst, _ in step)}")
                break
            inst, latched = step[0]
            if inst.getName().startswith("u_scan_out_mux_"):
                chains.append(chain)
                break
            if chain and clock_root(chain[-1]) != clock_root(inst) and not latched:
                unlatched.append(f"chain {bit} {chain[-1].getName()} to {inst.getName()}")
            chain.append(inst)
            step = follow(inst.findITerm("Q").getNet(), seen)
    lengths = [len(chain) for chain in chains]
    result("scan/count", len(chains) == chain_count and not problems,
           f"{len(chains)} chains, {chain_count} wanted" + (f"; {some(problems)}" if problems else ""))
    result("scan/balance", bool(lengths) and max(lengths) - min(lengths) <= 4,
           f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, within 4 flops")
    stage_one = [inst.getName() for inst in scan_flops if "stage1" in inst.getName()]
    result("scan/synchronizers", not stage_one, f"synchronizer first stages made scan flops: {some(stage_one) or 'none'}")
    result("scan/lockup", not unlatched, f"tree changes without a lockup latch: {some(unlatched) or 'none'}")

print(f"check_floorplan: {len(failures)} failed" + (f" ({some(failures, 10)})" if failures else ""))
sys.exit(1 if failures else 0)
