#!/usr/bin/env python3
# =====================================================================
# check_utilisation.py
# Starting utilisation of a partition floorplan
# =====================================================================
import argparse

from check_reader import MISS, components_by_kind, core_box, read_def, read_lef, run

# The target is 50%. The band of 5 points either side is derived in
# tests/checks.rst, from what moves the figure after the core is sized.
TARGET_PCT = 50.0
TOLERANCE_PCT = 5.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef_files)
    design = read_def(arguments.def_file)
    components = components_by_kind(design, masters)

    x_low, y_low, x_high, y_high = core_box(design, masters)
    core_area = (x_high - x_low) * (y_high - y_low)
    areas = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "filler": 0.0}
    for component in components:
        areas[component["kind"]] += component["width"] * component["height"]
    used = areas["cell"] + areas["tap"] + areas["macro"]
    utilisation = 100.0 * used / core_area

    inside = abs(utilisation - TARGET_PCT) <= TOLERANCE_PCT
    print(f"utilisation: cells {areas['cell']:.1f}, taps {areas['tap']:.1f}, macros {areas['macro']:.1f}"
          f" um2 in a {x_high - x_low:.3f} x {y_high - y_low:.3f} um core of {core_area:.1f} um2")
    print(f"utilisation: {utilisation:.2f}% (target {TARGET_PCT:.0f} +- {TOLERANCE_PCT:.0f}%)"
          f" {'pass' if inside else 'FAIL'} in {arguments.def_file}")
    return 0 if inside else MISS


run(main)
