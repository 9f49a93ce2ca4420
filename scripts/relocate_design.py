#!/usr/bin/env python3
"""Points the file lists of a copied design.json at the copy's folder."""

import json
import sys

path, folder = sys.argv[1:3]
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return f"{folder}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
