import json
import os
import sys

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
design = json.load(open(path))


def moved(name):
    inside = os.path.join(copy, name)
    return inside if os.path.exists(inside) else name


design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [moved(name) for name in bench["data"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
design["inc"] = [moved(name) for name in design["inc"]]
json.dump(design, open(path, "w"), indent=2)
print(f"{path}: {len(design['files'])} design files, bench {', '.join(bench['files'])}")
