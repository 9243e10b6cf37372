#!/usr/bin/env python3
"""Points the copy's design.json at the copy's RTL and testbench files."""

import json
import sys

path, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
