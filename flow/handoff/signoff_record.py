#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--judged", nargs="*", default=[],
                        help="handed-off inputs, which must be the files that the run read")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    try:
        name, verdict, checks, figures = report["name"], report["verdict"], report["checks"], report["figures"]
        inputs = report["inputs"]
    except KeyError as missing:
        print(f"FAIL {args.report}: no {missing}")
        return 1
    if report.get("not_run"):
        print(f"FAIL {args.report}: a partial run, which left out {', '.join(report['not_run'])}")
        return 1

    # A layout rebuilt since the run would be handed off with another layout's verdict.
    stale = [path for path in args.judged if inputs.get(path) != sha256(path)]
    if stale:
        print(f"FAIL {args.report}: judged other files than {', '.join(stale)}")
        return 1

    states = {}
    for check, result in checks.items():
        states.setdefault(result["status"], []).append(check)
    summary = ", ".join(f"{len(names)} {state}" for state, names in sorted(states.items()))
    lines = [f"SIGNOFF {verdict} {name}", f"# signoff {report.get('version', '?')}, checks: {summary}"]
    for state, names in sorted(states.items()):
        if state not in ("pass", "n/a"):
            lines.append(f"# {state}: {' '.join(names)}")
    lines.append("figure\tvalue")
    lines.extend(f"{figure}\t{value}" for figure, value in figures.items())
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(lines[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
