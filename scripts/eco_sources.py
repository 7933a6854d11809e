#!/usr/bin/env python3
# =====================================================================
# eco_sources.py
# Design file of a patched source copy
# =====================================================================
import filecmp
import json
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)


# A file that the patches changed is read from the copy, every other
# from its own place, so that the lanes' RTL stays the RTL that their
# own sign-off judged.
def moved(path):
    if filecmp.cmp(path, f"{folder}/{path}", shallow=False):
        return path
    return f"{folder}/{path}"


# Include folders are the copy's, so that a patched file finds its own
# includes beside it.
def copied(path):
    return f"{folder}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [copied(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [copied(path) for path in design["bench"]["inc"]]
json.dump(design, sys.stdout, indent=2)
print()
