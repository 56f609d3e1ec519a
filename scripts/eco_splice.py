#!/usr/bin/env python3
"""Splices the routing of an ECO's changed nets into the placed layout.

The placed DEF keeps every other net's wiring as it was written from the
signed-off database; the routed DEF comes from the session that routed the
changed nets with the others held as special nets. Via definitions that the
router made are added to the placed DEF's VIAS section.
"""

import argparse
import re
import sys


def sections(lines):
    """Start and end line of each named section (VIAS, NETS, ...)."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|NONDEFAULTRULES)\s+(\d+)\s*;", line)
        if match:
            name = match.group(1)
            end = next(i for i in range(index + 1, len(lines)) if lines[i].startswith(f"END {name}"))
            found[name] = (index, end)
    return found


def entries(lines, start, end):
    """Entries of a section, each '- NAME ...' up to the line ending in ';'."""
    result = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            index += 1
            continue
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        result[name] = lines[first:index + 1]
        order.append(name)
        index += 1
    return result, order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placed = open(args.placed).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = [name for name in open(args.nets).read().split() if name]

    placed_sections = sections(placed)
    routed_sections = sections(routed)
    placed_nets, net_order = entries(placed, *placed_sections["NETS"])
    routed_nets, _ = entries(routed, *routed_sections["NETS"])
    missing = [name for name in changed if name not in routed_nets or name not in placed_nets]
    if missing:
        sys.exit(f"eco_splice: {len(missing)} changed nets missing from a layout, such as {missing[:5]}")
    def pin_count(entry):
        text = " ".join(entry)
        return len(re.findall(r"\( [^()]+ \)", text.split(" + ")[0]))

    unrouted = [name for name in changed
                if pin_count(routed_nets[name]) > 1 and not any("ROUTED" in line for line in routed_nets[name])]
    if unrouted:
        sys.exit(f"eco_splice: {len(unrouted)} changed nets left unrouted, such as {unrouted[:5]}")

    for name in changed:
        placed_nets[name] = routed_nets[name]

    # via definitions the router added
    new_vias = []
    if "VIAS" in routed_sections:
        routed_vias, via_order = entries(routed, *routed_sections["VIAS"])
        placed_vias = {}
        if "VIAS" in placed_sections:
            placed_vias, _ = entries(placed, *placed_sections["VIAS"])
        new_vias = [routed_vias[name] for name in via_order if name not in placed_vias]
    if new_vias and "VIAS" not in placed_sections:
        sys.exit("eco_splice: the router made vias, and the placed layout has no VIAS section to take them")

    out = []
    start, end = placed_sections["NETS"]
    vias = placed_sections.get("VIAS")
    index = 0
    while index < len(placed):
        if vias and index == vias[0]:
            count = int(placed[index].split()[1]) + len(new_vias)
            out.append(f"VIAS {count} ;")
            out.extend(placed[vias[0] + 1:vias[1]])
            for via in new_vias:
                out.extend(via)
            index = vias[1]
            continue
        if index == start:
            out.append(placed[index])
            for name in net_order:
                out.extend(placed_nets[name])
            index = end
            continue
        out.append(placed[index])
        index += 1
    open(args.out, "w").write("\n".join(out))
    print(f"eco_splice: {len(changed)} nets spliced, {len(new_vias)} vias added -> {args.out}")


if __name__ == "__main__":
    main()
