#!/usr/bin/env python3
"""SLVT share of the standard cells of the slice, the top and the whole tile."""

import argparse
import json
import os
import re
import sys

LIMIT = 0.25

# taps, fillers and decaps carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(SL|R|L)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "endmodule"}


def count(path, macros):
    counts = {"SL": 0, "R": 0, "L": 0}
    instances = {}
    faults = []
    modules = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                continue
            flavour = STANDARD.match(master)
            if flavour:
                counts[flavour.group(1)] += 1
            elif master in macros:
                instances[master] = instances.get(master, 0) + 1
            else:
                faults.append(f"instance of unknown cell {master}")
    if modules != 1:
        faults.append(f"{modules} modules, where one flat module was expected")
    if not sum(counts.values()):
        faults.append("no standard cells")
    return counts, instances, faults


def share(counts):
    total = sum(counts.values())
    return counts["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--stages", nargs="+", default=["synth", "place", "final"],
                        help="stages of the build folder, or signoff for the sign-off runs' exported netlists")
    parser.add_argument("--slice-netlist", help="netlist to read for the slice, overriding the build folder (all stages)")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    macros = set(json.load(open(os.path.join(root, "designs/lro_tile.json")))["macros"])

    faults = []
    print(f"{'stage':8} {'level':6} {'cells':>9} {'SLVT':>8} {'RVT':>9} {'LVT':>8} {'SLVT share':>10}")
    for stage in arguments.stages:
        levels = {}
        for block in ("lro_slice", "lro_tile"):
            path = os.path.join(arguments.build, block, stage, block + ".v")
            if stage == "signoff":
                path = os.path.join(arguments.build, "signoff", block, "layout/final.v")
            if block == "lro_slice" and arguments.slice_netlist:
                path = arguments.slice_netlist
            if not os.path.exists(path):
                faults.append(f"{stage}: {path} is missing")
                continue
            counts, instances, problems = count(path, macros)
            faults += [f"{stage}: {path}: {problem}" for problem in problems[:5]]
            levels[block] = (counts, instances)
        if len(levels) < 2:
            # the level that is there still gets its own figure
            for block, (counts, _) in levels.items():
                level = "slice" if block == "lro_slice" else "top"
                value = share(counts)
                print(f"{stage:8} {level:6} {sum(counts.values()):9,} {counts['SL']:8,} {counts['R']:9,} {counts['L']:8,} {100 * value:9.1f}%")
                if value > LIMIT:
                    faults.append(f"{stage}: the {level}'s SLVT share of {100 * value:.1f}% exceeds {100 * LIMIT:.0f}%")
            continue

        slice_counts = levels["lro_slice"][0]
        top_counts, top_instances = levels["lro_tile"]
        placements = top_instances.get("lro_slice", 0)
        if not placements:
            faults.append(f"{stage}: the top holds no slice instance")
        # every slice instance counts once per placement
        tile_counts = {kind: top_counts[kind] + placements * slice_counts[kind] for kind in top_counts}
        for level, counts in (("slice", slice_counts), ("top", top_counts), ("tile", tile_counts)):
            value = share(counts)
            print(f"{stage:8} {level:6} {sum(counts.values()):9,} {counts['SL']:8,} {counts['R']:9,} {counts['L']:8,} {100 * value:9.1f}%")
            if value > LIMIT:
                faults.append(f"{stage}: the {level}'s SLVT share of {100 * value:.1f}% exceeds {100 * LIMIT:.0f}%")
        print(f"{stage:8} the tile counts {placements} slice placements")

    for fault in faults:
        print(f"  fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"slvt_share: {verdict}, {len(faults)} faults, limit {100 * LIMIT:.0f}% of cells at every level")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
