#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "handoff"))
from compare_model import model_arcs  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="largest difference between the arcs of two timing views of one cell")
    parser.add_argument("--shown", type=int, default=5, help="arcs listed, largest difference first")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first, first_unknown = model_arcs(args.first)
    second, second_unknown = model_arcs(args.second)
    if first_unknown or second_unknown:
        print(f"FAIL arcs of unknown kind: {sorted(set(first_unknown) | set(second_unknown))[:5]}")
        return 1
    if first.keys() != second.keys():
        only = sorted(set(first) ^ set(second))
        print(f"FAIL the views hold different arcs, {len(only)} in one only, such as {only[:3]}")
        return 1

    # Each point of the first view's table against the second view's table there, interpolated where the
    # two views chose other slews or loads for the axes.
    differences = []
    for key, table in first.items():
        other = second[key]
        if [variable for variable, _ in table.axes] != [variable for variable, _ in other.axes]:
            print(f"FAIL {' '.join(key)}: the tables have other axes")
            return 1
        points = [{}]
        for variable, index in table.axes:
            points = [dict(point, **{variable: value}) for point in points for value in index]
        largest = max(abs(table.at(point) - other.at(point)) for point in points)
        differences.append((largest, key))
    differences.sort(reverse=True)
    print(f"views: {len(differences)} arcs compared, {args.first} against {args.second}")
    for largest, (kind, pin, clock, edge) in differences[: args.shown]:
        print(f"arc {kind} {pin} {edge} on {clock or '-'}: {largest:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
