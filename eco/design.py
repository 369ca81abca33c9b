"""Design file of the patched sources: the patched copy of design.json with
its RTL and testbench paths moved into the copy's folder."""

import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/")) or path == "tb":
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
