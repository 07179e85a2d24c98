#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--expect", nargs="+", required=True, help="files that the folder must hold, relative to it")
    args = parser.parse_args()

    found = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative == "MANIFEST.tsv" or name.endswith(".part"):
                continue
            if os.path.islink(path):
                print(f"FAIL {path} is a link; the folder holds copies")
                return 1
            found.append(relative)
    missing = sorted(set(args.expect) - set(found))
    extra = sorted(set(found) - set(args.expect))
    if missing or extra:
        for relative in missing:
            print(f"FAIL missing {relative}")
        for relative in extra:
            print(f"FAIL not expected {relative}")
        return 1
    rows = ["file\tbytes\tsha256"]
    for relative in sorted(found):
        path = os.path.join(args.folder, relative)
        if os.path.getsize(path) == 0:
            print(f"FAIL {path} is empty")
            return 1
        rows.append(f"{relative}\t{os.path.getsize(path)}\t{sha256(path)}")
    with open(os.path.join(args.folder, "MANIFEST.tsv"), "w") as stream:
        stream.write("\n".join(rows) + "\n")
    print(f"manifest: {len(found)} files in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
