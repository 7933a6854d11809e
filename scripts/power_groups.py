#!/usr/bin/env python3
# =====================================================================
# power_groups.py
# Merged-phase power of a level by group
# =====================================================================
"""Split a level's sign-off power over the merged phase into groups.

usage: power_groups.py SIGNOFF_FOLDER

The folder is a sign-off run's output. Its power/instances.tsv gives
each instance's power from the cells' Liberty, and report.json the
total, which adds each macro's own allowance (power.macro_mw) to the
Liberty figures. Groups: SRAM Liberty, SRAM allowance, hardened lanes,
clock network, registers, hold buffers and combinational logic.
Exit 0 printed, 2 when a file or figure is missing or the groups do not
add up to the total.
"""

import csv
import json
import re
import sys

GROUPS = ("SRAMs (Liberty)", "SRAMs (per-macro allowance)", "lanes", "clock network",
          "registers", "hold buffers", "combinational logic")


def fail(message):
    print(f"power_groups: cannot run: {message}")
    sys.exit(2)


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "SRAMs (Liberty)"
    if cell == "pit_lane":
        return "lanes"
    if re.match(r"(clkbuf|clkload|macro_clk|cts)", name) or cell.startswith("ICG"):
        return "clock network"
    if re.match(r"(SDF|DFF|DLL|DHL)", cell):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    return "combinational logic"


def main():
    if len(sys.argv) != 2:
        fail("usage: power_groups.py SIGNOFF_FOLDER")
    folder = sys.argv[1]
    try:
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
        with open(f"{folder}/power/instances.tsv") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except (OSError, ValueError) as error:
        fail(str(error))

    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    total = figures.get("power_mw", {}).get("value")
    macros = figures.get("macro_power_mw", {}).get("value")
    if not isinstance(total, (int, float)) or not isinstance(macros, (int, float)):
        fail(f"{folder}/report.json has no power_mw or macro_power_mw figure")

    power = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    for row in rows:
        try:
            watts = float(row["total_w"])
        except (KeyError, ValueError):
            fail(f"unreadable row in instances.tsv: {row}")
        group = group_of(row["instance"], row["cell"])
        power[group] += watts * 1000.0
        if not re.match(r"(FILLER|TAPCELL|DECAP)", row["cell"]):
            count[group] += 1

    # The sign-off adds the lanes' own figures and each SRAM's allowance
    # to the macros' Liberty power.
    lanes = figures.get("macro_power_mw", {}).get("value") if count["lanes"] else 0.0
    if count["lanes"]:
        power["lanes"] = lanes - power["SRAMs (Liberty)"]
    else:
        power["SRAMs (per-macro allowance)"] = macros - power["SRAMs (Liberty)"]
        count["SRAMs (per-macro allowance)"] = count["SRAMs (Liberty)"]

    summed = sum(power.values())
    if abs(summed - total) > 0.01 * total:
        fail(f"groups add up to {summed:.2f} mW against a total of {total:.2f} mW")

    print(f"{'group':30s} {'cells':>8s} {'mW':>8s} {'share':>7s}")
    for group in GROUPS:
        if count[group] == 0 and power[group] == 0.0:
            continue
        print(f"{group:30s} {count[group]:8d} {power[group]:8.2f} {100.0 * power[group] / total:6.1f}%")
    print(f"{'total':30s} {'':8s} {total:8.2f} {100.0:6.1f}%")


main()
