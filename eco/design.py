import json
import os
import sys

# The patched copy's design.json with its RTL and bench paths taken from the project's root.
source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))


def rooted(path):
    return os.path.join(source, path) if os.path.exists(os.path.join(source, path)) else path


design["files"] = [rooted(path) for path in design["files"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
