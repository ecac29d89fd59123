#!/usr/bin/env python3
"""Metal fill of the comal_odc GDS or of a window of it, and what it adds to the extracted net capacitance."""

import argparse
import ast
import csv
import gzip
import re
import statistics
import sys

FILL_DATATYPE = 22


def fail(text):
    print("ERROR: " + text, file=sys.stderr, flush=True)
    sys.exit(1)


# The metal fill layers are read from the fill script itself, so that the two
# cannot drift apart.
def fill_layers(script):
    with open(script) as source:
        tree = ast.parse(source.read())
    for node in ast.walk(tree):
        if isinstance(node, ast.Assign) and any(isinstance(target, ast.Name) and target.id == "metals" for target in node.targets):
            names = [key.value for key in node.value.keys]
            numbers = [value.elts[0].value for value in node.value.values]
            return dict(zip(names, numbers))
    fail("{} assigns no metals table".format(script))


def parse_window(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        fail("a window is x_low,y_low,x_high,y_high in um, not {}".format(text))
    return values


# Shapes
def write_shapes(arguments):
    import klayout.db as kdb

    layers = fill_layers(arguments.fill_script)
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if arguments.window:
        window = kdb.DBox(*parse_window(arguments.window)).to_itype(layout.dbu)
    else:
        window = top.bbox()
    where = arguments.window or "the whole layout"

    lines = ["# fill of {} touching {}, in um".format(arguments.gds, where)]
    print("{:10s} {:>7s} {:>9s} {:>8s}".format("layer", "shapes", "fill um2", "in window"))
    for name, number in layers.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            fail("{} has no {} fill ({}/{})".format(arguments.gds, name, number, FILL_DATATYPE))
        count = 0
        area = 0
        # Every shape that touches the window is taken whole.
        shapes = top.begin_shapes_rec_overlapping(index, window)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_box():
                fail("{} fill holds a {} at {}".format(name, shape, shape.bbox().transformed(shapes.trans())))
            box = shape.box.transformed(shapes.trans())
            lines.append("{} {:.3f} {:.3f} {:.3f} {:.3f}".format(
                name, *(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top))))
            count += 1
            area += (box & window).area()
            shapes.next()
        share = 100.0 * area / window.area()
        print("{:10s} {:7d} {:9.0f} {:7.1f}%".format(name, count, area * layout.dbu ** 2, share))
    total = len(lines) - 1
    if total == 0:
        fail("no fill shape in {}".format(where))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("{} fill shapes written to {}".format(total, arguments.out))


# SPEF totals
def spef_totals(path):
    opener = gzip.open if path.endswith(".gz") else open
    names = {}
    totals = {}
    unit = None
    with opener(path, "rt") as spef:
        in_names = False
        for line in spef:
            if line.startswith("*D_NET"):
                in_names = False
                _, name, value = line.split()
                totals[names.get(name, name)] = float(value)
            elif line.startswith("*C_UNIT"):
                number, scale = line.split()[1:3]
                unit = float(number) * {"FF": 1.0, "PF": 1e3}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*PORTS"):
                in_names = False
            elif in_names and line.startswith("*"):
                key, _, name = line.strip().partition(" ")
                names[key] = name
    if unit is None or not totals:
        fail("{} holds no capacitance unit or no net".format(path))
    return {name: value * unit for name, value in totals.items()}


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Comparison
def compare(arguments):
    with open(arguments.nets) as table:
        rows = list(csv.DictReader(table))
    if not rows:
        fail("{} lists no net".format(arguments.nets))
    before = {unescape(name): value for name, value in spef_totals(arguments.before).items()}
    after = {unescape(name): value for name, value in spef_totals(arguments.after).items()}

    groups = {"wholly": [], "mostly": []}
    missing = 0
    for row in rows:
        name = unescape(row["net"])
        inside = float(row["inside"])
        if inside < arguments.mostly:
            continue
        if name not in before or name not in after:
            missing += 1
            continue
        record = (name, before[name], after[name], row["layers"])
        groups["mostly"].append(record)
        if inside >= 0.999:
            groups["wholly"].append(record)
    if missing:
        fail("{} nets of the window are missing from a SPEF".format(missing))

    changed = sum(1 for name in before if name in after and abs(after[name] - before[name]) > 1e-6)
    print("nets in both SPEFs {}, nets whose capacitance changed {}".format(len(set(before) & set(after)), changed))
    if changed == 0:
        fail("no net changed its capacitance, so the fill shapes were not seen by the extraction")

    header = "{:24s} {:>6s} {:>9s} {:>8s} {:>8s} {:>8s} {:>8s} {:>8s} {:>8s} {:>8s} {:>9s}".format(
        "nets", "count", "base fF", "sum %", "med %", "p90 %", "max %", "med fF", "p90 fF", "max fF",
        "over {:g}%".format(arguments.margin))
    lines = [header]
    for label, records in groups.items():
        by_mix = {"all": records}
        for record in records:
            by_mix.setdefault(record[3], []).append(record)
        for mix, chosen in sorted(by_mix.items(), key=lambda item: (item[0] != "all", -len(item[1]))):
            if len(chosen) < arguments.min_group and mix != "all":
                continue
            relative = [100.0 * (new - old) / old for _, old, new, _ in chosen if old > 0]
            absolute = [new - old for _, old, new, _ in chosen]
            base_sum = sum(old for _, old, _, _ in chosen)
            lines.append("{:24s} {:6d} {:9.2f} {:8.2f} {:8.2f} {:8.2f} {:8.2f} {:8.3f} {:8.3f} {:8.3f} {:9d}".format(
                "{} {}".format(label, mix), len(chosen), statistics.median([old for _, old, _, _ in chosen]),
                100.0 * sum(absolute) / base_sum, statistics.median(relative), percentile(relative, 0.9), max(relative),
                statistics.median(absolute), percentile(absolute, 0.9), max(absolute),
                sum(1 for value in relative if value > arguments.margin)))
    worst = sorted(groups["mostly"], key=lambda record: (record[2] - record[1]) / record[1] if record[1] > 0 else 0)[-5:]
    lines.append("")
    lines.append("largest relative increases:")
    for name, old, new, mix in reversed(worst):
        lines.append("  {:50s} {:8.3f} -> {:8.3f} fF  {:+6.1f}%  {}".format(name, old, new, 100.0 * (new - old) / old, mix))
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    shapes = commands.add_parser("shapes", help="write the metal fill shapes that touch a window")
    shapes.add_argument("--gds", default="build/release2/6_final.gds")
    shapes.add_argument("--fill-script", default="flow/scripts/gds_finish.py")
    shapes.add_argument("--window", help="x_low,y_low,x_high,y_high in um, the whole layout when left out")
    shapes.add_argument("--out", required=True)
    difference = commands.add_parser("compare", help="capacitance of the window's nets in two SPEFs")
    difference.add_argument("--nets", required=True, help="net table written by fill_window.tcl")
    difference.add_argument("--before", required=True)
    difference.add_argument("--after", required=True)
    difference.add_argument("--mostly", type=float, default=0.5, help="least share of a net's wire inside the window")
    difference.add_argument("--min-group", type=int, default=20)
    difference.add_argument("--margin", type=float, default=12.0, help="capacitance margin of sign-off in %%")
    difference.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.command == "shapes":
        write_shapes(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
