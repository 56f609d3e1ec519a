#!/usr/bin/env python3
"""Supply feed points of both levels: the tile's bumps on M9 and the slice's M7 via stacks."""

import argparse
import os
import re
import sys

# Staggered microbump array over the tile (see the floorplan document). Rows
# are ROW_PITCH_UM apart. Along a row the bumps stand half an M9 pitch apart
# and alternate VDD and VSS, each row shifted by half that from the last, so
# that every bump lands a quarter bump pitch off the middle of an M9 bundle
# of its own net.
ROW_PITCH_UM = 43.2
BUMP_PAD_UM = 20.0
# Feed points a bump gives sign-off, along each strap under its pad
PAD_POINTS = 5
SUPPLIES = {"VDD": 0.70, "VSS": 0.0}
# The slice's M6 pins take the current where the top's M7 straps cross them
SLICE_FEED_UM = 2.0
# M9 straps of one net closer than this belong to one bundle
BUNDLE_GAP_UM = 3.0
# A bump needs at least this many straps under its pad
MIN_STRAPS = 3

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
    """Bump centres of each net, with the M9 straps under each pad.

    The array is laid out from the middle of the widest VDD bundle. A bump is
    kept where at least MIN_STRAPS straps run under its whole pad and every
    strap there is of one net, which is then the bump's net."""
    straps = [s for s in stripes if s["layer"] == "M9" and s["net"] in SUPPLIES and s["x0"] == s["x1"]]
    vdd = sorted({s["x0"] for s in straps if s["net"] == "VDD"})
    if not vdd:
        raise ValueError("no VDD strap on M9")
    groups = [[vdd[0]]]
    for x in vdd[1:]:
        if x - groups[-1][-1] < BUNDLE_GAP_UM + max(s["width"] for s in straps):
            groups[-1].append(x)
        else:
            groups.append([x])
    middles = [(group[0] + group[-1]) / 2 for group in groups if len(group) == max(len(g) for g in groups)]
    if len(middles) < 2:
        raise ValueError("fewer than two whole VDD bundles on M9")
    pitch = (middles[1] - middles[0]) / 2
    middle = middles[0]
    half = BUMP_PAD_UM / 2
    rows = int((die[3] - die[1] - BUMP_PAD_UM) / ROW_PITCH_UM) + 1
    first = die[1] + (die[3] - die[1] - (rows - 1) * ROW_PITCH_UM) / 2
    placed = {net: [] for net in SUPPLIES}
    for row in range(rows):
        y = first + row * ROW_PITCH_UM
        x = middle + pitch / 4 * (1 if row % 2 else -1)
        x -= pitch * int((x - die[0]) / pitch)
        while x + half <= die[2]:
            under = [s for s in straps if abs(s["x0"] - x) < half - s["width"] / 2 and min(s["y0"], s["y1"]) < y + half
                     and max(s["y0"], s["y1"]) > y - half]
            nets = {s["net"] for s in under}
            whole = [s for s in under if min(s["y0"], s["y1"]) <= y - half and y + half <= max(s["y0"], s["y1"])]
            if x - half >= die[0] and len(nets) == 1 and len(whole) == len(under) >= MIN_STRAPS:
                placed[nets.pop()].append((round(x, 3), round(y, 3), under))
            x += pitch
    return placed, pitch


def slice_feeds(stripes, slices, width, height, pins):
    """Crossings of the top's M7 straps with slice 0's M6 pins, in the slice's own frame."""
    x, y, orient = slices[0]
    if orient != "N":
        raise ValueError(f"slice 0 stands at {orient}, not R0")
    feeds = {}
    for net, rows in pins.items():
        straps = [s for s in stripes if s["layer"] == "M7" and s["net"] == net and s["x0"] == s["x1"] and x < s["x0"] < x + width]
        feeds[net] = sorted({(round(s["x0"] - x, 3), row) for row in rows for s in straps
                             if min(s["y0"], s["y1"]) <= y + row <= max(s["y0"], s["y1"])})
        if not feeds[net]:
            raise ValueError(f"no M7 {net} strap crosses slice 0's pins")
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
        placed, pitch = bumps(die, stripes)
        feeds = slice_feeds(stripes, slices, width, height, pins)
    except (AttributeError, KeyError, ValueError) as error:
        print(f"power_sources: FAIL, the layouts could not be read ({error})")
        return 1
    faults = [f"no {net} bump lands on an M9 bundle" for net, points in placed.items() if not points]
    if faults:
        print(f"power_sources: FAIL, {'; '.join(faults)}")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    for net, volts in SUPPLIES.items():
        write_vsrc(os.path.join(arguments.out, f"lro_tile_{net}.vsrc"), [(x, y) for x, y, _ in placed[net]], BUMP_PAD_UM, volts)
        write_vsrc(os.path.join(arguments.out, f"lro_slice_{net}.vsrc"), feeds[net], SLICE_FEED_UM, volts)

    # The same bumps for sign-off, as points along each strap under the pad
    step = BUMP_PAD_UM / (PAD_POINTS - 1) * 0.8
    offsets = [(k - (PAD_POINTS - 1) / 2) * step for k in range(PAD_POINTS)]
    with open(os.path.join(arguments.out, "lro_tile_sources.toml"), "w") as handle:
        handle.write(f"# Bumps of the tile on M9, from {arguments.tile_def}\n[power.sources]\n")
        for net in SUPPLIES:
            points = ", ".join(f'["M9", {strap["x0"]:.3f}, {y + offset:.3f}]' for x, y, under in placed[net]
                               for strap in under for offset in offsets)
            handle.write(f"{net} = [{points}]\n")

    print(f"  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, bumps every {pitch:.2f} um in staggered rows "
          f"{ROW_PITCH_UM} um apart, {BUMP_PAD_UM:.0f} um pads")
    for net in SUPPLIES:
        print(f"  {net}: {len(placed[net])} bumps, slice feeds {len(feeds[net])}")
    print(f"power_sources: PASS, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
