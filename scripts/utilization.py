#!/usr/bin/env python3
"""Utilization of the placed slice against the specification's 54%."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

TARGET = 0.54


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", default="build/lro_slice/place/lro_slice.def")
    parser.add_argument("--setup", default="flow/lro_slice/setup.tcl")
    arguments = parser.parse_args()
    for path in (arguments.def_path, arguments.setup):
        if not os.path.exists(path):
            print(f"utilization: FAIL, {path} is missing")
            return 1
    try:
        _, notes = check_floorplan.check(arguments.def_path, arguments.setup)
    except (AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"utilization: FAIL, {arguments.def_path} could not be read ({error!r})")
        return 1

    # The floorplan check computes the figure and holds it to the flow's
    # setting. Here it is held to the specification's target.
    figure = None
    for note in notes:
        match = re.match(r"utilization [\d.]+% \((\d+) um2 over (\d+) um2\)$", note)
        if match:
            figure = tuple(float(value) for value in match.groups())
    if figure is None:
        print("utilization: FAIL, the floorplan check gave no utilization figure")
        return 1
    cells, room = figure
    value = cells / room
    tolerance = check_floorplan.UTILIZATION_TOLERANCE
    print(f"  standard cells {cells:,.0f} um2, core less memories and halos {room:,.0f} um2")
    verdict = "PASS" if abs(value - TARGET) <= tolerance else "FAIL"
    print(f"utilization: {verdict}, {100 * value:.1f}% against {100 * TARGET:.0f}% within {100 * tolerance:.0f} point, "
          f"{arguments.def_path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
