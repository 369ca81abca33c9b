"""Design file of the patched sources: a copy of a design file with its
RTL, testbench and model paths moved into the patched copy's folder."""

import json
import sys

source, folder, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/", "model/")) or path == "tb":
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = [moved(path) for path in design["model"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
