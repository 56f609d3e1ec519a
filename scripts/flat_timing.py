#!/usr/bin/env python3
"""Flat setup and hold of the tile with both levels' extracted parasitics."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SESSION_SECONDS = 3600
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
SPEF_CORNER = {"slow": "SS", "fast": "FF"}

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
SUMMARY = {
    "corner": r"corner (\w+)$",
    "mode": r"mode (\w+)$",
    "slices": r"slices (\d+)$",
    "wns_ps": rf"wns_ps {NUMBER}$",
    "tns_ps": rf"tns_ps {NUMBER}$",
    "failing_endpoints": r"failing_endpoints (\d+)$",
}
BOUNDARY = re.compile(rf"boundary (\S+) (input|output) (?:none|{NUMBER} (\S+) (\S+))$")
SLICE_CLOCK = re.compile(rf"slice (\S+) clock_pin {NUMBER} mean {NUMBER} port {NUMBER} registers (\d+) port_registers (\d+) "
                         rf"station_min {NUMBER} (\S+) station_pins (\d+) unread (\d+)$")
ARRIVAL = re.compile(rf"arrival (top_all|top_port) (\d+) {NUMBER}$")
HOLD_CELLS = re.compile(r"hold_cells (\d+) scan (\d+) into_slices (\d+) out_of_slices (\d+) top (\d+)$")
# The top's registers at the slices' pins and the slices' own registers at
# their pins have the same mean clock arrival, within this much, at both
# corners. Each slice's own figure is printed beside it.
PORT_ARRIVAL_PS = 15.0
# The slice's constraints let bc_* and cfg_* change no sooner than this
# after the slice's mean register arrival (its -min input delay).
STATION_BUDGET_PS = 30.0


def level_files(level, source, stage):
    """Netlist and parasitics of one level, per corner."""
    if source == "signoff":
        folder = os.path.join("build/signoff", level)
        netlist = os.path.join(folder, "layout/final.v")
        spef = {corner: os.path.join(folder, "parasitics", SPEF_CORNER[corner] + ".spef") for corner in CORNERS}
    else:
        folder = os.path.join("build", level, stage)
        netlist = os.path.join(folder, level + ".v")
        spef = {corner: os.path.join(folder, level + ".spef") for corner in CORNERS}
    return netlist, spef


def run_session(command, environment, log):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


def read_summary(path):
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "done":
        raise ValueError(f"{path} ends before its last line")
    figures, boundary = {}, []
    clocks = {"slices": {}, "top": {}, "hold": None}
    for line in lines[:-1]:
        match = BOUNDARY.match(line)
        if match:
            instance, direction, slack, start, end = match.groups()
            boundary.append((instance, direction, None if slack is None else float(slack), start, end))
            continue
        match = SLICE_CLOCK.match(line)
        if match:
            instance, pin, mean, port, registers, port_registers, station, station_pin, pins, unread = match.groups()
            clocks["slices"][instance] = dict(pin=float(pin), mean=float(mean), port=float(port),
                                              registers=int(registers), port_registers=int(port_registers),
                                              station=float(station), station_pin=station_pin,
                                              station_pins=int(pins), unread=int(unread))
            continue
        match = ARRIVAL.match(line)
        if match:
            clocks["top"][match.group(1)] = (int(match.group(2)), float(match.group(3)))
            continue
        match = HOLD_CELLS.match(line)
        if match:
            clocks["hold"] = dict(zip(("total", "scan", "into_slices", "out_of_slices", "top"), map(int, match.groups())))
            continue
        for key, pattern in SUMMARY.items():
            found = re.match(pattern, line)
            if found:
                figures[key] = found.group(1)
                break
        else:
            raise ValueError(f"{path}: unreadable line '{line}'")
    missing = [key for key in SUMMARY if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return figures, boundary, clocks


def clock_report(corner, slice_count, clocks):
    """Prints both levels' clock arrivals at one corner; returns the faults."""
    faults = []
    if len(clocks["slices"]) != slice_count or set(clocks["top"]) != {"top_all", "top_port"}:
        return [f"func {corner}: clock arrivals of {len(clocks['slices'])} slices and {sorted(clocks['top'])} "
                f"of the top, for {slice_count} slices"]
    top_count, top_port = clocks["top"]["top_port"]
    all_count, top_all = clocks["top"]["top_all"]
    print(f"  clock arrivals, func, {corner} corner: top's registers {top_all:.1f} ps ({all_count}), "
          f"top's registers at the slices' pins {top_port:.1f} ps ({top_count})")
    print(f"    {'slice':22} {'clock pin':>9} {'mean':>7} {'at pins':>7} {'gap':>6} {'bc/cfg earliest':>16}")
    weighted = 0.0
    registers = 0
    for instance, slice in sorted(clocks["slices"].items()):
        gap = slice["port"] - top_port
        weighted += slice["port"] * slice["port_registers"]
        registers += slice["port_registers"]
        print(f"    {instance:22} {slice['pin']:9.1f} {slice['mean']:7.1f} {slice['port']:7.1f} {gap:+6.1f} "
              f"{slice['station']:+16.1f}  {slice['station_pin']}")
        if corner == "fast" and slice["station"] < STATION_BUDGET_PS:
            faults.append(f"func fast: {slice['station_pin']} changes {slice['station']:.1f} ps after {instance}'s mean "
                          f"register arrival, short of the slice's budget of {STATION_BUDGET_PS:.0f} ps")
        if slice["station_pins"] - slice["unread"] <= 0:
            faults.append(f"func {corner}: no bc_* or cfg_* pin of {instance} is read inside it")
    if not registers:
        return faults + [f"func {corner}: no slice has registers at its pins"]
    slices_port = weighted / registers
    gap = slices_port - top_port
    print(f"    slices' registers at their pins {slices_port:.1f} ps ({registers}), {gap:+.1f} ps from the top's "
          f"(at most {PORT_ARRIVAL_PS:.0f})")
    if abs(gap) > PORT_ARRIVAL_PS:
        faults.append(f"func {corner}: the slices' registers at their pins are clocked {gap:+.1f} ps from the top's, "
                      f"beyond {PORT_ARRIVAL_PS:.0f} ps")
    hold = clocks["hold"]
    if corner == "fast":
        if hold is None:
            faults.append("func fast: the hold cell count is missing")
        else:
            print(f"    top's hold cells {hold['total']}: scan {hold['scan']}, into slices {hold['into_slices']}, "
                  f"out of slices {hold['out_of_slices']}, top to top {hold['top']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("lro_tile", "lro_slice"), default="lro_tile",
                        help="time the tile with its slices, or the slice alone")
    parser.add_argument("--source", choices=("final", "signoff"), default="final",
                        help="the flow's final layout of each level, or the sign-off run's export of it")
    parser.add_argument("--tile-stage", default="final", help="stage of the tile's layout, for --source final")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-spef")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-spef")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--jobs", type=int, default=2, help="sessions run side by side")
    parser.add_argument("--work", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "flat_timing"))
    arguments = parser.parse_args()
    os.chdir(ROOT)

    router = shlex.split(os.environ.get("PNR", ""))
    if not router:
        print("flat_timing: FAIL, the router's command is not set (PNR, from the make include of the tools)")
        return 1

    slice_netlist, slice_spef = level_files("lro_slice", arguments.source, "final")
    slice_netlist = arguments.slice_netlist or slice_netlist
    if arguments.slice_spef:
        slice_spef = dict.fromkeys(CORNERS, arguments.slice_spef)
    if arguments.level == "lro_tile":
        tile_netlist, tile_spef = level_files("lro_tile", arguments.source, arguments.tile_stage)
        tile_netlist = arguments.tile_netlist or tile_netlist
        if arguments.tile_spef:
            tile_spef = dict.fromkeys(CORNERS, arguments.tile_spef)
        netlists = [slice_netlist, tile_netlist]
        top_spef, block_spef = tile_spef, slice_spef
    else:
        netlists = [slice_netlist]
        top_spef, block_spef = slice_spef, dict.fromkeys(CORNERS, "")

    inputs = netlists + list(top_spef.values()) + [path for path in block_spef.values() if path]
    missing = sorted({path for path in inputs if not os.path.exists(path)})
    for path in missing:
        print(f"  fault: {path} is missing")
    if missing:
        print(f"flat_timing: FAIL, {len(missing)} inputs missing")
        return 1
    for path in sorted(set(inputs)):
        print(f"  reads {path}")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    sessions = []
    for mode in arguments.modes:
        for corner in CORNERS:
            name = f"{arguments.level}_{mode}_{corner}"
            environment = dict(os.environ, FLAT_TOP=arguments.level, FLAT_CORNER=corner, FLAT_MODE=mode,
                               FLAT_NETLISTS=" ".join(netlists), FLAT_TOP_SPEF=top_spef[corner],
                               FLAT_SLICE_SPEF=block_spef[corner], FLAT_REPORT=os.path.join(work, name + ".txt"))
            if os.path.exists(environment["FLAT_REPORT"]):
                os.remove(environment["FLAT_REPORT"])
            sessions.append((name, mode, corner, environment))
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        statuses = list(pool.map(lambda session: run_session(router + [os.path.join(HERE, "flat_timing.tcl")], session[3],
                                                             os.path.join(work, session[0] + ".log")), sessions))

    faults = []
    print(f"  {'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8} {'into slices':>12} {'out of slices':>14}")
    crossing = []
    for (name, mode, corner, environment), status in zip(sessions, statuses):
        check = "setup" if corner == "slow" else "hold"
        if status != 0:
            faults.append(f"{name}: the timer ended with {status}, see {os.path.join(work, name + '.log')}")
            continue
        try:
            figures, boundary, clocks = read_summary(environment["FLAT_REPORT"])
        except (OSError, ValueError) as error:
            faults.append(f"{name}: {error}")
            continue
        if arguments.level == "lro_tile" and len(boundary) != 2 * int(figures["slices"]):
            faults.append(f"{name}: {len(boundary)} boundary lines for {figures['slices']} slices")
        worst = {}
        for instance, direction, slack, start, end in boundary:
            if slack is not None and (direction not in worst or slack < worst[direction][0]):
                worst[direction] = (slack, instance, start, end)
        for direction, (slack, instance, start, end) in worst.items():
            crossing.append((slack, mode, check, direction, instance, start, end))
        wns = float(figures["wns_ps"])
        text = {direction: f"{worst[direction][0]:.1f}" if direction in worst else "-" for direction in ("input", "output")}
        print(f"  {mode:6} {corner:6} {check:6} {wns:9.1f} {float(figures['tns_ps']):11.1f} "
              f"{figures['failing_endpoints']:>8} {text['input']:>12} {text['output']:>14}")
        if wns < 0:
            faults.append(f"{mode} {check} misses by {-wns:.1f} ps at {figures['failing_endpoints']} endpoints")
        if arguments.level == "lro_tile" and mode == "func":
            faults += clock_report(corner, int(figures["slices"]), clocks)
    for slack, mode, check, direction, instance, start, end in sorted(crossing)[:4]:
        way = "into" if direction == "input" else "out of"
        print(f"  {mode} {check} {way} {instance}: {slack:.1f} ps from {start} to {end}")

    for fault in faults:
        print(f"  fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"flat_timing: {verdict}, {len(faults)} faults, {arguments.level} in {len(sessions)} sessions, "
          f"setup at the slow corner and hold at the fast one, each at least 0 ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
