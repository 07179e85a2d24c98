#!/usr/bin/env python3
import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def clip(rect, pieces):
    left, bottom, right, top = rect
    for piece_left, piece_bottom, piece_right, piece_top in pieces:
        clipped = (max(left, piece_left), max(bottom, piece_bottom), min(right, piece_right), min(top, piece_top))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            yield clipped


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="LEF abstract of the whole die")
    parser.add_argument("--notch", required=True, help="lower-left corner of the cut-out corner, X,Y in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    corner = args.notch.split(",")
    if len(corner) != 2:
        print(f"FAIL the notch corner must be given as X,Y in um, not '{args.notch}'")
        return 1
    notch_x, notch_y = (float(value) for value in corner)
    with open(args.abstract) as stream:
        lines = stream.read().splitlines()

    sizes = [SIZE.match(line) for line in lines if SIZE.match(line)]
    if len(sizes) != 1:
        print(f"FAIL {args.abstract}: expected one SIZE statement, found {len(sizes)}")
        return 1
    width, height = (float(value) for value in sizes[0].groups())
    if not (0 < notch_x < width and 0 < notch_y < height):
        print(f"FAIL notch corner {notch_x},{notch_y} lies outside the die of {width} x {height} um")
        return 1

    # The L as two rectangles: the full width below the notch, and the west part beside it.
    pieces = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]

    output = []
    in_obstructions = False
    old_outline = False
    obstruction_blocks = 0
    kept = dropped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstructions = True
            obstruction_blocks += 1
            output.append(line)
            output.append("    LAYER OVERLAP ;")
            for piece in pieces:
                output.append("     RECT  " + " ".join(number(value) for value in piece) + " ;")
            continue
        if in_obstructions:
            if stripped == "END":
                in_obstructions = False
                output.append(line)
                continue
            layer = LAYER.match(line)
            if layer:
                old_outline = layer.group(1) == "OVERLAP"
                if not old_outline:
                    output.append(line)
                continue
            rect = RECT.match(line)
            if rect and old_outline:
                continue
            if not rect:
                print(f"FAIL {args.abstract}: cannot clip the obstruction line '{stripped}'")
                return 1
            parts = list(clip(tuple(float(value) for value in rect.groups()), pieces))
            dropped += not parts
            kept += len(parts)
            for part in parts:
                output.append("     RECT  " + " ".join(number(value) for value in part) + " ;")
            continue
        output.append(line)

    if obstruction_blocks != 1:
        print(f"FAIL {args.abstract}: expected one OBS block, found {obstruction_blocks}")
        return 1
    with open(args.output, "w") as stream:
        stream.write("\n".join(output) + "\n")
    print(f"outline: L of {width:g} x {height:g} um without the notch from {notch_x:g}, {notch_y:g}; "
          f"{kept} obstruction rectangles, {dropped} dropped in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
