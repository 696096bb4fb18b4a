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
