#!/usr/bin/env python3
import argparse
import re
import sys

from pending import pending_keys

TIMING = re.compile(r"^timing (\w+) (\d+) ps: WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--period", type=int, default=735)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = False
    seen = 0
    # A stage's result is the last timing line of its log; earlier ones are steps on the way.
    for log in args.logs:
        match = None
        with open(log) as text:
            for line in text:
                found = TIMING.match(line)
                if found and int(found.group(2)) == args.period:
                    match = found
        if match:
            seen += 1
            stage = match.group(1)
            wns = float(match.group(3))
            key = f"{stage}-slack-{args.level}"
            if wns >= 0.0:
                print(f"PASS {args.level} {stage} at {args.period} ps: WNS {wns:.1f} ps")
            elif key in keys:
                print(f"LISTED {args.level} {stage} at {args.period} ps: WNS {wns:.1f} ps ({key})")
            else:
                print(f"FAIL {args.level} {stage} at {args.period} ps: WNS {wns:.1f} ps, no row {key} in {args.pending}")
                failed = True
    if seen == 0:
        print(f"FAIL no timing line at {args.period} ps in {' '.join(args.logs)}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
