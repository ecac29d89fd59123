# Pinout of a routed comal_odc: every bond pad with its slot, port and function in each mode

import argparse
import csv
import io
import re
import sys
from pathlib import Path

import odb

from scan_chains import trace

PADS_PER_EDGE = 24
EDGES = ("west", "south", "north", "east")
SUPPLIES = {"VDD": "core supply", "VSS": "core ground", "IOVDD": "I/O supply", "IOVSS": "I/O ground"}
SRAMS = ("gamma 0", "gamma 1", "gamma 2", "state 0", "state 1", "state 2", "position")
BIST_OUTPUTS = ["BIST done", "BIST pass"] + [f"BIST fail, {name}" for name in SRAMS]
FIXED = {
    # port: (func, scan, bist)
    "pix_de": ("word valid", "word valid", "not used"),
    "pix_vsync": ("vertical blanking", "vertical blanking", "not used"),
    "pix_clk": ("pixel clock", "not used, trees on core_clk", "not used, trees on core_clk"),
    "core_clk": ("core clock", "scan clock of every tree", "clock of every tree"),
    "out_clk": ("output clock", "not used, trees on core_clk", "not used, trees on core_clk"),
    "rst_n": ("chip reset, active low", "reset of every flop, active low", "chip reset, BIST starts on release"),
    "test_mode[0]": ("mode strap, low (or both high)", "mode strap, high", "mode strap, low"),
    "test_mode[1]": ("mode strap, low (or both high)", "mode strap, low", "mode strap, high"),
    "scan_en": ("held low", "scan shift enable", "held low"),
    "out_valid": ("beat valid", "beat valid", "beat valid"),
    "out_clk_fwd": ("forwarded output clock", "forwarded core_clk", "forwarded core_clk"),
}


def functions(port, scan_ins, scan_outs):
    if port in SUPPLIES:
        return (SUPPLIES[port],) * 3
    if port in FIXED:
        return FIXED[port]
    bit = int(re.fullmatch(r"\w+\[(\d+)\]", port).group(1))
    if port.startswith("pix_data["):
        func = f"{('red', 'green', 'blue')[bit // 8]} bit {bit % 8}"
        scan = f"scan-in of chain {scan_ins[port]}" if port in scan_ins else func
        return func, scan, "not used"
    lane, field = divmod(bit, 15)
    if field >= 7:
        func = f"lane {lane} code bit {field - 7}"
    elif field >= 3:
        func = f"lane {lane} amplitude bit {field - 3}"
    else:
        func = f"lane {lane} width bit {field}"
    scan = f"scan-out of chain {scan_outs[port]}" if port in scan_outs else func
    bist = BIST_OUTPUTS[bit] if bit < len(BIST_OUTPUTS) else func
    return func, scan, bist


parser = argparse.ArgumentParser(prog="pinout")
parser.add_argument("odb", nargs="?", default="build/comal_odc/6_final.odb")
parser.add_argument("--out", type=Path, action="append", default=[], help="CSV file to write, can be repeated")
parser.add_argument("--check", type=Path, help="fail unless this CSV file holds exactly the pinout of the database")
options = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, options.odb)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"pinout: FAIL, {options.odb} holds no design")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

chains, problems = trace(block)
if problems:
    for problem in problems[:10]:
        print(f"  {problem}")
    sys.exit("pinout: FAIL, the scan chains do not trace")
scan_ins = {record["scan_in"]: chain for chain, record in chains.items()}
scan_outs = {record["scan_out"]: chain for chain, record in chains.items()}

# Bond pads by edge
# place_bondpad names each bond pad after its pad cell.
edges = {edge: [] for edge in EDGES}
for bond in block.getInsts():
    if not bond.getName().startswith("IO_BOND_"):
        continue
    pad = block.findInst(bond.getName().removeprefix("IO_BOND_"))
    net = bond.getITerms()[0].getNet() if bond.getITerms() else None
    bterms = net.getBTerms() if net else []
    if pad is None or len(bterms) != 1:
        sys.exit(f"pinout: FAIL, {bond.getName()} has no pad cell or no port")
    box = bond.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    gaps = {"west": x - die.xMin(), "south": y - die.yMin(), "north": die.yMax() - y, "east": die.xMax() - x}
    edge = min(gaps, key=gaps.get)
    edges[edge].append((y if edge in ("west", "east") else x, x / dbu, y / dbu, pad, bterms[0]))

rows = []
for edge in EDGES:
    if len(edges[edge]) != PADS_PER_EDGE:
        sys.exit(f"pinout: FAIL, {len(edges[edge])} bond pads on the {edge} edge, {PADS_PER_EDGE} wanted")
    # Slots run south to north on the west and east edges, west to east on the others.
    for slot, (_, x, y, pad, bterm) in enumerate(sorted(edges[edge], key=lambda entry: entry[0]), start=1):
        port = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            direction = bterm.getSigType().lower()
        else:
            direction = bterm.getIoType().lower()
        rows.append([edge, slot, f"{x:.1f}", f"{y:.1f}", pad.getMaster().getName(), port, direction,
                     *functions(port, scan_ins, scan_outs)])

text = io.StringIO()
writer = csv.writer(text, lineterminator="\n")
writer.writerow(["edge", "slot", "x_um", "y_um", "pad_cell", "port", "direction", "func", "scan", "bist"])
writer.writerows(rows)
for path in options.out:
    path.write_text(text.getvalue())
    print(f"pinout: wrote {len(rows)} pads to {path}")
if options.check is not None:
    if not options.check.is_file():
        sys.exit(f"pinout: FAIL, no {options.check} to compare with")
    written = options.check.read_text().splitlines()
    wanted = text.getvalue().splitlines()
    if written != wanted:
        differing = [pair for pair in zip(wanted, written) if pair[0] != pair[1]]
        for line, found in differing[:5]:
            print(f"  database: {line}\n  {options.check}: {found}")
        if len(written) != len(wanted):
            print(f"  {len(written)} lines in {options.check}, {len(wanted)} wanted")
        sys.exit(f"pinout: FAIL, {options.check} differs from the pinout of {options.odb}")
    print(f"pinout: {options.check} matches the database")
