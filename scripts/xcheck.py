#!/usr/bin/env python3
"""Four-state simulation of lro_tile in which no control output may be unknown after reset."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RUN_SECONDS = 120

DONE = re.compile(r"xcheck: done core_checks=(\d+) fabric_checks=(\d+) unknowns=(\d+) buffers=(\d+) bursts=(\d+) elements=(\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=os.path.dirname(HERE), help="tree to take the RTL from")
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "xcheck"))
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIM", os.path.join(os.path.dirname(HERE), "tools/sim_checks.sh")))
    parser.add_argument("--bench", default=os.path.join(HERE, "xcheck_tb.sv"))
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "run.log")

    design = json.load(open(os.path.join(root, "designs/lro_tile.json")))
    files = design["files"] + sorted(os.path.join("rtl/models", name) for name in os.listdir(os.path.join(root, "rtl/models")))
    files.append(os.path.abspath(arguments.bench))
    command = [os.path.abspath(arguments.simulator), "run", log, "xcheck_tb"] + files
    try:
        status = subprocess.run(command, cwd=root, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        print(f"xcheck: FAIL, the simulation ran past {RUN_SECONDS} s")
        return 1
    text = open(log).read() if os.path.exists(log) else ""

    faults = []
    for line in text.splitlines():
        if line.startswith("xcheck: unknown"):
            print(f"  {line[8:]}")
    summary = next((DONE.match(line) for line in text.splitlines() if DONE.match(line)), None)
    if summary is None:
        faults.append("the testbench's summary is missing")
    else:
        core_checks, fabric_checks, unknowns, buffers, bursts, elements = map(int, summary.groups())
        print(f"  {core_checks} core cycles and {fabric_checks} fabric cycles checked, "
              f"{buffers} buffers, {bursts} bursts and {elements} used elements")
        if unknowns:
            faults.append(f"{unknowns} unknown samples")
        # a run without used elements never exercised the egress
        if not elements or not core_checks or not fabric_checks:
            faults.append("the stimulus did not reach the outputs")
    if status != 0:
        faults.append(f"the simulator exited with status {status}")
    for fault in faults:
        print(f"  fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"xcheck: {verdict}, {len(faults)} faults ({log})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
