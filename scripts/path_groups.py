#!/usr/bin/env python3
# =====================================================================
# path_groups.py
# Worst setup paths of the lane grouped by cause
# =====================================================================
"""Group the worst setup endpoints of a routed lane by their cause.

usage: path_groups.py WORST_PATHS.txt [LIMIT_PS]

The file is the timer's summary of the worst path to each endpoint
(flow/worst_paths.tcl). Each path falls in the first group whose rule
matches its startpoint or endpoint. The table gives each group's count
of paths within LIMIT_PS (default 60 ps) of failing and its worst slack.
Exit 0 printed, 2 when the file holds no path.
"""

import re
import sys

# Rules in order: the first match names the group.
GROUPS = (
    ("SRAM read", lambda start, end: "u_macro" in start),
    ("SRAM write", lambda start, end: "u_macro" in end),
    ("completion-bus hop", lambda start, end: re.search(r"cpl_(in|out)\[|u_cpl_stage\.", start + " " + end)),
    ("clock gates", lambda start, end: re.search(r"/ENA?\b|u_gate|clock_gate", end)),
    ("port budgets", lambda start, end: "/" not in start or "/" not in end),
    ("CRC and combine window", lambda start, end: re.search(r"u_crc|u_combine|crc", end)),
    ("reference tags", lambda start, end: re.search(r"u_remap\.|u_old_rx\.|_ref\[", end)),
    ("other", lambda start, end: True),
)


def fail(message):
    print(f"path_groups: cannot run: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: path_groups.py WORST_PATHS.txt [LIMIT_PS]")
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 60.0
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(str(error))

    paths = []
    for line in lines:
        fields = line.split()
        if len(fields) < 3 or fields[0].startswith(("Startpoint", "-")):
            continue
        try:
            slack = float(fields[-1])
        except ValueError:
            continue
        names = [field for field in fields[:-1] if not field.startswith("(")]
        if len(names) != 2:
            fail(f"unparsed line: {line}")
        paths.append((names[0], names[1], slack))
    if not paths:
        fail(f"{sys.argv[1]} holds no path")

    table = {name: [] for name, rule in GROUPS}
    for start, end, slack in paths:
        for name, rule in GROUPS:
            if rule(start, end):
                table[name].append((slack, start, end))
                break

    print(f"{len(paths)} endpoints, worst {min(path[2] for path in paths):.1f} ps")
    print(f"{'group':26s} {'within':>7s} {'worst':>8s}  worst path")
    for name, rule in GROUPS:
        rows = sorted(table[name])
        if not rows:
            continue
        near = sum(1 for row in rows if row[0] < limit)
        slack, start, end = rows[0]
        print(f"{name:26s} {near:7d} {slack:8.1f}  {start} -> {end}")


main()
