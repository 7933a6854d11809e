#!/usr/bin/env python3
# =====================================================================
# lane_choice_slope.py
# Probe: least-squares rate of each probe case
# =====================================================================
"""Print each case of a lane_choice_probe.svh log (run with +dump) as
cycles per drive sector per busy lane: the least-squares slope of the
block's drive-sector times against their count over the middle 60% of
the case, times the lanes that can be busy. Give a second log to print
its figures beside the first."""

import sys


def busy_lanes(name):
    if name.startswith("d6_en"):
        return bin(int(name[5:7], 16)).count("1")
    if name.startswith("unequal_d"):
        return int(name[len("unequal_d")])
    if name.startswith("merged_d"):
        return int(name[len("merged_d")])
    if name.startswith("d"):
        return int(name[1])
    return 5


def slope(times):
    times = sorted(times)
    low = times[0] + (times[-1] - times[0]) / 5
    high = times[-1] - (times[-1] - times[0]) / 5
    index = [i for i, at in enumerate(times) if low <= at <= high]
    values = [times[i] for i in index]
    mean_index = sum(index) / len(index)
    mean_value = sum(values) / len(values)
    return (sum((i - mean_index) * (v - mean_value) for i, v in zip(index, values))
            / sum((i - mean_index) ** 2 for i in index))


def analyse(path):
    figures = {}
    times = []
    for line in open(path):
        if line.startswith("T "):
            times.append(int(line[2:]))
        elif line.startswith("PROBE"):
            name = line.split()[1]
            if len(times) >= 10:
                figures[name] = slope(times) * busy_lanes(name)
            times = []
    if not figures:
        sys.exit(f"{path}: no probe case with +dump output")
    return figures


first = analyse(sys.argv[1])
second = analyse(sys.argv[2]) if len(sys.argv) > 2 else {}
for name, figure in first.items():
    other = f"{second[name]:8.1f}" if name in second else ""
    print(f"{name:<20} {figure:8.1f}{other}")
