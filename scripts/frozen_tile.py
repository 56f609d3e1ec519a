#!/usr/bin/env python3
"""The tile after the ECO against the signed-off tile, layout for layout.

Stands in for sign-off's frozen check of the tile after the ECO (the tool
rows of the pending list): that check refuses a start that equals the final
layout, and the ECO leaves the tile's own layout as it was signed off. The
two DEF files must be equal byte for byte, which holds the tile's ports,
pins and their order, outline, netlist, placement, clock tree and wiring,
so no cell is added and no net is routed again. Where they differ, the
check names each DEF section that differs and how many of its lines.
"""

import argparse
import hashlib
import sys


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def sections(path):
    """Lines of each top-level DEF section, keyed by section name."""
    result = {}
    name = "HEADER"
    with open(path, encoding="ascii", errors="replace") as f:
        for line in f:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                        "REGIONS", "GROUPS", "NONDEFAULTRULES", "TRACKS", "ROW", "GCELLGRID"):
                name = word
            elif word == "END" and len(line.split()) > 1 and line.split()[1] == name:
                result.setdefault(name, []).append(line)
                name = "HEADER"
                continue
            result.setdefault(name, []).append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signed-off", required=True, help="DEF of the signed-off tile")
    parser.add_argument("--after", required=True, help="DEF of the tile after the ECO")
    args = parser.parse_args()

    try:
        before, after = digest(args.signed_off), digest(args.after)
    except OSError as error:
        print(f"frozen tile: FAIL, cannot read a layout: {error}")
        return 1

    if before == after:
        print(f"frozen tile: PASS, {args.after} equals {args.signed_off} byte for byte "
              f"(sha256 {after[:16]}): no cell added, moved or resized, no net routed again")
        return 0

    old, new = sections(args.signed_off), sections(args.after)
    print(f"frozen tile: FAIL, {args.after} differs from {args.signed_off}")
    for name in sorted(set(old) | set(new)):
        a, b = old.get(name, []), new.get(name, [])
        if a != b:
            changed = len(set(a) ^ set(b))
            print(f"  section {name}: {len(a)} lines signed off, {len(b)} after, {changed} lines in one only")
    return 1


if __name__ == "__main__":
    sys.exit(main())
