#!/usr/bin/env python3
"""Ingress-to-lookup latency of every keyed segment over the tile testbench's runs."""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys

LIMIT_CYCLES = 10
RUN_SECONDS = 120
BIN_EDGES = [20, 50, 100, 200, 10 ** 9]
HERE = os.path.dirname(os.path.abspath(__file__))

PAIR = re.compile(r"lookup_probe: pair slice=(\d+) entry=(\d+) ingress=(\d+) result=(\d+) latency=(\d+)$")
DONE = re.compile(r"lookup_probe: done cycles=(\d+) frames=(\d+) keyed=(\d+) results=(\d+) at_ingress=(\d+) faults=(\d+)$")
OPEN = re.compile(r"lookup_probe: open slice=(\d+) entry=(\d+) ingress=(\d+) age=(\d+)$")


# The bench is built in two states, as sign-off runs it. In four states the
# egress nodes' assertions fire in the first cycle, while their reset is still
# unknown, and end the run.
def build(root, work, simulator):
    design = json.load(open(os.path.join(root, "designs/lro_tile.json")))
    files = design["files"] + design["bench"]["files"]
    files += sorted(os.path.join("rtl/models", name) for name in os.listdir(os.path.join(root, "rtl/models")))
    files.append(os.path.join(HERE, "lookup_latency_probe.sv"))
    top = design["bench"]["top"]
    result = subprocess.run([simulator, "build", os.path.join(work, "bench"), top] + files, cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return os.path.join(work, "bench", "obj", "V" + top), design["bench"]["plusargs"]


def run(program, root, work, plusarg):
    name = plusarg.split("=", 1)[1]
    log = os.path.join(work, name + ".log")
    try:
        result = subprocess.run([program, plusarg], cwd=root, capture_output=True, text=True, timeout=RUN_SECONDS)
        text, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        text, status = (expired.stdout or b"").decode(errors="replace"), "timeout"
    with open(log, "w") as handle:
        handle.write(text)
    return name, log, text, status


def analyse(name, text, status):
    faults = []
    pairs = []
    summary = None
    waiting = []
    for line in text.splitlines():
        if not line.startswith("lookup_probe:"):
            continue
        match = PAIR.match(line)
        if match:
            slice_number, _, ingress, _, latency = map(int, match.groups())
            pairs.append((latency, slice_number, ingress))
            continue
        match = DONE.match(line)
        if match:
            summary = dict(zip(("cycles", "frames", "keyed", "results", "at_ingress", "faults"), map(int, match.groups())))
            continue
        match = OPEN.match(line)
        if match:
            waiting.append(tuple(map(int, match.groups())))
            continue
        faults.append(line)
    if status != 0:
        faults.append(f"the simulation ended with status {status}")
    # a run whose own checks failed may have stalled, so its figures don't count
    if "BENCH PASS" not in text:
        faults.append("the testbench did not pass")
    if summary is None:
        faults.append("the probe's summary is missing")
    else:
        if summary["results"] != len(pairs):
            faults.append(f"{summary['results']} results counted but {len(pairs)} pairs printed")
        if summary["at_ingress"]:
            faults.append(f"{summary['at_ingress']} frames taken at the ingress never reached a slice")
    for slice_number, entry, ingress, age in waiting:
        faults.append(f"slice {slice_number} entry {entry}: segment from cycle {ingress} still without a lookup after {age} cycles")
    if not pairs:
        faults.append("no segment was paired with its lookup")
    return pairs, summary, faults


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=os.path.dirname(HERE), help="tree to build the testbench from")
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "lookup_latency"))
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIM", os.path.join(os.path.dirname(HERE), "tools/sim_checks.sh")))
    parser.add_argument("--runs", nargs="*", help="testbench runs (default: every run of the tile's bench)")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES)
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    built = build(root, work, os.path.abspath(arguments.simulator))
    if built is None:
        print("lookup_latency: FAIL, the testbench with the probe did not build")
        return 1
    program, plusargs = built
    if arguments.runs:
        plusargs = [f"+test={name}" for name in arguments.runs]

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(len(plusargs), os.cpu_count() or 4)) as pool:
        outcomes = list(pool.map(lambda plusarg: run(program, root, work, plusarg), plusargs))

    failed = False
    overall = collections.Counter()
    worst = []
    print(f"{'run':16} {'segments':>8} {'median':>6} {'p99':>5} {'max':>5} {'over':>5}")
    for name, log, text, status in outcomes:
        pairs, summary, faults = analyse(name, text, status)
        latencies = sorted(p[0] for p in pairs)
        overall.update(latencies)
        over = sum(1 for value in latencies if value > arguments.limit)
        if latencies:
            print(f"{name:16} {len(latencies):8} {percentile(latencies, 0.5):6} {percentile(latencies, 0.99):5} {latencies[-1]:5} {over:5}")
            worst += [(p[0], name, p[1], p[2]) for p in pairs if p[0] > arguments.limit]
        else:
            print(f"{name:16} {0:8} {'-':>6} {'-':>5} {'-':>5} {'-':>5}")
        for fault in faults[:5]:
            print(f"  {name}: {fault} ({log})")
        if len(faults) > 5:
            print(f"  {name}: and {len(faults) - 5} more faults")
        if faults or over:
            failed = True

    bins = collections.Counter()
    for latency, count in overall.items():
        if latency <= arguments.limit:
            bins[(latency, latency)] += count
        else:
            edge = next(edge for edge in BIN_EDGES if latency <= edge)
            low = max([arguments.limit] + [e for e in BIN_EDGES if e < edge]) + 1
            bins[(low, edge)] += count
    print("latency    segments")
    for low, high in sorted(bins):
        label = f"{low}" if low == high else f"{low}-{high}" if high < BIN_EDGES[-1] else f"over {low - 1}"
        print(f"{label:>9}  {bins[(low, high)]:8}")
    for latency, name, slice_number, ingress in sorted(worst, reverse=True)[:5]:
        print(f"  worst: {latency} cycles, run {name}, slice {slice_number}, accepted at cycle {ingress}")

    total = sum(overall.values())
    highest = max(overall) if overall else "none"
    verdict = "FAIL" if failed else "PASS"
    print(f"lookup_latency: {verdict}, maximum {highest} cycles over {total} segments in {len(outcomes)} runs, limit {arguments.limit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
