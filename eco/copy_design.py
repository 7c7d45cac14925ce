import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root")
args = parser.parse_args()

# paths of the copy, from the project's root
with open(args.design) as f:
    design = json.load(f)
design["files"] = [f"{args.root}/{path}" for path in design["files"]]
design["model"] = f"{args.root}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{args.root}/{path}" for path in bench["files"]]
bench["data"] = [f"{args.root}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +vectors={args.root}/tb/vectors" for plusargs in bench["plusargs"]]

with open(args.design, "w") as f:
    json.dump(design, f, indent=2)
    f.write("\n")
