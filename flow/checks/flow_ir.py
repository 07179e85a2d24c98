#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r"^Net\s+:\s+(\S+)")
DROP = re.compile(r"^Percentage drop\s+:\s+([\d.]+)\s*%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("log")
    args = parser.parse_args()

    # The last report of each net in the log is the stage's result.
    drops = {}
    net = None
    with open(args.log) as text:
        for line in text:
            found = NET.match(line)
            if found:
                net = found.group(1)
                continue
            found = DROP.match(line)
            if found and net:
                drops[net] = float(found.group(1))
                net = None
    if not {"VDD", "VSS"} <= drops.keys():
        print(f"FAIL {args.level}: no drop of VDD and VSS in {args.log}")
        return 1
    failed = False
    for net, drop in sorted(drops.items()):
        verdict = "PASS" if drop <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {args.level} static drop on {net}: {drop:.2f}% (at most {args.limit}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
