#!/usr/bin/env python3
import argparse
import json
import os
import sys

# The patched copy keeps the project's layout under its own root, so every
# path that the description names is moved below that root.
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)


def moved(path):
    candidate = os.path.join(args.root, path)
    return candidate if os.path.exists(candidate) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
if "model" in design:
    design["model"] = moved(design["model"])

missing = [path for path in design["files"] + bench["files"] if not os.path.exists(path)]
if missing:
    sys.exit("missing: " + " ".join(missing))

with open(args.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
