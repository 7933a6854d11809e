#!/usr/bin/env python3
# =====================================================================
# grade_design.py
# Design file of a speed grade
# =====================================================================
"""Write a design file at a speed grade's core period.

The design file is read from a path, or from standard input for "-",
and written to standard output with the period and target of the
core clock set to the grade's, and the flow's constraints replaced by
the grade's. Every other key stays as it was, so that the grade names
the same sources and bench as the design file it is made from.
"""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design file, or - for standard input")
parser.add_argument("--clock", default="core_clk", help="port of the graded clock")
parser.add_argument("--period", type=float, required=True, help="the grade's period in ns")
parser.add_argument("--sdc", nargs="+", required=True, help="the grade's flow constraints")
arguments = parser.parse_args()

if arguments.design == "-":
    design = json.load(sys.stdin)
else:
    with open(arguments.design) as handle:
        design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == arguments.clock]
if len(clocks) != 1:
    sys.exit(f"grade_design: {len(clocks)} clocks on port {arguments.clock}, one expected")
clocks[0]["period_ns"] = arguments.period
clocks[0]["target_ns"] = arguments.period
design["flow"]["sdc"] = arguments.sdc

json.dump(design, sys.stdout, indent=2)
print()
