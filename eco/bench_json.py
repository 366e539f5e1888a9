import json
import sys

base = json.load(open(sys.argv[1]))
source = sys.argv[2]
bench = json.load(open(f"{source}/design.json"))["bench"]

base["bench"]["files"] = [f"{source}/{path}" for path in bench["files"]]
base["bench"]["plusargs"] = bench["plusargs"]
json.dump(base, sys.stdout, indent=2)
print()
