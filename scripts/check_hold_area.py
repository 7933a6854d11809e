#!/usr/bin/env python3
# =====================================================================
# check_hold_area.py
# Hold-buffer area against standard-cell area
# =====================================================================
import argparse

from check_reader import MISS, components_by_kind, read_def, read_lef, run

LIMIT_PCT = 8.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold repair")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef_files)
    components = components_by_kind(read_def(arguments.def_file), masters)

    # Areas from each master's LEF SIZE. The repair names every buffer
    # it inserts with its prefix and a number, so a register or net
    # named hold... in the RTL must not be taken for one.
    cells = [c for c in components if c["kind"] == "cell"]
    holds = [c for c in cells
             if c["name"].startswith(arguments.prefix) and c["name"][len(arguments.prefix):].isdigit()]
    cell_area = sum(c["width"] * c["height"] for c in cells)
    hold_area = sum(c["width"] * c["height"] for c in holds)
    if cell_area == 0.0:
        print(f"hold: no standard cells in {arguments.def_file}")
        return MISS

    share = 100.0 * hold_area / cell_area
    verdict = "pass" if share < LIMIT_PCT else "FAIL"
    print(f"hold: {len(holds)} buffers, {hold_area:.1f} of {cell_area:.1f} um2, {share:.2f}%"
          f" (limit under {LIMIT_PCT:.0f}%) {verdict} in {arguments.def_file}")
    return 0 if share < LIMIT_PCT else MISS


run(main)
