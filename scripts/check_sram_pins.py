#!/usr/bin/env python3
# =====================================================================
# check_sram_pins.py
# DRC markers of one rule on the SRAMs' supply pins
# =====================================================================
"""Hold every top-level DRC marker of one rule to the SRAMs' supply pins.

The SRAM macros inside each lane have an empty layout, so at the top the
via enclosures that land on their M4 supply pins stand alone, without
the pin shapes that the lane's own sign-off draws from the LEF. This
check passes when every marker of the rule lies on such a pin, and
names each one that does not.

usage: check_sram_pins.py RULE VIOLATIONS TOP_DEF LANE_DEF SRAM_LEF
Exit 0 pass, 1 a marker off the pins, 2 an input that cannot be read.
"""

import re
import sys

LANE = "pit_lane"
SRAM = "fakeram_256x64"
TOLERANCE = 0.002


def fail(message):
    print(f"macro pin markers: cannot run: {message}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def placements(text, master, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no units")
    scale = int(units.group(1))
    pattern = rf"^\s*- (\S+) {master} \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
    found = [(name, int(x) / scale, int(y) / scale, orient)
             for name, x, y, orient in re.findall(pattern, text, re.M)]
    if not found:
        fail(f"no {master} placed in {path}")
    return found


def supply_pins(text, path):
    macro = re.search(rf"MACRO {SRAM}\b(.*?)END {SRAM}", text, re.S)
    if not macro:
        fail(f"no {SRAM} in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    rects = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(1), re.S):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for layer_block in re.split(r"LAYER ", pin.group(2))[1:]:
            layer = layer_block.split()[0]
            if layer != "M4":
                continue
            for rect in re.findall(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", layer_block):
                rects.append(tuple(float(value) for value in rect))
    if not size or not rects:
        fail(f"{path} gives no size or no M4 supply pins for {SRAM}")
    return float(size.group(1)), rects


def place(rect, x, y, orient, width):
    x1, y1, x2, y2 = rect
    if orient == "N":
        return x + x1, y + y1, x + x2, y + y2
    if orient == "FN":
        return x + width - x2, y + y1, x + width - x1, y + y2
    fail(f"orientation {orient} is not handled")


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[-2])
    rule, violations, top_def, lane_def, sram_lef = sys.argv[1:]

    lanes = placements(read(top_def), LANE, top_def)
    macros = placements(read(lane_def), SRAM, lane_def)
    width, rects = supply_pins(read(sram_lef), sram_lef)
    for name, x, y, orient in lanes:
        if orient != "N":
            fail(f"{name} is placed {orient}, only N is handled")

    pins = []
    for _, lane_x, lane_y, _ in lanes:
        for _, macro_x, macro_y, orient in macros:
            for rect in rects:
                x1, y1, x2, y2 = place(rect, macro_x, macro_y, orient, width)
                pins.append((lane_x + x1, lane_y + y1, lane_x + x2, lane_y + y2))

    markers = []
    for number, line in enumerate(read(violations).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] != rule:
            continue
        try:
            markers.append(tuple(float(value) for value in fields[1:5]))
        except ValueError:
            fail(f"{violations} line {number} cannot be read: {line}")

    off = []
    for x1, y1, x2, y2 in markers:
        inside = any(px1 - TOLERANCE <= min(x1, x2) and max(x1, x2) <= px2 + TOLERANCE
                     and py1 - TOLERANCE <= min(y1, y2) and max(y1, y2) <= py2 + TOLERANCE
                     for px1, py1, px2, py2 in pins)
        if not inside:
            off.append((x1, y1, x2, y2))

    for marker in off[:20]:
        print("macro pin markers: %s at (%.3f, %.3f)-(%.3f, %.3f) is on no SRAM supply pin"
              % ((rule,) + marker))
    print(f"macro pin markers: {len(markers) - len(off)} of {len(markers)} {rule} markers on "
          f"the supply pins of {len(macros)} SRAMs in each of {len(lanes)} lanes, "
          f"{'pass' if not off else 'FAIL'}")
    sys.exit(1 if off else 0)


if __name__ == "__main__":
    main()
