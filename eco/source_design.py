"""Design description of the patched copy: every source path moves into the copy."""
import json
import sys

design_path, source = sys.argv[1], sys.argv[2]
design = json.load(open(design_path))


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
