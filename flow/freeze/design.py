import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the released design description")
parser.add_argument("copy", help="folder of the patched copy of rtl/ and tb/")
parser.add_argument("--runs", help="file of added testbench runs, one line of plusargs each")
args = parser.parse_args()

with open(args.design) as stream:
    design = json.load(stream)


def patched(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{args.copy}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
if args.runs:
    with open(args.runs) as stream:
        runs = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    design["bench"]["plusargs"] += runs
print(json.dumps(design, indent=1))
