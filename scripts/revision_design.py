#!/usr/bin/env python3
# Design file of a revision

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: revision_design.py SOURCE_FOLDER")
    folder = sys.argv[1].rstrip("/")
    with open(os.path.join(folder, "design.json")) as stream:
        design = json.load(stream)

    # Point every path of the copy's sources into the copy
    def moved(path):
        copied = os.path.join(folder, path)
        if not os.path.exists(copied):
            sys.exit(f"revision design: {copied} is missing")
        return copied

    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design.get(key, [])]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [moved(path) for path in bench[key]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
