#!/usr/bin/env python3
"""Clock network slews of the final comal_odc at every corner in every mode, each in a session of its own."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "scan", "bist"]
SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "clock_slew.tcl"

parser = argparse.ArgumentParser(prog="clock_slew")
parser.add_argument("--build", type=Path, default=Path(os.environ.get("COMAL_BUILD", "build/comal_odc")))
parser.add_argument("--work", type=Path, default=Path("build/clock_slew"))
parser.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
parser.add_argument("--timeout", type=int, default=1800)
options = parser.parse_args()
options.work.mkdir(parents=True, exist_ok=True)


def session(corner, mode):
    log = options.work / f"clock_slew_{corner}_{mode}.log"
    environment = dict(os.environ, COMAL_BUILD=str(options.build), CORNER=corner, MODE=mode)
    try:
        with log.open("w") as output:
            run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(SCRIPT)],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return f"clock slew {corner} {mode}: FAIL, no result within {options.timeout} s", False
    except OSError as error:
        return f"clock slew {corner} {mode}: FAIL, openroad did not start: {error}", False
    found = re.findall(rf"^clock slew {corner} {mode}: ((PASS|FAIL).*)$", log.read_text(), re.M)
    if len(found) != 1:
        return f"clock slew {corner} {mode}: FAIL, no result line in {log} (exit code {run.returncode})", False
    text, verdict = found[0]
    # A PASS line from a session that then exits non-zero still fails.
    return f"clock slew {corner} {mode}: {text}", verdict == "PASS" and run.returncode == 0


print(f"clock slew: {options.build}")
pairs = [(corner, mode) for corner in CORNERS for mode in MODES]
with ThreadPoolExecutor(max_workers=options.jobs) as pool:
    results = list(pool.map(lambda pair: session(*pair), pairs))
for line, _ in results:
    print(line)
failed = [f"{corner} {mode}" for (corner, mode), (_, passed) in zip(pairs, results) if not passed]
if failed:
    print(f"clock slew: FAIL at {', '.join(failed)}")
    sys.exit(1)
print(f"clock slew: PASS, {len(pairs)} sessions")
