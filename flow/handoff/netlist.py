#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"^\s*(FILLER\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def def_components(path):
    total = fill = 0
    declared = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                total += 1
                fill += match.group(1).startswith("FILLER")
    if declared is None or declared != total:
        raise SystemExit(f"FAIL {path}: cannot count the components")
    return total, fill


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the netlist was written with")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    removed = kept = 0
    with open(args.netlist) as source, open(args.output, "w") as output:
        for line in source:
            if FILL.match(line):
                removed += 1
                continue
            if line.lstrip().startswith("FILLER"):
                print(f"FAIL {args.netlist}: a fill cell with connections: {line.strip()}")
                return 1
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                kept += 1
            output.write(line)

    components, fill = def_components(args.def_file)
    print(f"netlist: {kept} instances kept, {removed} fill cells left out; the layout has {components} "
          f"components, {fill} of them fill")
    if removed != fill or kept != components - fill:
        print(f"FAIL {args.output}: the netlist does not match the layout's components")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
