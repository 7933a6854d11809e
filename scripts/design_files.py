#!/usr/bin/env python3
# =====================================================================
# design_files.py
# Print the RTL file list of a design file
# =====================================================================
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print(" ".join(design["files"]))
