import argparse
import re
import sys

ROUND = re.compile(
    r"^eco: (\d+) instances touched \((\d+) added, (\d+) resized, (\d+) moved, (\d+) removed\), "
    r"[0-9.]+% of (\d+), farthest move ([0-9.]+) um$")

parser = argparse.ArgumentParser(description="Sum the ECO rounds of one level against the ECO limits.")
parser.add_argument("--level", required=True)
parser.add_argument("--share", type=float, default=3.0, help="percent of the level's instances")
parser.add_argument("--move", type=float, default=10.0, help="um")
parser.add_argument("logs", nargs="+", help="one log for each round, in order")
args = parser.parse_args()

# TOTALS
totals = dict(added=0, resized=0, moved=0, removed=0)
instances = None
farthest = 0.0
failed = False
for log in args.logs:
    try:
        with open(log) as handle:
            found = [ROUND.match(line.rstrip("\n")) for line in handle
                     if line.startswith("eco: ") and " instances touched " in line]
    except OSError as error:
        print(f"FAIL eco-rounds-{args.level}: {error}")
        sys.exit(1)
    if len(found) != 1 or found[0] is None:
        print(f"FAIL eco-rounds-{args.level}: {log} holds {len(found)} round lines, or one that does not parse")
        sys.exit(1)
    touched, added, resized, moved, removed, start, move = found[0].groups()
    counts = dict(added=int(added), resized=int(resized), moved=int(moved), removed=int(removed))
    if sum(counts.values()) != int(touched):
        print(f"FAIL eco-rounds-{args.level}: {log} counts {touched} touched but its parts add up to "
              f"{sum(counts.values())}")
        failed = True
    for key in totals:
        totals[key] += counts[key]

    # The level's instances are those before its first round.
    if instances is None:
        instances = int(start)
    farthest = max(farthest, float(move))
    print(f"round {log}: {touched} touched ({added} added, {resized} resized, {moved} moved, {removed} removed), "
          f"farthest move {float(move):.2f} um")

# LIMITS
# A cell that two rounds touch counts twice, so the sum is an upper bound on the instances touched.
touched = sum(totals.values())
share = 100.0 * touched / instances
print(f"eco rounds {args.level}: {len(args.logs)} rounds, {touched} touched of {instances} "
      f"({share:.2f}%, limit {args.share}%), farthest move {farthest:.2f} um (limit {args.move} um)")
if share > args.share:
    print(f"FAIL eco-rounds-{args.level}: {share:.2f}% of the instances touched, over {args.share}%")
    failed = True
if farthest > args.move:
    print(f"FAIL eco-rounds-{args.level}: a cell moved {farthest:.2f} um, over {args.move} um")
    failed = True
if failed:
    sys.exit(1)
print(f"PASS eco-rounds-{args.level}")
