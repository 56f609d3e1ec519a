#!/usr/bin/env python3
"""Utilization of the slice in the outline frozen at RTL freeze, against the 54% that sized it, and its die in the final layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

TARGET = 0.54


def measure(def_path, setup):
    """Cell area, room and die of one layout, as the floorplan check computes them."""
    _, notes = check_floorplan.check(def_path, setup)
    figure = None
    for note in notes:
        match = re.match(r"utilization [\d.]+% \((\d+) um2 over (\d+) um2\)$", note)
        if match:
            figure = tuple(float(value) for value in match.groups())
    if figure is None:
        raise ValueError(f"the floorplan check gave no utilization figure for {def_path}")
    with open(def_path) as handle:
        head = handle.read(1 << 20)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
    return figure[0], figure[1], (die[2] - die[0], die[3] - die[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", default="build/lro_slice/place/lro_slice.def",
                        help="the placed slice, which the target applies to")
    parser.add_argument("--final", default="build/lro_slice/final/lro_slice.def")
    parser.add_argument("--setup", default="flow/lro_slice/setup.tcl")
    arguments = parser.parse_args()
    for path in (arguments.def_path, arguments.final, arguments.setup):
        if not os.path.exists(path):
            print(f"utilization: FAIL, {path} is missing")
            return 1
    layouts = {}
    try:
        for name, path in (("placed", arguments.def_path), ("final", arguments.final)):
            layouts[name] = measure(path, arguments.setup)
    except (AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"utilization: FAIL, a layout could not be read ({error!r})")
        return 1

    # The target sized the outline at RTL freeze, at placement as the plan
    # measures it, and the outline has been frozen since. The mends made
    # after freeze fill it further, so only a die other than the frozen one,
    # or an outline too large for its cells, is a fault. The final layout
    # adds the clock tree and hold buffers in the same outline.
    faults = []
    settings = check_floorplan.read_setup(arguments.setup)
    frozen_height = float(settings["frozen_core_height"]) + 2 * float(settings["die_margin"])
    for name, (cells, room, die) in layouts.items():
        print(f"  {name:6} standard cells {cells:,.0f} um2 over {room:,.0f} um2, {100 * cells / room:.1f}%, "
              f"die {die[0]:.3f} x {die[1]:.3f} um ({die[0] * die[1]:,.0f} um2)")
    cells, room, die = layouts["placed"]
    value = cells / room
    tolerance = check_floorplan.UTILIZATION_TOLERANCE
    if abs(die[1] - frozen_height) > 1e-3:
        faults.append(f"the die is {die[1]:.3f} um tall, not the {frozen_height:.3f} um frozen at RTL freeze")
    if value < TARGET - tolerance:
        faults.append(f"the placed slice's {100 * value:.1f}% lies below {100 * TARGET:.0f}% by more than {100 * tolerance:.0f} point")
    elif value > TARGET + tolerance:
        print(f"  note: {100 * (value - TARGET):.1f} points above the {100 * TARGET:.0f}% that sized the frozen outline")
    final_die = layouts["final"][2]
    if max(abs(final_die[0] - die[0]), abs(final_die[1] - die[1])) > 1e-3:
        faults.append(f"the final die {final_die[0]:.3f} x {final_die[1]:.3f} um differs from the placed {die[0]:.3f} x {die[1]:.3f} um")
    for fault in faults:
        print(f"  fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"utilization: {verdict}, {100 * value:.1f}% placed in the frozen outline, which {100 * TARGET:.0f}% sized, "
          f"in a die of {die[0]:.3f} x {die[1]:.3f} um ({die[0] * die[1]:,.0f} um2)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
