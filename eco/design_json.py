import json
import sys

source = sys.argv[1]
design = json.load(open(f"{source}/design.json"))

design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{path}" for path in design["bench"]["data"]]
design["model"] = f"{source}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
