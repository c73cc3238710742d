#!/usr/bin/env python3
import json
import sys

copy = sys.argv[1]


def moved(path):
    return copy + "/" + path


with open("design.json") as handle:
    design = json.load(handle)

# The sign-off command reads every path from the project's root, and the bench takes the copy's vectors by a plusarg.
bench = design["bench"]
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [arguments + " +vectors=" + moved("tb/vectors") for arguments in bench["plusargs"]]

with open(moved("design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
