#!/usr/bin/env python3
# =============================================================================
# design_json.py : design file of the patched copy
# =============================================================================
# Sign-off reads every path from the project's root, so the copy's design
# file names its own RTL, bench and model. The bench keeps both folders of
# test inputs, since it reads release 1.0's vectors from tests/cases.

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = bench["data"] + [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=1)
print()
