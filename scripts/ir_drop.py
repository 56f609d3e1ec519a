#!/usr/bin/env python3
"""Static IR drop of the slice from its pins and of the top from its bumps, each against its share."""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SESSION_SECONDS = 1800
SUPPLY_V = 0.70
NETS = ("VDD", "VSS")
# Data activity of every net. Sign-off's power run on the routed slice of
# run R3 gave 84.9 mW from the workload, 66.0 mW of it in the memories. With
# the memories drawn the same way, the check's slice already draws 88.3 mW
# with its data nets idle, because its clocks run at every register while
# the workload's clock gates stop most of them. So no data activity is
# added.
ACTIVITY = 0.0

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
REPORT = re.compile(r"Net\s+: (\S+)\n.*?Total power\s+: " + NUMBER + r" W\n.*?Worstcase IR drop: " + NUMBER + r" V", re.S)


def limit(level):
    with open(os.path.join(ROOT, "signoff", level + ".limits.toml"), "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def worst_pin(path, net):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "Voltage" not in rows[0]:
        raise ValueError(f"{path} holds no pin voltages")
    pick = min if net == "VDD" else max
    row = pick(rows, key=lambda r: float(r["Voltage"]))
    return f"{row['Instance']} at ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"


def analyze(router, level, environment, work):
    log = os.path.join(work, level + ".log")
    for net in NETS:
        path = os.path.join(work, f"{level}_{net}.csv")
        if os.path.exists(path):
            os.remove(path)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(router + [os.path.join(HERE, "ir_drop.tcl")], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, env=dict(os.environ, IR_LEVEL=level, IR_OUT=work, **environment),
                                    timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    if status != 0:
        raise RuntimeError(f"{level}: the power analysis ended with {status}, see {log}")
    text = open(log).read()
    if "ir_drop: done" not in text:
        raise RuntimeError(f"{level}: the analysis stopped early, see {log}")
    counts = dict(re.findall(r"ir_drop: (memories|slices) (\d+)", text))
    results = {}
    for net, power, drop in REPORT.findall(text):
        results[net] = {"power_w": float(power), "drop_v": abs(float(drop)),
                        "where": worst_pin(os.path.join(work, f"{level}_{net}.csv"), net)}
    missing = [net for net in NETS if net not in results]
    if missing:
        raise RuntimeError(f"{level}: no drop reported for {', '.join(missing)}, see {log}")
    return results, {key: int(value) for key, value in counts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-def", default="build/lro_slice/final/lro_slice.def")
    parser.add_argument("--tile-def", default="build/lro_tile/final/lro_tile.def")
    parser.add_argument("--slice-lef", default="build/lro_slice/views/lro_slice.lef")
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "ir_drop"))
    arguments = parser.parse_args()
    os.chdir(ROOT)

    router = shlex.split(os.environ.get("PNR", ""))
    if not router:
        print("ir_drop: FAIL, the router's command is not set (PNR, from the make include of the tools)")
        return 1
    missing = [path for path in (arguments.slice_def, arguments.tile_def, arguments.slice_lef) if not os.path.exists(path)]
    if missing:
        print(f"ir_drop: FAIL, {', '.join(missing)} missing")
        return 1

    work = os.path.abspath(arguments.work)
    sources = os.path.join(work, "sources")
    os.makedirs(work, exist_ok=True)
    status = subprocess.run([sys.executable, os.path.join(HERE, "power_sources.py"), "--tile-def", arguments.tile_def,
                             "--slice-lef", arguments.slice_lef, "--out", sources]).returncode
    if status != 0:
        print("ir_drop: FAIL, the feed points could not be written")
        return 1

    faults = []
    shares = {level: limit(level) for level in ("lro_slice", "lro_tile")}
    try:
        slice_results, slice_counts = analyze(router, "lro_slice", {"IR_DEF": arguments.slice_def, "IR_SOURCES": sources,
                                                                    "IR_ACTIVITY": str(ACTIVITY)}, work)
        slice_power = slice_results["VDD"]["power_w"]
        tile_results, tile_counts = analyze(router, "lro_tile", {"IR_DEF": arguments.tile_def, "IR_SOURCES": sources,
                                                                 "IR_SLICE_LEF": arguments.slice_lef,
                                                                 "IR_SLICE_POWER_W": f"{slice_power:.6g}",
                                                                 "IR_ACTIVITY": str(ACTIVITY)}, work)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"ir_drop: FAIL, {error}")
        return 1
    if slice_counts.get("memories") != 8:
        faults.append(f"the slice holds {slice_counts.get('memories')} memories, not 8")
    if not tile_counts.get("slices"):
        faults.append("the tile holds no slice")

    print(f"  data activity {ACTIVITY}, memories at their own power plus the specification's, {SUPPLY_V:.2f} V")
    print(f"  slice {1e3 * slice_power:.1f} mW from its M6 pins; tile {1e3 * tile_results['VDD']['power_w']:.1f} mW "
          f"with {tile_counts.get('slices')} slices as loads, from its bumps")
    print(f"  {'level':6} {'net':4} {'drop mV':>8} {'drop %':>7} {'share %':>8}  worst pin")
    total = {net: 0.0 for net in NETS}
    for level, results in (("lro_slice", slice_results), ("lro_tile", tile_results)):
        for net in NETS:
            percent = 100 * results[net]["drop_v"] / SUPPLY_V
            total[net] += percent
            print(f"  {level[4:]:6} {net:4} {1e3 * results[net]['drop_v']:8.2f} {percent:7.2f} {shares[level]:8.1f}  {results[net]['where']}")
            if percent > shares[level]:
                faults.append(f"{level} {net} drops {percent:.2f}% against its {shares[level]:.1f}%")
    for net in NETS:
        print(f"  {net} from the bumps to the slice's worst cell: {total[net]:.2f}% against {sum(shares.values()):.1f}%")

    for fault in faults:
        print(f"  fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"ir_drop: {verdict}, {len(faults)} faults, slice {shares['lro_slice']:.1f}% and top {shares['lro_tile']:.1f}% of {SUPPLY_V:.2f} V")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
