#!/usr/bin/env python3
"""Slow-corner setup of the final comal_odc layout in every mode, with its metal fill extracted as grounded wires."""

import argparse
import os
import re
import statistics
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_window import spef_totals, unescape

MODES = ("func", "scan", "bist")
SESSIONS = [(mode, "slow") for mode in MODES] + [("func", "fast")]
OUTPUT_BUS = re.compile(r"^(hold_out_(data|valid)_|out_(data|valid|clk_fwd)_c2p|out_clk_fwd_leaf)")
start = time.time()


class Failed(Exception):
    pass


def log(text):
    print("[{:5.0f} s] {}".format(time.time() - start, text), flush=True)


def run(command, log_file, timeout, environment=None):
    with open(log_file, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **(environment or {})))
        except subprocess.TimeoutExpired:
            raise Failed("{} timed out after {} s, see {}".format(command[0], timeout, log_file))
    if result.returncode != 0:
        raise Failed("{} exited with {}, see {}".format(" ".join(command), result.returncode, log_file))
    with open(log_file) as text:
        return text.read()


def only(pattern, text, what, log_file):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise Failed("{} lines of {} in {}, expected one".format(len(found), what, log_file))
    return found[0]


# Fill shapes and extraction
def extract(arguments, work):
    layout = os.path.join(arguments.build, "6_final")
    for suffix in (".odb", ".gds", ".spef"):
        if not os.path.isfile(layout + suffix):
            raise Failed("no {}{}".format(layout, suffix))

    shapes_file = os.path.join(work, "fill.txt")
    text = run([os.environ.get("PYTHON_EXE", sys.executable), "tools/fill_window.py", "shapes",
                "--gds", layout + ".gds", "--out", shapes_file],
               os.path.join(work, "shapes.log"), 1800)
    shapes = int(only(r"^(\d+) fill shapes written to", text, "shape count", "shapes.log"))
    log("{} fill shapes read from {}.gds".format(shapes, layout))

    environment = {"COMAL_BUILD": work, "LAYOUT": layout + ".odb", "STEP": "extract", "NAME": "fill",
                   "FILL": shapes_file}
    text = run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "flow/scripts/fill_window.tcl"],
               os.path.join(work, "extract.log"), arguments.timeout, environment)
    added = int(only(r"^Fill: (\d+) shapes on FILL_GROUND \(GROUND, special 1\)$", text, "added fill", "extract.log"))
    if added != shapes:
        raise Failed("{} fill shapes in the database, {} in the GDS".format(added, shapes))
    wires = re.findall(r"RCX-0442\] 100% of (\d+) wires extracted", text)
    if not wires or int(wires[-1]) < shapes:
        raise Failed("the extraction took {} wires, fewer than the {} fill shapes".format(
            wires[-1] if wires else "no", shapes))
    log("extracted {} wires with the fill".format(wires[-1]))


# Capacitance against the flow's own extraction without fill
def capacitance(arguments, work):
    before = {unescape(name): value for name, value in spef_totals(os.path.join(arguments.build, "6_final.spef")).items()}
    after = {unescape(name): value for name, value in spef_totals(os.path.join(work, "fill.spef")).items()}
    if set(before) != set(after):
        raise Failed("the SPEFs with and without fill hold different nets ({} and {})".format(len(before), len(after)))
    rise = {name: 100.0 * (after[name] - before[name]) / before[name] for name in before if before[name] > 0}
    changed = sum(1 for name in before if after[name] - before[name] > 1e-6)
    if changed == 0:
        raise Failed("no net gained capacitance, so the extraction did not see the fill")
    print("nominal capacitance: {} of {} nets rise, total {:+.1f}%, median {:+.1f}%".format(
        changed, len(before), 100.0 * (sum(after.values()) / sum(before.values()) - 1), statistics.median(rise.values())))

    bus = sorted((name for name in rise if OUTPUT_BUS.match(name)), key=lambda name: rise[name])
    if not bus:
        raise Failed("no output bus net in {}".format(os.path.join(arguments.build, "6_final.spef")))
    print("output bus: {} nets, {:.1f} -> {:.1f} fF, median {:+.1f}%, worst {:+.1f}% ({}, {:.3f} -> {:.3f} fF)".format(
        len(bus), sum(before[name] for name in bus), sum(after[name] for name in bus),
        statistics.median(rise[name] for name in bus), rise[bus[-1]], bus[-1], before[bus[-1]], after[bus[-1]]))


# Timing, one mode and corner a session
def timing(arguments, work):
    started = []
    for mode, corner in SESSIONS:
        log_file = os.path.join(work, "timing_{}_{}.log".format(mode, corner))
        environment = dict(os.environ, COMAL_BUILD=work, LAYOUT=os.path.join(arguments.build, "6_final.odb"),
                           STEP="timing", NAME="fill", MODE=mode, CORNER=corner,
                           SPEF=os.path.join(work, "fill_{}.spef".format(corner)))
        out = open(log_file, "w")
        process = subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "1", "flow/scripts/fill_window.tcl"],
                                   stdout=out, stderr=subprocess.STDOUT, env=environment)
        started.append((mode, corner, log_file, out, process))

    results = {}
    errors = []
    for mode, corner, log_file, out, process in started:
        try:
            code = process.wait(timeout=max(1, arguments.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = "a time-out"
        out.close()
        with open(log_file) as text:
            found = re.findall(r"^fill {} {} design setup wns +(\S+) tns +(\S+)  hold wns +(\S+) tns +(\S+)$".format(
                mode, corner), text.read(), re.M)
        if code != 0 or len(found) != 1:
            errors.append("{} at {}: exit {}, {} result lines in {}".format(mode, corner, code, len(found), log_file))
            continue
        try:
            results[(mode, corner)] = [float(value) for value in found[0]]
        except ValueError:
            errors.append("{} at {}: unparsed result {} in {}".format(mode, corner, found[0], log_file))
    if errors:
        raise Failed("; ".join(errors))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder that holds 6_final.odb, 6_final.gds and 6_final.spef")
    parser.add_argument("--work", default="build/fill_timing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the whole run")
    arguments = parser.parse_args()
    limit = float(os.environ.get("FILL_SETUP_LIMIT", "0"))

    # Stale results from an earlier run must never be read as this run's.
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if name.startswith(("fill", "timing_")) or name in ("shapes.log", "extract.log"):
            os.remove(os.path.join(work, name))

    try:
        extract(arguments, work)
        capacitance(arguments, work)
        log("timing {}".format(", ".join("{} at {}".format(*session) for session in SESSIONS)))
        results = timing(arguments, work)
    except Failed as error:
        print("ERROR: {}".format(error), file=sys.stderr, flush=True)
        print("fill timing: FAIL, the measurement did not complete")
        sys.exit(1)

    failed = []
    print("{:6s} {:6s} {:>10s} {:>10s} {:>10s} {:>10s}".format("mode", "corner", "setup wns", "setup tns", "hold wns", "hold tns"))
    for (mode, corner), (setup_worst, setup_total, hold_worst, hold_total) in results.items():
        verdict = ""
        if corner == "slow":
            verdict = "PASS" if setup_worst >= limit else "FAIL"
            if verdict == "FAIL":
                failed.append(mode)
        print("{:6s} {:6s} {:10.3f} {:10.3f} {:10.3f} {:10.3f}  {}".format(
            mode, corner, setup_worst, setup_total, hold_worst, hold_total, verdict))
    log("done")
    if failed:
        print("fill timing: FAIL, slow-corner setup below {:.3f} ns in {}".format(limit, ", ".join(failed)))
        sys.exit(1)
    print("fill timing: PASS, slow-corner setup at least {:.3f} ns in every mode".format(limit))


if __name__ == "__main__":
    main()
