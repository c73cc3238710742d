#!/usr/bin/env python3
import json
import sys

copy = sys.argv[1]
runs = ["+test=" + name for name in sys.argv[2:]]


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

# A probe's copy keeps only the runs it names, so the sign-off command runs those alone.
if runs:
    bench["plusargs"] = [arguments for arguments in bench["plusargs"] if arguments.split()[0] in runs]
    if len(bench["plusargs"]) != len(runs):
        sys.exit("the bench has no run for some of: " + " ".join(sys.argv[2:]))

with open(moved("design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
