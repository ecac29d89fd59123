#!/usr/bin/env python3
"""Slow-corner setup margin of the final comal_odc in func and bist, each mode in a session of its own."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ["func", "bist"]
SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "fill_window.tcl"

parser = argparse.ArgumentParser(prog="setup_margin")
parser.add_argument("--build", type=Path, default=Path(os.environ.get("COMAL_BUILD", "build/comal_odc")))
parser.add_argument("--work", type=Path, default=Path("build/setup_margin"))
parser.add_argument("--limit", type=float, default=0.40, help="least slow-corner setup slack in ns")
parser.add_argument("--timeout", type=int, default=1800)
options = parser.parse_args()
options.work.mkdir(parents=True, exist_ok=True)
for old in options.work.glob("margin_*"):
    old.unlink()


# The layout's own slow-corner SPEF, read as sign-off reads it: one corner and one mode a session
def session(mode):
    log = options.work / f"margin_{mode}_slow.log"
    for needed in ("6_final.odb", "6_final_slow.spef"):
        if not (options.build / needed).is_file():
            return f"setup margin {mode} slow: FAIL, no {options.build / needed}", False
    environment = dict(os.environ, COMAL_BUILD=str(options.work.resolve()), LAYOUT=str(options.build / "6_final.odb"),
                       STEP="timing", NAME="margin", MODE=mode, CORNER="slow",
                       SPEF=str(options.build / "6_final_slow.spef"))
    try:
        with log.open("w") as output:
            run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(SCRIPT)],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return f"setup margin {mode} slow: FAIL, no result within {options.timeout} s", False
    except OSError as error:
        return f"setup margin {mode} slow: FAIL, openroad did not start: {error}", False
    text = log.read_text()
    found = re.findall(rf"^margin {mode} slow design setup wns +(\S+) tns", text, re.M)
    if run.returncode != 0 or len(found) != 1:
        return f"setup margin {mode} slow: FAIL, exit code {run.returncode} and {len(found)} result lines in {log}", False
    try:
        worst = float(found[0])
    except ValueError:
        return f"setup margin {mode} slow: FAIL, unparsed slack {found[0]} in {log}", False

    endpoints = re.findall(r"^  max +(\S+) (\S+)$", text, re.M)
    if not endpoints:
        return f"setup margin {mode} slow: FAIL, no worst endpoints in {log}", False
    listed = ", ".join(f"{slack} {pin}" for slack, pin in endpoints[:3])
    verdict = "PASS" if worst >= options.limit else "FAIL"
    return f"setup margin {mode} slow: {verdict}, worst {worst:+.3f} ns against {options.limit:+.3f} ({listed})", \
        verdict == "PASS"


print(f"setup margin: {options.build}")
with ThreadPoolExecutor(max_workers=len(MODES)) as pool:
    results = list(pool.map(session, MODES))
for line, _ in results:
    print(line)
failed = [mode for mode, (_, passed) in zip(MODES, results) if not passed]
if failed:
    print(f"setup margin: FAIL in {', '.join(failed)}")
    sys.exit(1)
print(f"setup margin: PASS, slow-corner setup at least {options.limit:+.3f} ns in {' and '.join(MODES)}")
