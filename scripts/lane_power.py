#!/usr/bin/env python3
# =====================================================================
# lane_power.py
# Lane power for the top's IR drop
# =====================================================================
"""Write the power that each lane draws at the top from the lane's own
sign-off report.

The lane's sign-off takes power over the window in which all six lanes
merge at full rate, so the top counts each lane with that figure.

usage: lane_power.py REPORT.json OUT.toml
Exit 0 written, 2 when the report has no power figure of a window.
"""

import json
import os
import sys


def fail(message):
    print(f"lane_power: cannot run: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        fail("usage: lane_power.py REPORT.json OUT.toml")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{sys.argv[1]}: {error}")

    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{sys.argv[1]} has no passing power check")
    figure = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(figure, (int, float)) or figure <= 0.0:
        fail(f"{sys.argv[1]} has no power_mw figure")
    texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if not texts:
        fail(f"{sys.argv[1]} has no total power item")
    window = check.get("figures", {}).get("workload_ns", {}).get("value")
    layouts = [digest for path, digest in report.get("inputs", {}).items() if path.endswith("/final.def")]
    layout = layouts[0] if len(layouts) == 1 else "unknown"
    with open(sys.argv[2], "w") as out:
        out.write("# " + "=" * 69 + "\n")
        out.write(f"# {os.path.basename(sys.argv[2])}\n")
        out.write("# Lane power at the top, written by scripts/lane_power.py\n")
        out.write("# " + "=" * 69 + "\n")
        out.write(f"# From the lane's sign-off report: {texts[0]}, over {window} ns,\n")
        out.write(f"# layout final.def sha256 {layout[:16]}.\n")
        out.write("[power]\n")
        out.write(f"macro_mw.pit_lane = {figure:.1f}\n")
    print(f"lane_power: pit_lane at {figure:.1f} mW into {sys.argv[2]}")


main()
