#!/usr/bin/env python3
# usage: design_json.py COPY_DIR
# The patched copy's design.json names its own RTL, bench and model, so that
# sign-off reads them from the project root.
import json
import sys

copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
design = json.load(open(path))
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
with open(path, "w") as out:
    json.dump(design, out, indent=1)
    out.write("\n")
