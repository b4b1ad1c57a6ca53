#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="the design description to copy")
parser.add_argument("--folder", required=True, help="folder that holds the patched copies")
parser.add_argument("--project", required=True, help="the project's root, which sign-off runs from")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Every path of the description points into the copy, relative to the
# project's root, and each must exist there.
prefix = os.path.relpath(os.path.abspath(arguments.folder), os.path.abspath(arguments.project))
with open(arguments.design) as handle:
    design = json.load(handle)
missing = []


def moved(path):
    target = os.path.join(prefix, path)
    if not os.path.exists(os.path.join(arguments.project, target)):
        missing.append(target)
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
design["model"] = moved(design["model"])
if missing:
    for path in missing:
        print("FAIL copy_design: %s is not in the copy" % path)
    sys.exit(1)
with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print("copy_design: %d files of %s point into %s" % (len(design["files"]) + len(design["bench"]["files"]), arguments.design, prefix))
