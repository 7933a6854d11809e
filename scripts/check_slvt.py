#!/usr/bin/env python3
# =====================================================================
# check_slvt.py
# SLVT share of the standard cells of one level
# =====================================================================
import argparse

from check_reader import MISS, components_by_kind, read_def, read_lef, run

LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef_files)
    components = components_by_kind(read_def(arguments.def_file), masters)

    # Fill, taps and macros are left out, as are end caps, which use the tap master.
    cells = [c for c in components if c["kind"] == "cell"]
    slvt = [c for c in cells if c["master"].endswith("_SL")]
    if not cells:
        print(f"slvt: no standard cells in {arguments.def_file}")
        return MISS

    share = 100.0 * len(slvt) / len(cells)
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt: {len(slvt)} of {len(cells)} cells, {share:.2f}% (limit {LIMIT_PCT:.0f}%) {verdict}"
          f" in {arguments.def_file}")
    return 0 if share <= LIMIT_PCT else MISS


run(main)
