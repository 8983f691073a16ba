"""Writes the patched copy's design.json, with every path of the copy counted from the project's root."""

import json
import re
import sys

source, prefix, output = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return prefix + "/" + path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [re.sub(r"\+case=(\S+)", lambda match: "+case=" + moved(match.group(1)), args)
                     for args in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
