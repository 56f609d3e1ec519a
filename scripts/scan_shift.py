#!/usr/bin/env python3
"""Scan shift simulation through every chain of the slice and tile netlists."""

import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RUN_SECONDS = 600
MARGIN_CYCLES = 400
MIN_MATCH = 256
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))

# The tile's scan bits: two for each of up to eight slices, then its own
SLICE_CHAINS = 2
MAX_SLICES = 8
LEVELS = {
    "lro_slice": {"chains": 2, "fabric": False},
    "lro_tile": {"chains": 20, "fabric": True},
}


# The kit has models of its RVT cells only. The LVT and SLVT cells get renamed
# copies of them, written into the work folder at run time.
def cell_models(work):
    """Writes the kit's RVT models once with every primitive, and renamed for LVT and SLVT without them."""
    sources = sorted(glob.glob(os.path.join(PLATFORM, "verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(PLATFORM, "verilog/stdcell/empty.v"))
    if len(sources) < 6 or not all(os.path.exists(path) for path in sources):
        return None
    primitive = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
    seen = set()
    outputs = []
    for flavour in ("R", "L", "SL"):
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            for source in sources:
                text = open(source).read()

                def keep_first(match):
                    if flavour == "R" and match.group(1) not in seen:
                        seen.add(match.group(1))
                        return match.group(0)
                    return ""

                text = primitive.sub(keep_first, text)
                if flavour != "R":
                    text = text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
                handle.write(text + "\n")
        outputs.append(path)
    return outputs


def scan_flops(path):
    with open(path) as handle:
        return sum(1 for line in handle if re.match(r"\s*SDFHx\d+_ASAP7_75t_\w+\s", line))


# The kit's scan flip-flop has only QN, so a chain can come out inverted.
def measure(bits_in, bits_out):
    """Lag and polarity at which the output repeats the input, or None."""
    flipped = bits_in.translate(str.maketrans("01", "10"))
    for lag in range(1, len(bits_in) - MIN_MATCH):
        tail = bits_out[lag:]
        if tail == bits_in[:len(tail)]:
            return lag, "as sent"
        if tail == flipped[:len(tail)]:
            return lag, "inverted"
    return None


def simulate(level, netlists, expected_flops, work, simulator, cycles, absent=()):
    settings = LEVELS[level]
    os.makedirs(work, exist_ok=True)
    models = cell_models(work)
    if models is None:
        return None, [f"the kit's cell models are missing under {PLATFORM}"]
    config = os.path.join(work, "config.sv")
    with open(config, "w") as handle:
        handle.write(f"`define SCAN_TOP {level}\n`define SCAN_CHAINS {settings['chains']}\n`define SCAN_CYCLES {cycles}\n")
        if settings["fabric"]:
            handle.write("`define SCAN_FABRIC\n")
    root = os.path.dirname(HERE)
    memories = [os.path.join(root, "rtl/models", name + ".sv") for name in ("fakeram7_64x256", "fakeregfile_64x64", "fakeram_256x128")]
    log = os.path.join(work, "run.log")
    files = [config] + models + memories + netlists + [os.path.join(HERE, "scan_shift_tb.sv")]
    try:
        status = subprocess.run([simulator, "gates", log, "scan_shift_tb"] + files, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, [f"the simulation ran past {RUN_SECONDS} s"]
    text = open(log).read() if os.path.exists(log) else ""
    faults = [] if status == 0 else [f"the simulator exited with status {status} ({log})"]
    chains = {}
    for line in text.splitlines():
        match = re.match(r"scan_shift: chain (\d+) (in|out) ([01x]+)$", line)
        if match:
            chains.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)
    if f"scan_shift: done chains={settings['chains']} cycles={cycles}" not in text:
        faults.append(f"the testbench's summary is missing ({log})")
    lengths = {}
    for chain in range(settings["chains"]):
        record = chains.get(chain, {})
        if "in" not in record or "out" not in record:
            faults.append(f"chain {chain} was not recorded")
            continue
        # The scan bits of slices that the tile does not place are tied low.
        if chain in absent:
            if set(record["out"]) != {"0"}:
                faults.append(f"chain {chain} belongs to an absent slice but scan_out[{chain}] is not held low")
            continue
        result = measure(record["in"], record["out"])
        if result is None:
            faults.append(f"chain {chain}: scan_out[{chain}] never repeats scan_in[{chain}] within {cycles} cycles")
            continue
        lengths[chain] = result
    total = sum(lag for lag, _ in lengths.values())
    if len(lengths) == settings["chains"] - len(absent) and total != expected_flops:
        faults.append(f"the chains hold {total} stages but the netlist has {expected_flops} scan flip-flops")
    return lengths, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--levels", nargs="+", default=["lro_slice", "lro_tile"])
    parser.add_argument("--slice-netlist", help="slice netlist to use instead of the build folder's")
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "scan_shift"))
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIM", os.path.join(os.path.dirname(HERE), "tools/sim_checks.sh")))
    arguments = parser.parse_args()
    simulator = os.path.abspath(arguments.simulator)

    slice_netlist = arguments.slice_netlist or os.path.join(arguments.build, "lro_slice", arguments.stage, "lro_slice.v")
    faults = []
    if not os.path.exists(slice_netlist):
        print(f"scan_shift: FAIL, {slice_netlist} is missing")
        return 1
    slice_flops = scan_flops(slice_netlist)

    for level in arguments.levels:
        if level == "lro_slice":
            netlists = [slice_netlist]
            expected = slice_flops
            placements = 0
        else:
            tile_netlist = os.path.join(arguments.build, "lro_tile", arguments.stage, "lro_tile.v")
            if not os.path.exists(tile_netlist):
                faults.append(f"{level}: {tile_netlist} is missing")
                continue
            netlists = [slice_netlist, tile_netlist]
            placements = len(re.findall(r"^\s*lro_slice\s", open(tile_netlist).read(), re.M))
            expected = scan_flops(tile_netlist) + placements * slice_flops
        # no chain can be longer than its level's own flip-flops
        cycles = max(slice_flops, expected - placements * slice_flops if level == "lro_tile" else 0) + MARGIN_CYCLES
        absent = range(SLICE_CHAINS * placements, SLICE_CHAINS * MAX_SLICES) if level == "lro_tile" else ()
        lengths, problems = simulate(level, [os.path.abspath(path) for path in netlists], expected,
                                     os.path.abspath(os.path.join(arguments.work, level)), simulator, cycles, absent)
        faults += [f"{level}: {problem}" for problem in problems]
        if lengths:
            for chain, (lag, polarity) in sorted(lengths.items()):
                print(f"  {level} chain {chain}: {lag} flip-flops, output {polarity}")
            print(f"  {level}: {sum(lag for lag, _ in lengths.values())} stages in {len(lengths)} chains, {expected} scan flip-flops in the netlist")

    for fault in faults:
        print(f"  fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"scan_shift: {verdict}, {len(faults)} faults, {arguments.stage} netlists of {', '.join(arguments.levels)}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
