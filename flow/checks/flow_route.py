#!/usr/bin/env python3
import argparse
import re
import sys

from pending import pending_keys

COUNTS = {
    "drc": re.compile(r"^routing: (\d+) violations after detailed routing"),
    "open": re.compile(r"^routing: (\d+) nets without wires"),
    "antenna": re.compile(r"^routing: (\d+) antenna violations"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    last = {}
    for log in args.logs:
        with open(log) as text:
            for line in text:
                for name, pattern in COUNTS.items():
                    match = pattern.match(line)
                    if match:
                        last[name] = int(match.group(1))

    keys = pending_keys(args.pending)
    failed = False
    for name in COUNTS:
        key = f"route-{name}-{args.level}"
        if name not in last:
            print(f"FAIL {args.level}: no '{name}' count in {' '.join(args.logs)}")
            failed = True
        elif last[name] == 0:
            print(f"PASS {args.level}: 0 {name}")
        elif key in keys:
            print(f"LISTED {args.level}: {last[name]} {name} ({key})")
        else:
            print(f"FAIL {args.level}: {last[name]} {name}, no row {key} in {args.pending}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
