#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
PLACED = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    """Master and place of every component but the fillers, in um."""
    units = None
    found = {}
    inside = False
    try:
        with open(path) as stream:
            entry = ""
            for line in stream:
                if units is None:
                    match = UNITS.match(line)
                    if match:
                        units = int(match.group(1))
                if line.startswith("COMPONENTS "):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if not inside:
                    continue
                entry += " " + line.strip() if entry else line.strip()
                if not entry.endswith(";"):
                    continue
                match = PLACED.match(entry)
                name = entry.split()[1] if entry.startswith("- ") else None
                entry = ""
                if name is None or name.startswith("FILLER"):
                    continue
                if match is None:
                    raise SystemExit(f"FAIL {path}: component {name} has no place")
                found[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error.strerror}")
    if units is None or not found:
        raise SystemExit(f"FAIL {path}: no units or no components")
    return units, found


def main():
    parser = argparse.ArgumentParser(description="moves of a revision's cells from the base revision's layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--move", type=float, default=10.0, help="um")
    parser.add_argument("base")
    parser.add_argument("revision")
    args = parser.parse_args()

    base_units, base = components(args.base)
    units, revision = components(args.revision)
    if units != base_units:
        print(f"FAIL eco-moves-{args.level}: the layouts use {base_units} and {units} units a micron")
        return 1

    # Distances are Manhattan, as each round measures its own moves.
    moved = 0
    farthest = (0.0, "")
    for name, (master, x, y) in base.items():
        if name not in revision:
            continue
        _, new_x, new_y = revision[name]
        distance = (abs(new_x - x) + abs(new_y - y)) / units
        if distance > 0:
            moved += 1
        farthest = max(farthest, (distance, name))
    removed = len(set(base) - set(revision))
    verdict = "PASS" if farthest[0] <= args.move else "FAIL"
    print(f"{verdict} eco-moves-{args.level}: {moved} of {len(base)} cells away from the base layout, farthest "
          f"{farthest[0]:.2f} um ({farthest[1] if farthest[0] > 0 else '-'}), at most {args.move} um; {removed} removed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
