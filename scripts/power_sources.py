#!/usr/bin/env python3
"""Supply feed points of both levels: the tile's bumps on M9 and the slice's M7 via stacks."""

import argparse
import os
import re
import sys

# Staggered flip-chip microbump array over the tile (see the floorplan
# document): rows alternate VDD and VSS, and each bump sits on an M9 strap of
# its own net.
BUMP_PITCH_UM = 43.2
BUMP_PAD_UM = 20.0
# Feed points a bump gives sign-off, along its strap under the pad
PAD_POINTS = 5
SUPPLIES = {"VDD": 0.70, "VSS": 0.0}
# The slice's M6 pins take the current where the top's M7 straps cross them
SLICE_FEED_UM = 2.0

STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def read_tile(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    stripes = []
    for entry in section.split(";\n"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name or name.group(1) not in SUPPLIES:
            continue
        for layer, width, x0, y0, x1, y1 in STRIPE.findall(entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes.append({"net": name.group(1), "layer": layer, "width": float(width) / units,
                            "x0": float(x0) / units, "y0": float(y0) / units,
                            "x1": float(x1) / units, "y1": float(y1) / units})
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    slices = {}
    for index, x, y, orient in re.findall(r"- g_slice\\?\[(\d+)\\?\]\.u_slice lro_slice \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        slices[int(index)] = (float(x) / units, float(y) / units, orient)
    return die, stripes, slices


def read_slice_pins(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO lro_slice\n(.*?)^END lro_slice", text, re.M | re.S).group(1)
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro).groups())
    pins = {}
    for net in SUPPLIES:
        body = re.search(r"PIN %s\n(.*?)END %s" % (net, net), macro, re.S).group(1)
        if "LAYER M6" not in body:
            raise ValueError(f"the slice's {net} pins are not on M6")
        # the straps across the whole width; the stubs at the edges repeat them
        pins[net] = sorted({round((float(y0) + float(y1)) / 2, 4)
                            for x0, y0, x1, y1 in re.findall(r"RECT +([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)
                            if float(x0) < 0.1 and float(x1) > width - 0.1})
        if not pins[net]:
            raise ValueError(f"the slice's {net} pin has no strap across it")
    return width, height, pins


def bumps(die, stripes):
    """Bump centres of each net, on its M9 straps, where the pad lies wholly on the strap."""
    placed = {net: [] for net in SUPPLIES}
    rows = int((die[3] - die[1]) / BUMP_PITCH_UM)
    for row in range(rows):
        y = die[1] + BUMP_PITCH_UM / 2 + row * BUMP_PITCH_UM
        net = "VDD" if row % 2 == 0 else "VSS"
        for stripe in stripes:
            if stripe["layer"] != "M9" or stripe["net"] != net or stripe["x0"] != stripe["x1"]:
                continue
            low, high = sorted((stripe["y0"], stripe["y1"]))
            if low <= y - BUMP_PAD_UM / 2 and y + BUMP_PAD_UM / 2 <= high:
                placed[net].append((stripe["x0"], y))
    return {net: sorted(set(points)) for net, points in placed.items()}


def slice_feeds(stripes, slices, width, height, pins):
    """Crossings of the top's M7 straps with slice 0's M6 pins, in the slice's own frame."""
    x, y, orient = slices[0]
    if orient != "N":
        raise ValueError(f"slice 0 stands at {orient}, not R0")
    feeds = {}
    for net, rows in pins.items():
        columns = sorted({stripe["x0"] - x for stripe in stripes
                          if stripe["layer"] == "M7" and stripe["net"] == net and stripe["x0"] == stripe["x1"]
                          and x < stripe["x0"] < x + width
                          and min(stripe["y0"], stripe["y1"]) <= y and max(stripe["y0"], stripe["y1"]) >= y + height})
        if not columns:
            raise ValueError(f"no M7 {net} strap crosses slice 0")
        feeds[net] = [(column, row) for row in rows for column in columns]
    return feeds


def write_vsrc(path, points, size, volts):
    with open(path, "w") as handle:
        for x, y in points:
            handle.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {volts:.3f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-def", default="build/lro_tile/final/lro_tile.def")
    parser.add_argument("--slice-lef", default="build/lro_slice/views/lro_slice.lef")
    parser.add_argument("--out", default=os.path.join(os.environ.get("CHECK_DIR", "build/checks"), "power_sources"))
    arguments = parser.parse_args()
    for path in (arguments.tile_def, arguments.slice_lef):
        if not os.path.exists(path):
            print(f"power_sources: FAIL, {path} is missing")
            return 1
    try:
        die, stripes, slices = read_tile(arguments.tile_def)
        width, height, pins = read_slice_pins(arguments.slice_lef)
        placed = bumps(die, stripes)
        feeds = slice_feeds(stripes, slices, width, height, pins)
    except (AttributeError, KeyError, ValueError) as error:
        print(f"power_sources: FAIL, the layouts could not be read ({error})")
        return 1
    faults = [f"no {net} bump lands on an M9 strap" for net, points in placed.items() if not points]
    if faults:
        print(f"power_sources: FAIL, {'; '.join(faults)}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for net, volts in SUPPLIES.items():
        write_vsrc(os.path.join(arguments.out, f"lro_tile_{net}.vsrc"), placed[net], BUMP_PAD_UM, volts)
        write_vsrc(os.path.join(arguments.out, f"lro_slice_{net}.vsrc"), feeds[net], SLICE_FEED_UM, volts)

    # The same bumps for sign-off, as points along each strap under its pad
    step = BUMP_PAD_UM / (PAD_POINTS - 1) * 0.8
    offsets = [(k - (PAD_POINTS - 1) / 2) * step for k in range(PAD_POINTS)]
    with open(os.path.join(arguments.out, "lro_tile_sources.toml"), "w") as handle:
        handle.write(f"# Bumps of the tile on M9, from {arguments.tile_def}\n[power.sources]\n")
        for net in SUPPLIES:
            points = ", ".join(f'["M9", {x:.3f}, {y + offset:.3f}]' for x, y in placed[net] for offset in offsets)
            handle.write(f"{net} = [{points}]\n")

    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, bumps every {BUMP_PITCH_UM} um in staggered rows, "
          f"{BUMP_PAD_UM:.0f} um pads")
    for net in SUPPLIES:
        print(f"  {net}: {len(placed[net])} bumps, slice feeds {len(feeds[net])}")
    print(f"power_sources: PASS, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
