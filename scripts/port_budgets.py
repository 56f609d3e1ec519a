#!/usr/bin/env python3
"""Port budgets of a hardened block, for its hand-off."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import OrderedDict

PIN = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)")


def port_entries(config):
    """Every [[timing.port]] entry, included files first."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    entries = []
    for include in includes:
        with open(include, "rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("port", [])
    return entries + data.get("timing", {}).get("port", [])


def lef_ports(lef):
    """Pins of the abstract with their directions, in the file's order."""
    ports = OrderedDict()
    name = None
    for line in open(lef):
        match = PIN.match(line)
        if match:
            name = match.group(1)
            continue
        match = DIRECTION.match(line)
        if match and name is not None:
            ports[name] = match.group(1).lower()
            name = None
    return ports


def bus_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def binding(entries, port, key):
    """The first entry whose name matches the port and that gives the key."""
    for entry in entries:
        if key in entry and (fnmatch.fnmatchcase(port, entry.get("name", "")) or fnmatch.fnmatchcase(bus_of(port), entry.get("name", ""))):
            return entry
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration of the block")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its pins")
    parser.add_argument("--clock", action="append", default=[], help="clock port, left out of the budgets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    entries = port_entries(arguments.config)
    ports = lef_ports(arguments.lef)
    if not entries or not ports:
        sys.exit(f"port_budgets: no [[timing.port]] entry in {arguments.config} or no pin in {arguments.lef}")

    # one row a bus, which must take one budget over all its bits
    rows = OrderedDict()
    faults = []
    for port, direction in ports.items():
        if port in arguments.clock or direction not in ("input", "output"):
            continue
        key = f"{direction}_ns"
        entry = binding(entries, port, key)
        if entry is None:
            faults.append(f"{port}: no entry gives {key}")
            continue
        bus = bus_of(port)
        row = (direction, entry["name"], tuple(entry[key]), entry.get("driver", "-"), entry.get("load_ff", "-"))
        if bus in rows and rows[bus][0] != row:
            faults.append(f"{bus}: bits under different budgets ({rows[bus][0][1]}, {row[1]})")
            continue
        width = rows[bus][1] + 1 if bus in rows else 1
        rows[bus] = (row, width)
    if faults:
        sys.exit("port_budgets: " + "; ".join(faults))

    with open(arguments.out, "w") as out:
        out.write(f"# Port budgets of {arguments.block}, from the [[timing.port]] entries of {arguments.config}\n")
        out.write("# Times in ns, counted from the mean clock arrival at the block's registers, as the\n")
        out.write("# input and output delays of the constraints. For an input, min and max are the\n")
        out.write("# earliest and latest change of its data after the clock edge. For an output, max is\n")
        out.write("# the time that the receiver needs before the next edge, and min the hold time that it\n")
        out.write("# needs after it. Clocks have no budget.\n")
        out.write(f"{'bus':22} {'width':>5} {'direction':9} {'min_ns':>7} {'max_ns':>7} {'driver':20} {'load_ff':>7}  entry\n")
        for bus, (row, width) in rows.items():
            direction, name, (least, most), driver, load = row
            out.write(f"{bus:22} {width:>5} {direction:9} {least:>7.3f} {most:>7.3f} {driver:20} {load:>7}  {name}\n")


if __name__ == "__main__":
    main()
