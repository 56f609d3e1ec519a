#!/usr/bin/env python3
"""Markers of the tile's DRC that lie on the slices' vias onto memory power pins.

The tile's sign-off run leaves the memories inside each hardened slice
without their LEF pins, which the slice's own run puts in, so the M4
enclosure of each M5-to-M4 via onto a memory's power pin stands alone there
and breaks the rule on even multiples of the M4 width. This check reads the
markers of those rules from the tile's sign-off run and passes only if each
one lies on a power pin of a memory, placed as the slice's layout and the
tile's layout place them. A marker anywhere else is a fault.
"""

import argparse
import os
import re
import sys

RULES = ("M4.W.3",)
LAYER = "M4"
POWER_PINS = ("VDD", "VSS")
TOLERANCE = 0.001  # um, the markers' rounding
SLICE = "lro_slice"

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    """Units, die size and placed components (name, master, x, y, orientation) of a DEF."""
    components = []
    units = die = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(v) for v in re.findall(r"-?\d+", line)]
                die = (values[2] - values[0], values[3] - values[1])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, float(x), float(y), orient))
    if units is None or die is None:
        raise ValueError(f"{path} has no units or die area")
    return units, (die[0] / units, die[1] / units), [
        (name, master, x / units, y / units, orient) for name, master, x, y, orient in components]


def read_lef_pins(path, macro):
    """Size of a macro and its power pins' rectangles on LAYER, in its own frame."""
    size = None
    rects = []
    pin = None
    layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in POWER_PINS and layer == LAYER:
                rects.append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None or not rects:
        raise ValueError(f"{path} gives no size or no {LAYER} power pins for {macro}")
    return size, rects


def place(rect, x, y, orient, size):
    """A rectangle of a master's frame in its parent's frame, as DEF places it."""
    w, h = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FN":
        return (x + w - x1, y + y0, x + w - x0, y + y1)
    if orient == "S":
        return (x + w - x1, y + h - y1, x + w - x0, y + h - y0)
    if orient == "FS":
        return (x + x0, y + h - y1, x + x1, y + h - y0)
    raise ValueError(f"orientation {orient} is not handled")


def inside(point, rect):
    return (rect[0] - TOLERANCE <= point[0] <= rect[2] + TOLERANCE
            and rect[1] - TOLERANCE <= point[1] <= rect[3] + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", default="build/signoff/lro_tile/drc/violations.txt",
                        help="the markers of the tile's sign-off DRC")
    parser.add_argument("--tile-def", default="build/lro_tile/final/lro_tile.def")
    parser.add_argument("--slice-def", default="build/lro_slice/final/lro_slice.def")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()
    for path in (arguments.violations, arguments.tile_def, arguments.slice_def, arguments.lef_dir):
        if not os.path.exists(path):
            print(f"memory_pin_vias: FAIL, {path} is missing")
            return 1

    try:
        _, slice_size, slice_parts = read_def(arguments.slice_def)
        _, _, tile_parts = read_def(arguments.tile_def)
        memories = {}
        for _, master, _, _, _ in slice_parts:
            lef = os.path.join(arguments.lef_dir, master + ".lef")
            if master.startswith("fake") and master not in memories:
                if not os.path.exists(lef):
                    raise ValueError(f"{lef} is missing")
                memories[master] = read_lef_pins(lef, master)
        # every memory's outline and power pins, in the tile's frame
        placed = []
        slices = [part for part in tile_parts if part[1] == SLICE]
        for slice_name, _, sx, sy, sorient in slices:
            for name, master, mx, my, morient in slice_parts:
                if master not in memories:
                    continue
                size, rects = memories[master]
                outline = place(place((0, 0) + size, mx, my, morient, size), sx, sy, sorient, slice_size)
                pins = [place(place(rect, mx, my, morient, size), sx, sy, sorient, slice_size) for rect in rects]
                placed.append((f"{slice_name}/{name}", outline, pins))
    except (ValueError, IndexError, OSError) as error:
        print(f"memory_pin_vias: FAIL, a layout or view could not be read ({error})")
        return 1
    if not slices or not placed:
        print(f"memory_pin_vias: FAIL, {len(slices)} slices and {len(placed)} memories found in the layouts")
        return 1

    markers = 0
    elsewhere = []
    with open(arguments.violations) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] not in RULES:
                continue
            try:
                if len(words) != 5:
                    raise ValueError("not four coordinates")
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
            except ValueError:
                print(f"memory_pin_vias: FAIL, line {number} of {arguments.violations} could not be read: {line.strip()}")
                return 1
            markers += 1
            ends = ((x0, y0), (x1, y1))
            found = False
            for _, outline, pins in placed:
                if not all(inside(end, outline) for end in ends):
                    continue
                if any(all(inside(end, pin) for end in ends) for pin in pins):
                    found = True
                    break
            if not found:
                elsewhere.append(line.strip())

    print(f"  {len(slices)} slices, {len(placed)} memories, {markers} markers of {', '.join(RULES)}")
    if elsewhere:
        print(f"memory_pin_vias: FAIL, {len(elsewhere)} of {markers} markers are not on a memory's power pin, "
              f"first: {'; '.join(elsewhere[:5])}")
        return 1
    print(f"memory_pin_vias: PASS, 0 faults, each of {markers} markers of {', '.join(RULES)} "
          f"lies on a memory's {LAYER} power pin inside a slice")
    return 0


if __name__ == "__main__":
    sys.exit(main())
