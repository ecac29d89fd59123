# Scan chains of a routed comal_odc, traced through its database from the scan-out pads back to the scan-in pads

import argparse
import csv
import re
import sys
from pathlib import Path

import odb

CHAINS = 8
PASSING = re.compile(r"sg13g2_(buf|dlygate|inv)")
CLOCK_PASSING = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)")
TREES = {"u_pad_core_clk": "core", "u_pix_clock_mux.u_mux": "pix", "u_out_clock_mux.u_mux": "out"}


class TraceError(Exception):
    pass


def input_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        raise TraceError(f"{pin} of {inst.getName()} is open")
    return net


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        raise TraceError(f"net {net.getName()} has {len(outputs)} drivers")
    return outputs[0]


def through_buffers(net):
    """The first driver above a net that is no buffer, delay cell or inverter,
    and whether the cells passed invert."""
    inverted = False
    for _ in range(64):
        iterm = driver(net)
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if not PASSING.match(master):
            return iterm, inverted
        inverted ^= master.startswith("sg13g2_inv")
        net = input_net(inst, "A")
    raise TraceError(f"more than 64 buffers above net {net.getName()}")


def pad_port(inst):
    """Port on the pad pin of a pad cell, or None."""
    iterm = inst.findITerm("pad")
    bterms = iterm.getNet().getBTerms() if iterm and iterm.getNet() else []
    return bterms[0].getName() if len(bterms) == 1 else None


def tree(inst, pin):
    """Clock tree of a clock pin, named by the root above its buffers and clock gates,
    with _falling added behind an odd number of inverters."""
    cell = inst.getName()
    net = input_net(inst, pin)
    inverted = False
    for _ in range(64):
        root = driver(net)
        inst = root.getInst()
        master = inst.getMaster().getName()
        if not CLOCK_PASSING.match(master):
            name = TREES.get(inst.getName(), inst.getName())
            return f"{name}_falling" if inverted else name
        inverted ^= master.startswith("sg13g2_inv")
        net = input_net(inst, "CLK" if inst.findITerm("CLK") else "A")
    raise TraceError(f"clock of {cell} has no root within 64 cells")


def trace_chain(mux):
    """Cells from the scan-in pad to a scan-out mux, in shift order."""
    cells = []
    links = []
    seen = set()
    net = input_net(mux, "A1")
    while True:
        iterm, inverted = through_buffers(net)
        links.append(inverted)
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if inst.getName() in seen:
            raise TraceError(f"the chain closes a loop at {inst.getName()}")
        seen.add(inst.getName())
        if master.isPad() and pin == "p2c":
            scan_in = pad_port(inst)
            break
        if master.findMTerm("SCD") is not None and pin == "Q":
            cells.append({"inst": inst, "kind": "flop", "tree": tree(inst, "CLK")})
            net = input_net(inst, "SCD")
        elif master.getName().startswith("sg13g2_dllrq") and pin == "Q":
            cells.append({"inst": inst, "kind": "lockup", "tree": tree(inst, "GATE_N")})
            net = input_net(inst, "D")
        else:
            raise TraceError(f"{inst.getName()} ({master.getName()}) drives the chain from pin {pin}")
    cells.reverse()
    links.reverse()

    # Polarity of each cell's data against the scan-in pad
    inverted = False
    for cell, link in zip(cells, links):
        inverted ^= link
        cell["inverted"] = inverted
    return scan_in, cells, inverted ^ links[-1]


def trace(block):
    """Every chain that ends on an out_data pad through a mux, by scan-in bit."""
    problems = []
    chains = {}
    scan_en = None
    for inst in block.getInsts():
        if inst.getMaster().isPad() and pad_port(inst) == "scan_en":
            scan_en = (inst.getName(), "p2c")
    if scan_en is None:
        problems.append("no scan_en pad")

    for inst in block.getInsts():
        port = pad_port(inst) if inst.getMaster().isPad() else None
        if not port or not port.startswith("out_data["):
            continue
        try:
            last, out_inverted = through_buffers(input_net(inst, "c2p"))
            mux = last.getInst()
            if not (mux.getMaster().getName().startswith("sg13g2_mux2") and last.getMTerm().getName() == "X"):
                continue
            scan_in, cells, inverted = trace_chain(mux)
        except TraceError as error:
            problems.append(f"{port}: {error}")
            continue
        found = re.fullmatch(r"pix_data\[(\d+)\]", scan_in or "")
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        if not found or not flops:
            problems.append(f"{port}: the mux {mux.getName()} leads back to {scan_in or 'no port'} "
                            f"through {len(flops)} flops")
            continue
        chain = int(found.group(1))
        if chain in chains:
            problems.append(f"{port}: pix_data[{chain}] already starts the chain to {chains[chain]['scan_out']}")
            continue
        chains[chain] = {"scan_in": scan_in, "scan_out": port, "cells": cells, "inverted": inverted ^ out_inverted}

    # Shift enable of every chained flop
    for chain, record in sorted(chains.items()):
        for cell in record["cells"]:
            if cell["kind"] != "flop":
                continue
            try:
                source, inverted = through_buffers(input_net(cell["inst"], "SCE"))
            except TraceError as error:
                problems.append(f"chain {chain}: SCE of {cell['inst'].getName()}: {error}")
                continue
            if (source.getInst().getName(), source.getMTerm().getName()) != scan_en or inverted:
                problems.append(f"chain {chain}: SCE of {cell['inst'].getName()} is not scan_en")

    # A lockup latch at every change of tree, gated by the launching flop's clock
    for chain, record in sorted(chains.items()):
        previous = None
        latch = None
        for cell in record["cells"]:
            if cell["kind"] == "lockup":
                if previous is None or cell["tree"] != previous["tree"]:
                    problems.append(f"chain {chain}: {cell['inst'].getName()} is not gated by the clock "
                                    f"of the flop before it")
                latch = cell
                continue
            if previous is not None and cell["tree"] != previous["tree"] and latch is None:
                problems.append(f"chain {chain}: no lockup latch between {previous['inst'].getName()} "
                                f"and {cell['inst'].getName()}")
            previous = cell
            latch = None

    chained = {cell["inst"].getName() for record in chains.values() for cell in record["cells"]}
    loose = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().findMTerm("SCD") is not None and inst.getName() not in chained]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains start at pix_data{sorted(chains)}, {CHAINS} wanted from pix_data[0] on")
    return chains, problems


def compare_record(chains, path):
    """Disagreements between the traced chains and the chain record of the placement stage."""
    recorded = {}
    with open(path) as record:
        for row in csv.DictReader(record, delimiter="\t"):
            recorded.setdefault(int(row["chain"]), []).append((row["instance"], row["tree"]))
    problems = []
    for chain in sorted(set(recorded) | set(chains)):
        traced = [(cell["inst"].getName(), cell["kind"] if cell["kind"] == "lockup" else cell["tree"])
                  for cell in chains.get(chain, {}).get("cells", [])]
        listed = recorded.get(chain, [])
        if traced == listed:
            continue
        position = next((index for index, pair in enumerate(zip(traced, listed)) if pair[0] != pair[1]),
                        min(len(traced), len(listed)))
        found, wanted = (" ".join(cells[position]) if position < len(cells) else "the end"
                         for cells in (traced, listed))
        problems.append(f"chain {chain} differs from the record at position {position}: "
                        f"traced {found}, recorded {wanted}")
    return problems


def main():
    parser = argparse.ArgumentParser(prog="scan_chains")
    parser.add_argument("odb", nargs="?", default="build/comal_odc/6_final.odb")
    parser.add_argument("--record", type=Path, help="chain record of the placement stage to compare with")
    parser.add_argument("--out", type=Path, help="folder for comal_odc_scan_chains.csv and comal_odc_scan_summary.csv")
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"scan_chains: FAIL, {options.odb} holds no design")
    chains, problems = trace(block)
    if options.record is not None:
        if not options.record.is_file():
            problems.append(f"no chain record {options.record}")
        else:
            problems += compare_record(chains, options.record)

    summary = []
    for chain, record in sorted(chains.items()):
        cells = record["cells"]
        summary.append({"chain": chain, "scan_in": record["scan_in"], "scan_out": record["scan_out"],
                        "length": sum(cell["kind"] == "flop" for cell in cells),
                        "lockups": sum(cell["kind"] == "lockup" for cell in cells),
                        "inverted": "yes" if record["inverted"] else "no"})
    print(f"{'chain':>5}  {'scan-in':<12} {'scan-out':<12} {'length':>6} {'lockups':>7}  inverted")
    for row in summary:
        print(f"{row['chain']:>5}  {row['scan_in']:<12} {row['scan_out']:<12} {row['length']:>6} "
              f"{row['lockups']:>7}  {row['inverted']}")

    if options.out is not None:
        options.out.mkdir(parents=True, exist_ok=True)
        with open(options.out / "comal_odc_scan_summary.csv", "w", newline="") as table:
            writer = csv.DictWriter(table, fieldnames=list(summary[0]) if summary else ["chain"])
            writer.writeheader()
            writer.writerows(summary)
        with open(options.out / "comal_odc_scan_chains.csv", "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["chain", "position", "instance", "cell", "kind", "tree", "inverted"])
            for chain, record in sorted(chains.items()):
                for position, cell in enumerate(record["cells"]):
                    inst = cell["inst"]
                    # The netlist spells the database's escaped brackets plainly.
                    writer.writerow([chain, position, inst.getName().replace("\\", ""), inst.getMaster().getName(),
                                     cell["kind"], cell["tree"], "yes" if cell["inverted"] else "no"])

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"scan_chains: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        sys.exit(1)
    lengths = [row["length"] for row in summary]
    print(f"scan_chains: PASS, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(row['lockups'] for row in summary)} lockup latches")


if __name__ == "__main__":
    main()
