import json
import os
import sys

root, tree = sys.argv[1], sys.argv[2]
with open(os.path.join(root, "design.json")) as source:
    design = json.load(source)

# The copy holds rtl/ and tb/ alone, so every other path leads back into the checkout.
def outside(path):
    return path if path is None else os.path.join(root, path)

design["spec"] = outside(design["spec"])
design["model"] = outside(design["model"])
design["flow"]["config"] = outside(design["flow"]["config"])
design["flow"]["sdc"] = [outside(path) for path in design["flow"]["sdc"]]

for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(os.path.join(tree, path)):
        sys.exit(f"{path} is missing from {tree}")

with open(os.path.join(tree, "design.json"), "w") as copy:
    json.dump(design, copy, indent=2)
    copy.write("\n")

# Sign-off reads a design file's paths from the checkout's root, not from the file's own folder.
# Its copy therefore names the sources by their path from the root: with the copy's own paths, the
# ECO's bench, gate-level and rtl checks ran the base revision's RTL and bench.
def inside(path):
    return os.path.relpath(os.path.abspath(os.path.join(tree, path)), root)

design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [inside(path) for path in design["bench"][key]]
with open(os.path.join(tree, "signoff_design.json"), "w") as copy:
    json.dump(design, copy, indent=2)
    copy.write("\n")
