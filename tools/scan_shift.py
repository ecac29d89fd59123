#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed comal_odc netlist in Icarus."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]
BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.v"
CHAINS = 8

build = Path(os.environ.get("COMAL_BUILD", "build/comal_odc"))
parser = argparse.ArgumentParser(prog="scan_shift")
parser.add_argument("--odb", type=Path, default=build / "4_place.odb")
parser.add_argument("--chains", type=Path, default=build / "scan_chains.txt")
parser.add_argument("--netlist", type=Path, help="simulate this netlist instead of one written from the database")
parser.add_argument("--work", type=Path, default=build / "scan_shift")
parser.add_argument("--bits", type=int, default=128)
parser.add_argument("--timeout", type=int, default=3600)
options = parser.parse_args()


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


options.work.mkdir(parents=True, exist_ok=True)

# Chain lengths in flops
if not options.chains.is_file():
    fail(f"no chain record {options.chains}")
lengths = [0] * CHAINS
falling = 0
for line in options.chains.read_text().splitlines()[1:]:
    chain, _, _, tree = line.split("\t")
    if tree != "lockup":
        lengths[int(chain)] += 1
    falling += tree.endswith("_falling")
if min(lengths) == 0:
    fail(f"the chain record lists an empty chain: {lengths}")

# Netlist
# Pad ring fillers and corners have no signal pins, and bond pads only cover
# their pad's own pin. None of them has a model.
netlist = options.netlist
if netlist is None:
    if not options.odb.is_file():
        fail(f"no database {options.odb}")
    netlist = options.work / "comal_odc_scan.v"
    script = options.work / "write_netlist.tcl"
    script.write_text(f"""read_db {options.odb}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
    foreach master [$library getMasters] {{
        set signals 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
                incr signals
            }}
        }}
        if {{$signals == 0 || [string match COVER* [$master getType]]}} {{
            lappend physical [$master getName]
        }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
""")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)],
                         capture_output=True, text=True, timeout=options.timeout)
    if run.returncode != 0 or not netlist.is_file():
        fail(f"write_verilog failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
if not netlist.is_file():
    fail(f"no netlist {netlist}")

# Cell models
# Icarus rejects the kit's specify blocks, so they are dropped and the timing
# checks' delayed copies of the inputs become the inputs themselves. Flops and
# latches get 0.1 ns on their outputs, because with zero delays a register
# behind more clock buffers than its neighbour would take the new bit.
models = (KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v").read_text()
models = re.sub(r"\bspecify\b.*?\bendspecify\b", "", models, flags=re.S)
models = models.replace("delayed_", "")
delayed = 0


def delay_outputs(match):
    global delayed
    body = match.group(0)
    if re.match(r"module\s+sg13g2_(s?df|dl[lh])", body):
        body, count = re.subn(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,", r"\1 #(0.1) (\2,", body)
        delayed += count
    return body


models = re.sub(r"^module\b.*?^endmodule", delay_outputs, models, flags=re.S | re.M)
if delayed == 0:
    fail("no flop output found in the kit's models to delay")
cells = options.work / "sg13g2_stdcell_shift.v"
cells.write_text(models)

sources = [BENCH, netlist, cells, KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
           KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
sources += [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in SRAMS + SRAM_CORES]

# Simulation
binary = options.work / "scan_shift.vvp"
compile_run = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(binary)] + [str(s) for s in sources],
                             capture_output=True, text=True, timeout=options.timeout)
if compile_run.returncode != 0:
    fail(f"iverilog failed:\n{compile_run.stdout[-3000:]}{compile_run.stderr[-3000:]}")

arguments = [f"+length{chain}={length}" for chain, length in enumerate(lengths)] + [f"+bits={options.bits}"]
try:
    sim = subprocess.run(["vvp", "-n", str(binary)] + arguments, capture_output=True, text=True, timeout=options.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran over {options.timeout} s")
log = sim.stdout + sim.stderr
(options.work / "scan_shift.log").write_text(log)
reports = [line for line in log.splitlines() if re.match(r"chain \d+: ", line)]
for line in reports:
    print(line)
verdicts = re.findall(r"^scan shift: (PASS|FAIL.*)$", log, flags=re.M)
summaries = [line for line in reports if "bits intact" in line]
if verdicts and verdicts[-1].startswith("FAIL"):
    print(f"scan shift: {verdicts[-1]}")
    sys.exit(1)
if sim.returncode != 0 or verdicts != ["PASS"] or len(summaries) != CHAINS:
    fail(f"the bench ended without a verdict:\n{log[-2000:]}")
print(f"scan shift: PASS, {CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({falling} on the falling edge), "
      f"{options.bits} bits each")
