#!/usr/bin/env python3
# =====================================================================
# check_channels.py
# Channel widths between partitions at the top
# =====================================================================
import argparse

from check_reader import MISS, CannotRun, read_def, read_lef, run

LIMIT_UM = 12.0
PARTITIONS = 6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--master", default="pit_lane")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef_files)
    if arguments.master not in masters:
        raise CannotRun(f"no LEF for {arguments.master}")
    width = masters[arguments.master]["width"]
    height = masters[arguments.master]["height"]

    # Boxes of the partitions, west to east
    boxes = []
    for component in read_def(arguments.def_file)["components"]:
        if component["master"] != arguments.master:
            continue
        if component["location"] is None:
            print(f"channels: {component['name']} is not placed")
            return MISS
        x, y = component["location"]
        turned = component["orientation"] in ("E", "W", "FE", "FW")
        dx, dy = (height, width) if turned else (width, height)
        boxes.append((x, y, x + dx, y + dy, component["name"]))
    boxes.sort()

    misses = 0
    if len(boxes) != PARTITIONS:
        print(f"channels: {len(boxes)} instances of {arguments.master}, not {PARTITIONS}")
        misses += 1
    for west, east in zip(boxes, boxes[1:]):
        gap = east[0] - west[2]
        overlap = min(west[3], east[3]) - max(west[1], east[1])
        verdict = "pass" if 0.0 <= gap <= LIMIT_UM and overlap > 0.0 else "FAIL"
        print(f"channels: {west[4]} to {east[4]} {gap:.3f} um (limit {LIMIT_UM:.0f} um) {verdict}")
        if verdict == "FAIL":
            misses += 1
    print(f"channels: {misses} misses in {arguments.def_file}")
    return MISS if misses else 0


run(main)
