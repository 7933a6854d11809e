#!/usr/bin/env python3
# =====================================================================
# eco_sources.py
# Design file of a patched source copy
# =====================================================================
import json
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{folder}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
